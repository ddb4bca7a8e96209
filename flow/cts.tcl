source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

open_stage place
set_dont_use $::env(PNR_DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]

# Clock gates
# A gate with buffers behind it reaches its clock pin a gate and a buffer ahead of its registers, about
# 100 ps, and that alone broke the skew limit. The gate is copied for every group of at most 10 of its
# registers that lie together, and each copy stands among its group and drives it with no buffer between.
# Groups of 12 left one clock pin at 60.1 ps slew at TT against the limit of 60, and so did a group of 8 whose
# registers spread over 111 um of half perimeter in the grade, so a grade can also bound a group's span.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set group_size 10
set group_span [expr {$::env(GATE_GROUP_SPAN) eq "" ? "inf" : round($::env(GATE_GROUP_SPAN) * [[ord::get_db_tech] getDbUnitsPerMicron])}]

proc span_of {sinks} {
    set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
    set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc split_by_location {sinks size} {
    if {[llength $sinks] <= $size && ([llength $sinks] < 2 || [span_of $sinks] <= $::group_span)} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
    set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_by_location [lrange $sorted $half end] $size]
}

set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set copies 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set output [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set index 0
    foreach group [split_by_location $sinks $group_size] {
        if {$index == 0} {
            set copy $gate
            set net $output
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
            set net [odb::dbNet_create $block "[$gate getName]_clock$index"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                $sink disconnect
                $sink connect $net
            }
            incr copies
        }
        set x 0
        set y 0
        foreach sink $group {
            lassign [[$sink getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "cts: [llength $gates] clock gates, $copies copies"
global_connect
detailed_placement

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers, and
# hold repair would then pay for the gap at every macro input. They are hung on the register tree instead.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin
        $pin disconnect
    }
}

# Clock tree
# Trees are built from the clock ports only, so the nets behind the clock gates keep no buffers.
# Clock wires are estimated on M5, where the tree is routed, rather than by the platform's mean wire.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -clk_nets {clk ring_clk} \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 30 \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40

# Root and first-level clock buffers apart
# Those buffers switch the most load, so no 10.8 um tile may hold two of them. A buffer that shares a tile
# with one placed before it moves to the centre of the free tile next to it that lies nearest its loads.
set tile [expr {round(10.8 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set upper_buffers {}
foreach clock {clk ring_clk} {
    foreach iterm [[$block findNet $clock] getITerms] {
        set root [$iterm getInst]
        if {![string match clkbuf* [$root getName]]} {
            continue
        }
        lappend upper_buffers $root
        foreach sink [[[$root findITerm Y] getNet] getITerms] {
            if {[$sink isInputSignal] && [string match clkbuf* [[$sink getInst] getName]]} {
                lappend upper_buffers [$sink getInst]
            }
        }
    }
}

proc tile_of {inst} {
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    list [expr {([$box xCenter] - [$core xMin]) / $::tile}] [expr {([$box yCenter] - [$core yMin]) / $::tile}]
}

set taken {}
set moved 0
foreach inst $upper_buffers {
    lassign [tile_of $inst] column row
    if {[list $column $row] in $taken} {
        set load_x 0.0
        set load_y 0.0
        set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        foreach load $loads {
            lassign [[$load getInst] getLocation] x y
            set load_x [expr {$load_x + $x / double([llength $loads])}]
            set load_y [expr {$load_y + $y / double([llength $loads])}]
        }
        set best {}
        set distance inf
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set candidate [list [expr {$column + $dx}] [expr {$row + $dy}]]
                set x [expr {[$core xMin] + ([lindex $candidate 0] + 0.5) * $tile}]
                set y [expr {[$core yMin] + ([lindex $candidate 1] + 0.5) * $tile}]
                if {$candidate in $taken || $x > [$core xMax] || $y > [$core yMax] || $x < [$core xMin] || $y < [$core yMin]} {
                    continue
                }
                set d [expr {hypot($x - $load_x, $y - $load_y)}]
                if {$d < $distance} {
                    set distance $d
                    set best [list [expr {round($x)}] [expr {round($y)}] $candidate]
                }
            }
        }
        if {$best ne {}} {
            $inst setLocation {*}[lrange $best 0 1]
            set column [lindex $best 2 0]
            set row [lindex $best 2 1]
            incr moved
        }
    }
    lappend taken [list $column $row]
}
puts "cts: [llength $upper_buffers] root and first-level clock buffers in [llength [lsort -unique $taken]] tiles, $moved moved"

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, the same cell as a leaf buffer, driven from the net
# that feeds the nearest leaf buffer of typical depth. A leaf whose input arrives far from the median is
# skipped, because the nearest leaf to a macro is often one that the tree hung high up near the root.
estimate_parasitics -placement
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    foreach sink [[[$inst findITerm Y] getNet] getITerms] {
        if {[$sink isInputSignal] && [string match *DF* [[[$sink getInst] getMaster] getName]]} {
            set input [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "name == A"]
            set arrival [get_property $input arrival_max_rise]
            lappend leaves [list $inst $arrival]
            break
        }
    }
}
set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set index 0
foreach pin $sram_clocks {
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance inf
    foreach leaf $leaves {
        lassign $leaf inst arrival
        if {abs($arrival - $median) > 10.0} {
            continue
        }
        lassign [$inst getLocation] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set best $inst
            set distance $d
        }
    }
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}
puts [format "cts: leaf buffers %d, median input arrival %.1f ps" [llength $leaves] $median]

# Clock cells into their loads' region
# The clock gate copies and the tree's buffers belong to no placement group, and legalizing would push them
# out of a region such as the header's, away from the registers that they clock. A clock cell whose loads
# all belong to one group joins it.
# Gates join first, then the buffers above them, so the search repeats until nothing joins.
set joined 0
set before -1
while {$joined != $before} {
    set before $joined
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match clkbuf* [$inst getName]] && ![string match ICG* $master]} {
            continue
        }
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] eq "NULL" || [$inst getGroup] ne "NULL"} {
            continue
        }
        set groups {}
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                set group [[$load getInst] getGroup]
                lappend groups [expr {$group eq "NULL" ? "none" : [$group getName]}]
            }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && $groups ne "none"} {
            [$block findGroup $groups] addInst $inst
            incr joined
        }
    }
}
puts "cts: $joined clock cells joined the region of their loads"
global_connect
detailed_placement

# Constraints again on the built tree, so that port delays count from the mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# The gate copies hang new test-enable pins on scan_en, whose tree was built before them
repair_design_all_ports

# Timing and hold
# The HB delay cells, which the platform bars, are freed here for the 50 ps of hold at the SRAM inputs.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clock_skew
report_clock_latency

save_stage cts
