source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 to M7 at the pitches that the IR estimate settles, M8 and M9 as a wide mesh. At a 6.4 um pitch at
# least two M9 straps of its own net pass under each 16 um pad.
set m5_pitch 5.4
set m6_pitch 5.4
set m7_pitch 10.8
set mesh_pitch 6.4
set mesh_width 1.6

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 2.0 -extend_to_boundary

# V6 and V7 cuts from the default arrays stand closer than the 45 nm that the deck wants, and V8 cuts break
# the GDS rules, so all three get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The banks take their supply only through V4 from M5 to their M4 rails, so M5 runs dense over each of them.
define_pdn_grid -name sram -macro -cells {fakeram7_.*} -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Sparse M6 over the bank router
# Over a macro M6 is the only horizontal signal layer, so every second M6 pair is left out between the west
# edge and the spine, where the intake's routes cross the west bank column. Temporary M6 blockages make
# pdngen skip them.
set spine_left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY" && [[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set spine_left [expr {max($spine_left, [[$inst getBBox] xMax])}]
    }
}
set pair [expr {round((2 * 0.288 + 0.096 + 0.2) * $dbu)}]
set skipped {}
for {set y [expr {[$core yMin] + round((0.513 + $m6_pitch) * $dbu) - round(0.1 * $dbu)}]} {$y < [$core yMax]} {incr y [expr {round(2 * $m6_pitch * $dbu)}]} {
    lappend skipped [odb::dbObstruction_create $block [$tech findLayer M6] [$core xMin] $y $spine_left [expr {$y + $pair}]]
}

pdngen

foreach obstruction $skipped {
    odb::dbObstruction_destroy $obstruction
}

# Keep-out check
# Nothing below M8 may cross the monitor's keep-out.
lassign [keepout_centre] keepout_x keepout_y
set half [expr {12.0 * $dbu}]
set left [expr {$keepout_x * $dbu - $half}]
set right [expr {$keepout_x * $dbu + $half}]
set bottom [expr {$keepout_y * $dbu - $half}]
set top [expr {$keepout_y * $dbu + $half}]
set intruders 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] >= 8} {
                continue
            }
            if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
                incr intruders
            }
        }
    }
}
puts "pdn: supply shapes below M8 in the keep-out: $intruders"

# Bump feed points for sign-off
# They follow from the die size and the M9 straps alone, so the file changes only with the floorplan.
set sources [open $build/bumps.toml w]
puts $sources "# Bump feed points of the power grid, written by flow/pdn.tcl and copied here by make bumps"
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points [lmap point [feed_points $net] {format {["M9", %.3f, %.3f]} {*}$point}]
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
