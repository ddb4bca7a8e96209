# laypnr settings beyond OpenROAD's

# Keep the reset gates in front of registers, so that the equivalence check can still pair them
set_opt_config -keep_reset_gates 1
