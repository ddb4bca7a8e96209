source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
open_stage route
set_dont_use $::env(PNR_DONT_USE)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set block [ord::get_db_block]

# Parasitics of the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_stage extracted

# Repair of the last misses
# Only cells that the repair adds or resizes may move, and only the nets whose pins change are routed again.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -skip_cell_moves
repair_timing -hold -hold_margin 10 -skip_cell_moves

proc unchanged {inst} {
    set name [$inst getName]
    expr {[dict exists $::before $name] && [dict get $::before $name] eq [[$inst getMaster] getName]}
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set touched 0
foreach inst [$block getInsts] {
    if {[unchanged $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
puts "eco: nets routed again $touched"
global_route -end_incremental

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $build/eco_drc.rpt

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage eco

save_stage eco
