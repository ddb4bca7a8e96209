# Spare cell list of the hand-off read back against the final layout
source [file join [file dirname [info script]] .. flow spares_used.tcl]
source [file join [file dirname [info script]] .. flow spare_regions.tcl]

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set def_orient {R0 N R90 W R180 S R270 E MY FN MX FS MYR90 FE MXR90 FW}
set problems {}
set used [read_spares_used]

# Listed cells against the layout
# Spares placed by region of logic (SPARE_CELLS region) have a region column after the orientation, and a
# layout with used spares has a last column, the use of each cell: spare or its function.
set channel [open $::env(HANDOFF_SPARES)]
set header [split [gets $channel] \t]
set columns [llength $header]
if {[lrange $header 0 4] ne {name cell x_um y_um orientation} || [lrange $header 5 end] ni {{} region use {region use}}} {
    error "$::env(HANDOFF_SPARES) does not begin with the header 'name cell x_um y_um orientation',\
        optionally followed by 'region' and 'use'"
}
set with_region [expr {"region" in $header}]
set with_use [expr {"use" in $header}]
if {!$with_use && [dict size $used]} {
    lappend problems "the list has no use column, and [dict size $used] spare cells are used"
}
set by_region [expr {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "region"}]
if {$by_region && !$with_region} {
    lappend problems "the list has no region column, and the spares are placed by region"
}
set listed [dict create]
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != $columns} {
        lappend problems "unreadable line '$line'"
        continue
    }
    lassign $fields name cell x y orient
    dict set listed $name 1
    if {$with_region} {
        set region [lindex $fields 5]
        set wanted ""
        if {[regexp {^spare_(\d+)_} $name -> index]} {
            set wanted [spare_region_name $index]
        }
        if {$wanted eq ""} {
            lappend problems "$name is listed in region '$region', but its name gives no region"
        } elseif {$region ne $wanted} {
            lappend problems "$name is listed in region '$region', its name gives '$wanted'"
        }
    }
    if {$with_use} {
        set use [lindex $fields end]
        set wanted [expr {[dict exists $used $name] ? [dict get $used $name] : "spare"}]
        if {$use ne $wanted} {
            lappend problems "$name is listed for use '$use', the used-spare list gives '$wanted'"
        }
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend problems "$name is listed but is not in the layout"
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
        lappend problems "$name is listed as $cell, the layout has $master"
    }
    lassign [$inst getLocation] placed_x placed_y
    set placed [format "%.3f %.3f %s" [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] \
        [dict get $def_orient [$inst getOrient]]]
    if {![string is double -strict $x] || ![string is double -strict $y] ||
        [format "%.3f %.3f %s" $x $y $orient] ne $placed} {
        lappend problems "$name is listed at $x $y $orient, placed at $placed"
    }
}
close $channel

# Spares of the layout
foreach name [dict keys $used] {
    if {[$block findInst $name] eq "NULL"} {
        lappend problems "$name is a used spare but is not in the layout"
    }
}
set spares {}
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+_\d+)_\w+$} [$inst getName] -> group]} {
        lappend spares $inst
        dict set groups $group 1
        if {![dict exists $listed [$inst getName]]} {
            lappend problems "[$inst getName] is in the layout but not listed"
        }
    }
}

# Port that a clock pin reaches through buffers, and clock gates where asked, with the number of cells on the way
proc clock_source {iterm {through_gates 0}} {
    set depth 0
    while {$depth < 64} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $depth]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {$through_gates && [string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
            set iterm [$driver findITerm A]
        } else {
            return {}
        }
        incr depth
    }
    return {}
}

# Connections
# An unused spare has its inputs on a tie-low cell, its outputs open but for the tie cell's own, and a flop's
# clock on a net of the clk tree below its root. A used spare is logic: at least one input off the tie, an
# output that drives a pin, and a flop's clock from the clk tree, through a clock gate where the change moved it.
set flops 0
set wired 0
foreach inst $spares {
    set name [$inst getName]
    set is_used [dict exists $used $name]
    set inputs 0
    set tied_inputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin $name/[$mterm getName]
        set net [$iterm getNet]
        if {[$mterm getSigType] eq "CLOCK"} {
            incr flops
            lassign [clock_source $iterm $is_used] port depth
            if {$port ne "clk" || $depth == 0} {
                lappend problems "$pin is not on a net of the clk tree"
            }
        } elseif {[$mterm getIoType] eq "INPUT"} {
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] eq "CORE_TIELOW"} {
                        set tied 1
                    }
                }
            }
            incr inputs
            incr tied_inputs $tied
            if {!$tied && !$is_used} {
                lappend problems "$pin is not tied low"
            }
        } elseif {$net eq "NULL"} {
            continue
        } elseif {$is_used} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        } elseif {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
            foreach other [$net getITerms] {
                if {$other ne $iterm && ![regexp {^spare_\d+_\d+_\w+$} [[$other getInst] getName]]} {
                    lappend problems "$pin ties [[$other getInst] getName], which is not a spare cell"
                }
            }
            if {[llength [$net getBTerms]]} {
                lappend problems "$pin ties a port"
            }
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend problems "$pin is not open, it drives [$net getName]"
        }
    }
    if {$is_used} {
        if {$inputs && $tied_inputs == $inputs} {
            lappend problems "$name is used, but every input is still tied low"
        }
        if {!$loads} {
            lappend problems "$name is used, but its output drives no pin"
        }
        incr wired
    }
}

foreach problem [lrange $problems 0 19] {
    puts "  $problem"
}
if {[llength $problems] > 20} {
    puts "  [expr {[llength $problems] - 20}] more"
}
if {[llength $problems]} {
    puts "check handoff-spares: FAIL [llength $problems] [expr {[llength $problems] == 1 ? "difference" : "differences"}],\
        [dict size $listed] spare cells listed, [llength $spares] in the layout"
    exit 1
}
if {![llength $spares]} {
    puts "check handoff-spares: PASS no spare cells, in the list or in the layout"
} elseif {$wired} {
    puts "check handoff-spares: PASS [llength $spares] spare cells in [dict size $groups] groups placed as listed,\
        $wired used and wired as logic, the others with inputs tied low and outputs open,\
        $flops flops clocked from the clk tree"
} else {
    puts "check handoff-spares: PASS [llength $spares] spare cells in [dict size $groups] groups placed as listed,\
        inputs tied low, outputs open, $flops flops clocked from the clk tree"
}
