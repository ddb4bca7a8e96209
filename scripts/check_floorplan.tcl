# Placed design and flow settings against the floorplan and scan targets
source [file join [file dirname [info script]] .. flow spares_used.tcl]

set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $design
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc judge {name passed figure limit} {
    puts "check $name: [expr {$passed ? "PASS" : "FAIL"}] $figure $limit"
    if {!$passed} {
        incr ::failures
    }
}

# CHECK_ITEMS, where it is set, names the items that are judged on this design. A routed design has no
# starting utilization, for example, so it is judged on its own start of placement.
set items [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : ""}]

# An item that stops on an error fails with the error as its reason
proc item {name body} {
    if {[llength $::items] && [lsearch -exact $::items $name] < 0} {
        puts "  $name: not judged on this design"
        return
    }
    if {[catch {uplevel 1 $body} message]} {
        puts "check $name: FAIL cannot run ($message)"
        incr ::failures
    }
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc overlap {a b} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}
}

proc box_of {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc is_spare {inst} {
    regexp {^spare_\d+_\d+_\w+$} [$inst getName]
}

# Spares that a metal-only change uses, read once by the first item that needs them
proc used_spares {} {
    if {![info exists ::used_spares]} {
        set ::used_spares [read_spares_used]
    }
    return $::used_spares
}

proc show {name problems} {
    foreach problem [lrange $problems 0 9] {
        puts "  $name: $problem"
    }
    if {[llength $problems] > 10} {
        puts "  $name: [expr {[llength $problems] - 10}] more"
    }
}

# Keep-out
# It is found here, apart from its item, because the bumps and utilization items need it too.
set hard_blockages [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [continue] : $blockage}}]
set keepout [expr {[llength $hard_blockages] == 1 ? [box_of [[lindex $hard_blockages 0] getBBox]] : ""}]
item keepout {
    set problems {}
    if {[llength $hard_blockages] != 1} {
        error "[llength $hard_blockages] placement blockages, expected one"
    }
    lassign $keepout left bottom right top
    set width [microns [expr {$right - $left}]]
    set height [microns [expr {$top - $bottom}]]
    if {abs($width - 24.0) > 0.01 || abs($height - 24.0) > 0.01} {
        lappend problems [format "%.2f x %.2f um, not 24 x 24 um" $width $height]
    }
    if {$left + $right <= [$die xMin] + [$die xMax] || $bottom + $top <= [$die yMin] + [$die yMax]} {
        lappend problems "centre is not north-east of the die's centre"
    }

    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $left && [$box yMin] <= $bottom &&
                [$box xMax] >= $right && [$box yMax] >= $top} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend problems "no routing blockage on $layer"
        }
    }

    foreach inst [$block getInsts] {
        if {[overlap [box_of [$inst getBBox]] $keepout]} {
            lappend problems "cell [$inst getName] inside"
        }
    }

    # Supply shapes, and on a routed design every signal wire
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                if {[$layer getRoutingLevel] < 8 && [overlap [box_of $box] $keepout]} {
                    lappend problems "[$net getName] on [$layer getName] inside"
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        set inside ""
        $paths begin $wire
        while {$inside eq "" && [$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set layer [$shape cget -layer]
                if {[$layer getRoutingLevel] < 8 && [overlap [box_of [$shape cget -shape]] $keepout]} {
                    set inside [$layer getName]
                    break
                }
            }
        }
        if {$inside ne ""} {
            lappend problems "[$net getName] on $inside inside"
        }
    }
    show keepout $problems
    judge keepout [expr {[llength $problems] == 0}] [llength $problems] 0
}

# Bumps over the keep-out
# Bumps are read back from their feed points, which lie on the M9 straps under each 16 um pad, so the pad is
# taken as centred on the bounding box of its points. That centre can be off by up to half a strap pitch
# across the straps, so a pad that only touches the keep-out edge still passes.
item bumps {
    if {$keepout eq ""} {
        error "no keep-out"
    }
    set file $::env(CHECK_BUMPS)
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pad [expr {16.0 * $dbu}]
    set pads {}
    foreach {- net points} [regexp -all -inline {sources\.(\w+)\s*=\s*\[((?:\s*\[[^\]]*\]\s*,?)*)\s*\]} $text] {
        set clusters {}
        foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\]} $points] {
            set x [expr {$x * $dbu}]
            set y [expr {$y * $dbu}]
            set found -1
            set index 0
            foreach cluster $clusters {
                lassign $cluster left bottom right top
                if {abs($x - $left) < $pad && abs($y - $bottom) < $pad} {
                    set found $index
                    break
                }
                incr index
            }
            if {$found < 0} {
                lappend clusters [list $x $y $x $y]
            } else {
                lassign [lindex $clusters $found] left bottom right top
                lset clusters $found [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] \
                    [expr {max($right, $x)}] [expr {max($top, $y)}]]
            }
        }
        foreach cluster $clusters {
            lassign $cluster left bottom right top
            set x [expr {($left + $right) / 2.0}]
            set y [expr {($bottom + $top) / 2.0}]
            lappend pads [list $net $x $y]
        }
    }
    if {![llength $pads]} {
        error "no feed points in $file"
    }
    set problems {}
    set half [expr {$pad / 2}]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set pitch [expr {40.0 * $dbu}]
    foreach pad_entry $pads {
        lassign $pad_entry net x y
        set box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        if {[overlap $box $keepout]} {
            lappend problems [format "%s bump at %.2f %.2f over the keep-out" $net [microns $x] [microns $y]]
        }

        # Bumps sit on the 40 um grid about the die's centre, offset half a pitch in x. The feed points give
        # a pad's row exactly, and its column only to within the pad, since they lie on the straps under it.
        set column [expr {($x - $centre_x - $pitch / 2) / $pitch}]
        set row [expr {($y - $centre_y) / $pitch}]
        if {abs($column - round($column)) * $pitch > $half || abs($row - round($row)) > 0.001} {
            lappend problems [format "%s bump at %.2f %.2f off the bump grid of this die" $net [microns $x] [microns $y]]
        }
    }

    # Every feed point must lie on an M9 strap of its own net
    foreach {- net points} [regexp -all -inline {sources\.(\w+)\s*=\s*\[((?:\s*\[[^\]]*\]\s*,?)*)\s*\]} $text] {
        set straps {}
        set supply [$block findNet $net]
        if {$supply ne "NULL"} {
            foreach swire [$supply getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                    }
                }
            }
        }
        foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\]} $points] {
            set x [expr {$x * $dbu}]
            set y [expr {$y * $dbu}]
            set on_strap 0
            foreach strap $straps {
                lassign $strap left bottom right top
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                    set on_strap 1
                    break
                }
            }
            if {!$on_strap} {
                lappend problems [format "%s feed point at %.3f %.3f on no M9 strap of its net" $net [microns $x] [microns $y]]
            }
        }
    }
    show bumps $problems
    puts "  bumps: [llength $pads] bumps from $file"
    judge bumps [expr {[llength $problems] == 0}] [llength $problems] 0
}

# Utilization at the start of placement
# Each level is judged against its own starting target (UTILIZATION_TARGET, in percent) within 1.5 points.
# Spare cells are judged with the rest, and their share is printed apart.
item utilization {
    if {![info exists ::env(UTILIZATION_TARGET)] || $::env(UTILIZATION_TARGET) eq ""} {
        error "UTILIZATION_TARGET is not set"
    }
    set target $::env(UTILIZATION_TARGET)
    if {![string is double -strict $target]} {
        error "UTILIZATION_TARGET '$target' is not a number"
    }
    if {$keepout eq ""} {
        error "no keep-out"
    }
    set used 0.0
    set spare_area 0.0
    set spares 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        set used [expr {$used + $area}]
        if {[is_spare $inst]} {
            set spare_area [expr {$spare_area + $area}]
            incr spares
        }
    }
    lassign $keepout left bottom right top
    set free [expr {[$core dx] * double([$core dy]) - ($right - $left) * double($top - $bottom)}]
    set percent [expr {100.0 * $used / $free}]
    puts [format "  utilization: %.1f%%, of which %d spare cells take %.2f um2 (%.2f%%)" $percent $spares \
        [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $free}]]
    judge utilization [expr {abs($percent - $target) <= 1.5}] [format "%.1f%%" $percent] [format "%.1f+-1.5%%" $target]
}

# Spare cells
# Each must stand clear of the keep-out and of every macro grown by its 1.0 um halo. Spares placed by region
# of logic (SPARE_CELLS region) carry the index of their region in flow/spare_regions.tcl as the first number
# of their name. Every region must then have a group, and each of its groups must lie in the region or at its
# edge, with a cell of the region within 10 um of the group's centre.
item spares {
    if {![info exists ::env(SPARE_CELLS)] || $::env(SPARE_CELLS) eq ""} {
        error "SPARE_CELLS is not set"
    }
    set by_region [expr {$::env(SPARE_CELLS) eq "region"}]
    set halo [expr {round(1.0 * $dbu)}]
    set problems {}
    set obstacles {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend obstacles "the keep-out" [box_of [$blockage getBBox]]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [box_of [$inst getBBox]] left bottom right top
            lappend obstacles "macro [$inst getName] or its halo" [list [expr {$left - $halo}] \
                [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
        }
    }
    set spares 0
    set groups {}
    set members {}
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} {
            continue
        }
        incr spares
        regexp {^spare_(\d+_\d+)_} [$inst getName] -> group
        dict set groups $group 1
        if {[$inst getPlacementStatus] eq "NONE"} {
            lappend problems "[$inst getName] is not placed"
            continue
        }
        set box [box_of [$inst getBBox]]
        foreach {name obstacle} $obstacles {
            if {[overlap $box $obstacle]} {
                lappend problems "[$inst getName] overlaps $name"
            }
        }
        lassign $box left bottom right top
        dict lappend members $group [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
    }
    set used [used_spares]
    foreach name [dict keys $used] {
        if {[$block findInst $name] eq "NULL"} {
            lappend problems "$name is listed as used but is not in the layout"
        }
    }
    set line "  spares: $spares spare cells in [dict size $groups] groups"
    if {[dict size $used]} {
        append line ", [dict size $used] listed as used"
    }
    puts $line

    # Groups against their regions
    # A cell's distance is to the nearest group of any region, since a change may take a neighbour's spares.
    if {$by_region} {
        source [file join [file dirname [info script]] .. flow spare_regions.tcl]
        set region_count [expr {[llength $::spare_regions] / 2}]
        set centres {}
        set region_groups {}
        dict for {group points} $members {
            set region [lindex [split $group _] 0]
            if {$region >= $region_count} {
                lappend problems "group spare_$group names region $region, which does not exist"
                continue
            }
            set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            lappend centres [list $x $y]
            dict lappend region_groups $region [list $group $x $y]
        }

        set cells {}
        foreach inst [$block getInsts] {
            if {[is_spare $inst] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
                continue
            }
            set region [spare_region_of [$inst getName]]
            if {$region >= 0} {
                lassign [box_of [$inst getBBox]] left bottom right top
                dict lappend cells $region [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
            }
        }

        set reach [expr {10.0 * $dbu}]
        for {set region 0} {$region < $region_count} {incr region} {
            set name [spare_region_name $region]
            set own [expr {[dict exists $region_groups $region] ? [dict get $region_groups $region] : {}}]
            set points [expr {[dict exists $cells $region] ? [dict get $cells $region] : {}}]
            if {![llength $own]} {
                lappend problems "region $name has no spare group"
            }
            foreach entry $own {
                lassign $entry group group_x group_y
                set near 0
                foreach point $points {
                    if {hypot([lindex $point 0] - $group_x, [lindex $point 1] - $group_y) <= $reach} {
                        set near 1
                        break
                    }
                }
                if {!$near} {
                    lappend problems [format "group spare_%s at %.2f %.2f um has no cell of region %s within 10 um" \
                        $group [microns $group_x] [microns $group_y] $name]
                }
            }
            if {![llength $points] || ![llength $centres]} {
                puts "  spares: region $name, [llength $own] [expr {[llength $own] == 1 ? "group" : "groups"}],\
                    [llength $points] placed cells"
                continue
            }
            set distances {}
            foreach point $points {
                lassign $point x y
                set nearest Inf
                foreach centre $centres {
                    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
                }
                lappend distances $nearest
            }
            set distances [lsort -real $distances]
            set count [llength $distances]
            set middle [expr {$count / 2}]
            set median [expr {$count % 2 ? [lindex $distances $middle] :
                ([lindex $distances [expr {$middle - 1}]] + [lindex $distances $middle]) / 2.0}]
            puts [format "  spares: region %s, %d %s, %d cells, nearest group median %.1f um, worst %.1f um" \
                $name [llength $own] [expr {[llength $own] == 1 ? "group" : "groups"}] $count [microns $median] \
                [microns [lindex $distances end]]]
        }
    }
    show spares $problems
    judge spares [expr {[llength $problems] == 0}] [llength $problems] 0
}

# Outline
item aspect {
    set ratio [expr {[$die dx] / double([$die dy])}]
    judge aspect [expr {$ratio >= 1.3 && $ratio <= 1.5}] [format "%.3f" $ratio] "1.3-1.5"
}

# Pin sides and bit order
item pins {
    set sides {dec_* west hdr_* east ring_* south clk north rst_n north scan_* north test_mode north}
    set problems {}
    set buses {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        set wanted ""
        foreach {pattern side} $sides {
            if {[string match $pattern $name]} {
                set wanted $side
                break
            }
        }
        set pins [$port getBPins]
        if {![llength $pins]} {
            lappend problems "$name has no pin"
            continue
        }
        set box [[lindex $pins 0] getBBox]
        set side ""
        set along 0
        if {[$box xMin] <= [$die xMin]} {
            set side west
            set along [expr {[$box yMin] + [$box yMax]}]
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
            set along [expr {[$box yMin] + [$box yMax]}]
        } elseif {[$box yMin] <= [$die yMin]} {
            set side south
            set along [expr {[$box xMin] + [$box xMax]}]
        } elseif {[$box yMax] >= [$die yMax]} {
            set side north
            set along [expr {[$box xMin] + [$box xMax]}]
        }
        if {$wanted eq ""} {
            lappend problems "$name has no side assigned"
        } elseif {$side ne $wanted} {
            lappend problems "$name is on the [expr {$side eq "" ? "inside" : $side}], not the $wanted"
        }
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus [list $bit $along]
        }
    }
    dict for {bus bits} $buses {
        set positions [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
        set rising [lsort -integer $positions]
        set falling [lsort -integer -decreasing $positions]
        if {($positions ne $rising && $positions ne $falling) || [llength [lsort -unique $positions]] != [llength $positions]} {
            lappend problems "$bus is not in bit order along its edge"
        }
    }
    show pins $problems
    judge pins [expr {[llength $problems] == 0}] [llength $problems] 0
}

# Macro orientation
# A bank's pins face the side where the mean of its signal pins lies.
proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}
}

item macros {
    set problems {}
    set columns {}
    set context_banks 0
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            fakeram7_128x64 {
                dict lappend columns [[$inst getBBox] xMin] $inst
            }
            fakeram7_256x34 {
                incr context_banks
                if {[pin_side $inst] ne "east"} {
                    lappend problems "context bank [$inst getName] has its pins to the west"
                }
            }
        }
    }
    if {$context_banks != 4} {
        lappend problems "$context_banks context banks, expected 4"
    }
    set mirror {R0 MY MY R0 R180 MX MX R180}
    set xs [lsort -integer [dict keys $columns]]
    if {[llength $xs] != 2} {
        lappend problems "state banks stand in [llength $xs] columns, expected 2"
    } else {
        lassign $xs west_x east_x
        set west [dict get $columns $west_x]
        set east [dict get $columns $east_x]
        if {[llength $west] != 4 || [llength $east] != 4} {
            lappend problems "state bank columns hold [llength $west] and [llength $east] banks, expected 4 each"
        }
        set east_orient [[lindex $east 0] getOrient]
        foreach inst $east {
            if {[pin_side $inst] ne "west"} {
                lappend problems "state bank [$inst getName] in the east column faces away from the spine"
            }
            if {[$inst getOrient] ne $east_orient} {
                lappend problems "state bank [$inst getName] is [$inst getOrient], the east column $east_orient"
            }
        }
        foreach inst $west {
            if {[pin_side $inst] ne "east"} {
                lappend problems "state bank [$inst getName] in the west column faces away from the spine"
            }
            if {[$inst getOrient] ne [dict get $mirror $east_orient]} {
                lappend problems "state bank [$inst getName] is [$inst getOrient], not the mirror of $east_orient"
            }
        }
    }
    show macros $problems
    judge macros [expr {[llength $problems] == 0}] [llength $problems] 0
}

# Scan chains
# A used spare flop is a scan flop like any other, so it must be on a chain.
item scan {
    set scan_flops {}
    set spare_flops 0
    set used [used_spares]
    set used_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $used [$inst getName]]} {
            dict set scan_flops [$inst getName] 1
            lappend used_flops [$inst getName]
        } elseif {[is_spare $inst]} {
            incr spare_flops
        } else {
            dict set scan_flops [string map {\\ {}} [$inst getName]] 1
        }
    }
    set chain_ports 0
    while {[$block findBTerm "scan_in\[$chain_ports\]"] ne "NULL"} {
        incr chain_ports
    }

    set problems {}
    set lengths {}
    set chained {}
    set channel [open $::env(CHECK_SCAN_ORDER)]
    gets $channel
    while {[gets $channel line] >= 0} {
        if {[llength [split $line \t]] != 4} {
            error "unreadable line '$line'"
        }
        lassign [split $line \t] chain position name clock
        dict incr lengths $chain
        dict set chained $name 1
        if {![dict exists $scan_flops $name]} {
            lappend problems "$name is not a scan flop of the design"
        }
    }
    close $channel
    foreach name $used_flops {
        if {![dict exists $chained $name]} {
            lappend problems "used spare flop $name is on no chain"
        }
    }

    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    if {$total != [dict size $scan_flops]} {
        lappend problems "$total flops on chains, [dict size $scan_flops] scan flops in the design"
    }
    if {[dict size $lengths] != 16 || $chain_ports != 16} {
        lappend problems "[dict size $lengths] chains and $chain_ports scan inputs, expected 16"
    }
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set longest [tcl::mathfunc::max {*}[dict values $lengths]]
    set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
    set line "  scan: [dict size $lengths] chains of $shortest to $longest flops, $spare_flops spare flops off the chains"
    if {[llength $used_flops]} {
        append line ", [llength $used_flops] used spare flops among the scan flops"
    }
    puts $line
    show scan $problems
    judge scan [expr {[llength $problems] == 0 && $spread <= 5.0}] [format "%.1f%%" $spread] "5%"
}

# Routing layers in the flow's settings
# The global router's layer range lives in the session, not in the database, so every script that routes
# must set it again.
item layers {
    set problems {}
    set routing_scripts 0
    foreach file $::env(CHECK_FLOW_FILES) {
        set channel [open $file]
        set text [string map {"\\\n" " "} [read $channel]]
        close $channel
        set name [file tail $file]
        set limits {}
        foreach {command tool} [regexp -all -inline -line {^\s*(set_routing_layers|global_route|detailed_route)\M.*$} $text] {
            foreach {- option value} [regexp -all -inline -- {-(signal|clock|top_routing_layer)\s+(\S+)} $command] {
                set layer [lindex [split $value -] end]
                dict set limits $option $layer
                if {[[$tech findLayer $layer] getRoutingLevel] > 7} {
                    lappend problems "$name sets -$option up to $layer"
                }
            }
            if {$tool eq "global_route" && ![dict exists $limits signal]} {
                lappend problems "$name routes globally with no signal layer limit set before"
            }
            if {$tool eq "detailed_route" && ![dict exists $limits top_routing_layer]} {
                lappend problems "$name routes in detail with no top routing layer"
            }
            if {$tool ne "set_routing_layers"} {
                incr routing_scripts
            }
        }
    }
    if {!$routing_scripts} {
        error "no routing command in the flow"
    }
    set problems [lsort -unique $problems]
    show layers $problems
    judge layers [expr {[llength $problems] == 0}] [llength $problems] 0
}

exit [expr {$failures ? 1 : 0}]
