source [file join [file dirname [info script]] setup.tcl]

open_stage pdn
set_dont_use $::env(PNR_DONT_USE)

# Scan flops in place of the plain ones
source [file join [file dirname [info script]] scan_swap.tcl]
global_connect

# Utilization at the start of placement
# Standard cells (scan flops and taps among them) and macros, over the core less the keep-out.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set free [expr {[$core dx] * double([$core dy]) - 24.0 * 24.0 * $dbu * $dbu}]
puts [format "global: utilization at the start of placement %.1f%%" [expr {100.0 * $used / $free}]]

# First placement, for the scan order, at the release's density or the level's own where that is higher
global_placement -density [expr {max(0.62, $::env(PLACE_DENSITY))}] -skip_io

# Chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# Spare cells for later metal-only changes, on the free sites that global placement left: on a grid over the
# core (SPARE_CELLS 1) or by region of logic (SPARE_CELLS region)
if {$::env(SPARE_CELLS) ne "0"} {
    source [file join [file dirname [info script]] spares.tcl]
    global_connect
}

# Global placement does not honour the keep-out's blockage on its own, so the cells are legalized before the
# database is judged against the floorplan
detailed_placement

save_stage global

# Netlist for the equivalence check, without the taps, which have no logic view
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $build/global.v
