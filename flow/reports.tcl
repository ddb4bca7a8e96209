# Figures that every stage after placement reports

proc unit_of {name} {
    regsub {\\?\[[0-9]+\\?\]$} [lindex [split $name .] 0] {} unit
    expr {[string first . $name] < 0 ? "top" : $unit}
}

proc report_cells {} {
    set counts {}
    set slvt 0
    set logic 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        incr logic
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        dict incr counts [unit_of [$inst getName]]
    }
    dict for {unit count} [lsort -stride 2 -index 0 $counts] {
        puts [format "cells: %-24s %7d" $unit $count]
    }
    puts [format "cells: %-24s %7d" all $logic]
    puts [format "cells: SLVT share %.1f%%" [expr {100.0 * $slvt / $logic}]]
}

proc report_area {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
        }
    }
    set free [expr {[$core dx] * double([$core dy]) - 24.0 * 24.0 * $dbu * $dbu}]
    puts [format "area: core %.2f x %.2f um, utilization %.1f%% of the core less the keep-out" \
        [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {100.0 * $used / $free}]]
}

# Worst path of a group against its budget at the slow corner, as delay from the launching clock edge while
# the clocks are ideal
proc report_budget {name budget from to {outside 0}} {
    if {![llength $from] || ![llength $to]} {
        puts [format "budget: %-16s no such path" $name]
        return
    }
    group_path -name $name -from $from -to $to
    set ends [find_timing_paths -path_group $name -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts [format "budget: %-16s no timed path" $name]
        return
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set endpoint [get_full_name [$end pin]]
    # With a built tree the arrival holds the clock latency too, so only the slack is comparable then
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        puts [format "budget: %-16s slack %7.1f ps with propagated clocks, to %s" $name $slack $endpoint]
        return
    }
    set delay [expr {[sta::time_sta_ui [$end data_arrival_time]] - $outside}]
    puts [format "budget: %-16s %7.1f ps against %6.0f ps, slack %7.1f ps, to %s" $name $delay $budget $slack $endpoint]
}

proc report_timing_groups {} {
    set macros {}
    set state_banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [get_cells [$inst getName]]
        }
    }
    set registers [all_registers -edge_triggered]

    # Internal budgets scale with the core period, port budgets keep the chip's interface delays
    set period [get_property [get_clocks clk] period]
    set scale [expr {$period / 1250.0}]
    report_budget merge_loop [expr {900 * $scale}] [get_cells -quiet u_update.*] [get_cells -quiet u_update.*]
    report_budget sram_read 390 $macros $registers
    report_budget sram_inputs [expr {900 * $scale}] $registers [get_pins -of_objects $macros -filter "direction == input"]
    report_budget header [expr {1000 * $scale}] [get_cells -quiet u_header.*] [get_cells -quiet u_header.*]
    report_budget decision_input [expr {$period - 535}] [get_ports {dec_valid dec_data[*]}] $registers 500
    report_budget header_output [expr {$period - 660}] $registers [get_ports {hdr_valid hdr_data[*]}]
    report_budget ring_input 5500 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}] $registers 4500
    report_budget ring_output 5500 $registers [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

    report_checks -path_delay max -group_path_count 1 -format end -scenes slow
    report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -scenes slow
    report_checks -path_delay min -group_path_count 1 -format end -scenes fast
}

proc report_stage {stage} {
    puts "== $stage"
    report_cells
    report_area
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_timing_groups
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
