source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
open_stage cts
set_dont_use $::env(PNR_DONT_USE)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Local straps over the hot spots, unless the plain grid is asked for
if {$::env(GRID) ne "plain"} {
    source [file join [file dirname [info script]] straps.tcl]
}

# Global route
# Signals stay on M2 to M7, and M8 and M9 carry only power. The route must end without overflow.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $build/congestion.rpt

estimate_parasitics -global_routing
report_stage global_route

# Repair on the global routes
# Extracted slews came out up to 8% above the global-route estimate, so slew and capacitance keep a margin.
global_route -start_incremental
repair_design_all_ports -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# Detailed route
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $build/route_drc.rpt

# Violations left by the router
# The power recovery's plain grid kept one M6 short beside a state bank's write-data pin through all of the
# router's rounds, and with those nets routed first the short only moved to the next scan net. The nets of each
# violation lose their wires and are routed again among the others, at most three times; a layout that routes
# clean skips this.
proc violated_nets {} {
    set report [open $::build/route_drc.rpt]
    set sources [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
    close $report
    lmap source $sources {string range $source 4 end}
}

for {set pass 1} {$pass <= 3 && [llength [set names [violated_nets]]]} {incr pass} {
    puts "route: pass $pass routes again the [llength $names] nets of the violations left: $names"
    foreach name $names {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $build/route_drc.rpt
}

# Plain fillers only, because decap cells placed after routing can break the spacing to wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_stage route

save_stage route
