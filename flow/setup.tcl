# Libraries, corners and parasitics for every stage
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# A session can load one corner alone, as the hand-off views need
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC)

    # The test inputs are left free in the layout, so that the scan_en tree is repaired like any other net
    # and the shift paths get hold repair. Sign-off holds them by case analysis in each mode.
    unset_case_analysis [get_ports {scan_en test_mode}]
    source $::platform/setRC.tcl
    if {[info exists ::env(PNR_HOOKS)]} {
        source $::env(PNR_HOOKS)
    }
}

proc open_stage {name} {
    read_db $::build/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Bumps on a 40 um grid centred on the die, VDD and VSS alternating. The keep-out takes the middle of the
# grid cell north-east of the centre, so that it clears the four pads around it.
set bump_pitch 40.0
set bump_pad 16.0

proc die_size {} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]
}

proc keepout_centre {} {
    lassign [die_size] width height
    list [expr {$width / 2 + $::bump_pitch}] [expr {$height / 2 + $::bump_pitch / 2}]
}

proc bump_sites {} {
    lassign [die_size] width height
    set edge [expr {$::bump_pad / 2}]
    set sites {}
    for {set i -4} {$i <= 4} {incr i} {
        set x [expr {$width / 2 + $::bump_pitch / 2 + $i * $::bump_pitch}]
        for {set j -4} {$j <= 4} {incr j} {
            set y [expr {$height / 2 + $j * $::bump_pitch}]
            if {$x < $edge || $x > $width - $edge || $y < $edge || $y > $height - $edge} {
                continue
            }
            lappend sites [list $x $y [expr {($i + $j) % 2 ? "VSS" : "VDD"}]]
        }
    }
    return $sites
}

# Each bump is a 16 um pad that feeds its net at three points along every M9 strap of that net under it
proc feed_points {net} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set points {}
    foreach site [bump_sites] {
        lassign $site x y bump_net
        if {$bump_net ne $net} {
            continue
        }
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                    continue
                }
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set half_width [expr {([$box xMax] - [$box xMin]) / 2.0 / $dbu}]
                if {abs($centre - $x) > $::bump_pad / 2 - $half_width} {
                    continue
                }
                foreach offset {-6.0 0.0 6.0} {
                    lappend points [list $centre [expr {$y + $offset}]]
                }
            }
        }
    }
    return $points
}

# Every macro must lie inside the core, on the manufacturing grid and with its M4 pins on M4 tracks, and
# overlap no other macro. The pins sit 0.012 um off a multiple of the M4 pitch, as the tracks do, so the
# macro's own origin must be on that pitch.
proc check_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid_step [$tech getManufacturingGrid]
    set m4_pitch [expr {round(0.048 * [$tech getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set boxes {}
    set illegal 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set problems {}
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            lappend problems "not placed"
        }
        if {[$box xMin] % $grid_step || [$box yMin] % $grid_step} {
            lappend problems "off the manufacturing grid"
        }
        if {[$box yMin] % $m4_pitch} {
            lappend problems "off the M4 tracks"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "outside the core"
        }
        foreach {name other} $boxes {
            if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
                [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
                lappend problems "overlaps $name"
            }
        }
        lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[llength $problems]} {
            puts "illegal macro [$inst getName]: [join $problems {, }]"
            incr illegal
        }
    }
    return $illegal
}
