source [file join [file dirname [info script]] setup.tcl]

# Crowded places of the clock tree stage's global route, before detailed routing
set ::clock_tree_built 1
open_stage cts
set_routing_layers -signal M2-M7 -clock M2-M7
set routable [check_routability -report_file $build/congestion.rpt]
puts "congestion: [expr {$routable ? "routes clean" : "does not route clean"}], crowded places in $build/congestion.rpt"
