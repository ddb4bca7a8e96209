# Scratch routing of the ECO's changed nets, every other wire held as a special wire
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set_thread_count $::env(THREADS)
read_def $::env(BUILD_DIR)/edited.def
set block [ord::get_db_block]

set channel [open $::env(BUILD_DIR)/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set changed $name 1
}
close $channel

# The detailed router moves neighbours of the nets it routes, whatever their wire type, but never a special wire.
# Reading the DEF rather than the database avoids a crash in this conversion.
set held 0
set shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]] || $wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    set shape [odb::dbShape]
    while {[$walker next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

set_routing_layers -signal M2-M7 -clock M2-M7
global_route
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $::env(BUILD_DIR)/route_drc.rpt
write_def $::env(BUILD_DIR)/routed_scratch.def
