source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

open_stage global
set_dont_use $::env(PNR_DONT_USE)

# A buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Timing-driven placement from the stitched netlist
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# scan_en and test_mode sit under case analysis in this mode but still fan out to every flop and wrapper,
# so repair_design is told to buffer them as well
estimate_parasitics -placement
repair_design_all_ports
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place

save_stage place
