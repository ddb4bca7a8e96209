source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
open_stage route
set_dont_use $::env(PNR_DONT_USE)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set block [ord::get_db_block]

# Parasitics
# Sign-off's own extraction where SIGNOFF_SPEF names one for this database, else the flow's.
if {[info exists ::env(SIGNOFF_SPEF)] && [file exists $::env(SIGNOFF_SPEF)]} {
    set spef $::env(SIGNOFF_SPEF)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $build/route.spef
    write_spef $spef
}
read_spef $spef
puts "eco: parasitics from $spef"
report_stage extracted

# Vt recovery
# A grade that sets a floor keeps SLVT only where a path needs it. Each SLVT cell, from the one with the most
# slack through it, takes its LVT twin, and goes back if the worst slack through it falls below the floor.
# The twins share footprint and pins, so no wire changes.
proc output_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

if {$::env(VT_RECOVERY_FLOOR) ne ""} {
    set floor $::env(VT_RECOVERY_FLOOR)
    set setup_before [worst_slack -max]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [string match FILLER* $master]} {
            continue
        }
        set twin [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
        set slack [output_slack $inst]
        if {$twin ne "NULL" && $slack ne ""} {
            lappend candidates [list $inst $twin $slack]
        }
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        lassign $candidate inst twin
        set master [$inst getMaster]
        $inst swapMaster $twin
        if {[output_slack $inst] < $floor} {
            $inst swapMaster $master
        } else {
            incr swapped
        }
    }
    puts [format "eco: Vt recovery to a %.0f ps floor, %d of %d SLVT cells to LVT, setup %.1f -> %.1f ps" \
        $floor $swapped [llength $candidates] $setup_before [worst_slack -max]]
    report_stage recovered
}

# What fails
# Hold must reach the grade's goal, which is 0 where sign-off asks for no more than the uncertainty.
set hold_goal $::env(HOLD_GOAL)
set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps against %.1f ps, slew and capacitance violations %d" $setup $hold $hold_goal $limits]

# Nothing fails, so the routed database goes on unchanged.
if {$setup >= 0 && $hold >= $hold_goal && $limits == 0} {
    puts "eco: nothing to repair"
    if {$spef ne "$build/eco.spef"} {
        file copy -force $spef $build/eco.spef
    }
    save_stage eco
    exit
}

# Repair
# Cells that the repair adds or resizes may move, and no other. The repair itself takes the wires off every
# net that it changes, so only those are routed again. The hold margin is the goal alone, because padding
# paths that pass would turn this step into a second hold repair.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
if {$limits} {
    repair_design_all_ports
}
if {$setup < 0} {
    repair_timing -setup -skip_cell_moves
}
repair_timing -hold -hold_margin $hold_goal -skip_cell_moves

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $build/eco_drc.rpt

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# Legality
check_placement -verbose
set faults [check_wiring]
puts "eco: wiring faults $faults"
if {$faults} {
    error "the repaired database has wiring faults"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage eco

save_stage eco
