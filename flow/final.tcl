source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage eco

check_placement
check_power_grid -net VDD
check_power_grid -net VSS

save_stage final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $build/final.v
write_sdc $build/final.sdc
