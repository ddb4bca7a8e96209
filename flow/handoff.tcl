source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
set corner $::env(CORNERS)
set views $build/handoff
read_db $build/final.odb
read_sdc $views/ackgen.sdc
source $platform/setRC.tcl

# Parasitics of the final wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/ackgen_$corner.spef
read_spef $views/ackgen_$corner.spef

# Timing model of this corner alone
write_timing_model -corner $corner -library_name ackgen_$corner $views/ackgen_$corner.lib

# Abstract, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ackgen.lef
}
