# Synthesis of ackgen at the slow corner
set top $::env(TOP)
set_thread_count $::env(THREADS)

# Liberty: the first file sets the units, so standard cells go ahead of the macros
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Plain flops with a scan twin only, so that every register can be swapped after the floorplan.
# DFFHQx4 has none, and the negative-edge and set/reset flops have none either.
set_dont_use $::env(DONT_USE)

# Registers stay as written, one cell per RTL bit, because the RTL check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros

# Logic is optimised across the units, but every cell keeps its unit's name for the reports and the floorplan
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort medium -stages $::env(STAGES)

write_netlist -flat -paths $::env(NETLIST)

# Cells by unit, from the instance paths of the netlist
set netlist [open $::env(NETLIST)]
set counts {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
        set unit [expr {[string first . $name] < 0 ? "top" : [regsub {\[\d+\]$} [lindex [split $name .] 0] {}]}]
        dict incr counts $unit
    }
}
close $netlist
set report [open $::env(CELL_REPORT) w]
set total 0
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-24s %7d" $unit [dict get $counts $unit]]
    incr total [dict get $counts $unit]
}
puts $report [format "%-24s %7d" all $total]
close $report

# Reports
report_results
report_checks -path_count 10 -group_path_count 1 -format end
report_wns -max
report_tns -max
report_cell_usage -flat
report_design_area
