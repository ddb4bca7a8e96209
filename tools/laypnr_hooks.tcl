# laypnr settings beyond OpenROAD's

# Keep the reset gates in front of registers, so that the equivalence check can still pair them
set_opt_config -keep_reset_gates 1

# Design repair that also buffers ports under case analysis (scan_en and test_mode in the functional
# constraints), which the layout tool otherwise leaves with all their loads
proc repair_design_all_ports {args} {
    repair_design -case_ports {*}$args
}
