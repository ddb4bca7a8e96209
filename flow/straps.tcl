# Local M5 to M7 straps over the hot spots of the placed design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

# Hot cells
# The scheduler's encoders, the two CRC trees with the header queue behind them, and the first two levels of
# the core clock tree. The CRC cells carry no unit name after synthesis, so they are found as the logic cones
# of the registers that they load.
set encoders [get_cells -quiet u_sched.* -filter "is_sequential == 0"]
set crc_trees [get_cells -quiet [get_fanin -only_cells -to [get_pins -quiet {
    u_header.h4_crc_first*/D u_header.queue*/D u_header.out_header*/D}]] -filter "is_sequential == 0"]
set root_buffers {}
foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    if {[string match clkbuf* [$inst getName]]} {
        lappend root_buffers $inst
        foreach sink [[[$inst findITerm Y] getNet] getITerms] {
            if {[$sink isInputSignal] && [string match clkbuf* [[$sink getInst] getName]]} {
                lappend root_buffers [$sink getInst]
            }
        }
    }
}

# Hot tiles
# The core is cut into tiles of 10.8 um, two M6 pitches of the core grid. A tile is hot where encoder or CRC
# cells cover 30% of it, or where a root buffer stands. Tiles over a macro or the keep-out stay plain.
set tile [expr {round(10.8 * $dbu)}]
set columns [expr {([$core dx] + $tile - 1) / $tile}]
set rows [expr {([$core dy] + $tile - 1) / $tile}]
set hot_area [dict create]
foreach cell [concat $encoders $crc_trees] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set key [list [expr {([$box xCenter] - [$core xMin]) / $tile}] [expr {([$box yCenter] - [$core yMin]) / $tile}]]
    dict incr hot_area $key [expr {[$box dx] * [$box dy]}]
}
set hot_tiles {}
dict for {key area} $hot_area {
    if {$area >= 0.3 * $tile * $tile} {
        lappend hot_tiles $key
    }
}
foreach inst $root_buffers {
    lassign [$inst getLocation] x y
    lappend hot_tiles [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
}
set hot_tiles [lsort -unique $hot_tiles]

lassign [keepout_centre] keepout_x keepout_y
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lappend blocked [lmap value [list [expr {$keepout_x - 12}] [expr {$keepout_y - 12}] [expr {$keepout_x + 12}] [expr {$keepout_y + 12}]] \
    {expr {round($value * $dbu)}}]

proc tile_box {column row} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {[$core xMin] + $column * $::tile}]
    set y [expr {[$core yMin] + $row * $::tile}]
    list $x $y [expr {min($x + $::tile, [$core xMax])}] [expr {min($y + $::tile, [$core yMax])}]
}

proc overlaps {box others} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            return 1
        }
    }
    return 0
}

# Straps
# A second grid on the core grid's own tracks at three times its density on M5 to M7, with via stacks down to
# the rails and up to M8. Every tile that is not hot is closed on M5 to M7 while pdngen runs, so the grid lands only in the
# hot ones and the core grid stays as it is.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name hot_spots -voltage_domains CORE
add_pdn_stripe -grid hot_spots -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid hot_spots -layer M6 -width 0.288 -spacing 0.096 -pitch 1.8 -offset 0.513
add_pdn_stripe -grid hot_spots -layer M7 -width 0.544 -spacing 0.16 -pitch 3.6 -offset 1.0
add_pdn_connect -grid hot_spots -layers {M2 M5}
add_pdn_connect -grid hot_spots -layers {M5 M6}
add_pdn_connect -grid hot_spots -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid hot_spots -layers {M7 M8} -cut_pitch 0.078

set closed {}
set reinforced 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set box [tile_box $column $row]
        if {[list $column $row] in $hot_tiles && ![overlaps $box $blocked]} {
            incr reinforced
            puts "straps: hot tile at [format {%.1f %.1f} [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}]] um"
            continue
        }
        foreach layer {M5 M6 M7} {
            lappend closed [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
        }
    }
}

pdngen

foreach obstruction $closed {
    odb::dbObstruction_destroy $obstruction
}
puts "straps: [llength $encoders] encoder, [llength $crc_trees] CRC and [llength $root_buffers] root buffer cells, $reinforced hot tiles"

check_power_grid -net VDD
check_power_grid -net VSS
