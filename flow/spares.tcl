# Spare cell groups for metal-only changes, placed on free sites after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Group contents, largest first so that the flop lands nearest the grid point
# The kit has no mux cell, so the AO22 with one of the inverters on its select serves as one.
set group_cells {
    flop      SDFHx1_ASAP7_75t_L
    xor2      XOR2x1_ASAP7_75t_L
    aoi22     AOI22x1_ASAP7_75t_L
    oai22     OAI22x1_ASAP7_75t_L
    ao22      AO22x1_ASAP7_75t_L
    nand2     NAND2x1_ASAP7_75t_L
    nor2      NOR2x1_ASAP7_75t_L
    buffer    BUFx2_ASAP7_75t_L
    inverter0 INVx2_ASAP7_75t_L
    inverter1 INVx1_ASAP7_75t_L
    tie       TIELOx1_ASAP7_75t_L
}
foreach {kind master_name} $group_cells {
    if {[$db findMaster $master_name] eq "NULL"} {
        error "spares: no master $master_name"
    }
}

# Obstacles
# Macros, grown by a margin that covers their halos, and every hard placement blockage, the monitor's
# keep-out among them. A grid point inside a bare macro or blockage carries no group.
set macro_margin [expr {round(1.0 * $dbu)}]
set obstacles {}
set obstacles_grown {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend obstacles_grown [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
            [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend obstacles_grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Occupied stretches of each row height
# Every placed instance counts, so the groups take the gaps that global placement left and the legalizer
# moves few cells for them.
set occupied [dict create]
proc occupy {left bottom right top} {
    set height $::row_height
    set first [expr {($bottom - $::core_bottom) / $height}]
    set last [expr {($top - $::core_bottom - 1) / $height}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend ::occupied $index [list $left $right]
    }
}

set core [$block getCoreArea]
set core_bottom [$core yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} {
        set box [$inst getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach box $obstacles_grown {
    occupy {*}$box
}

set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $core_bottom) / $row_height}]
    dict lappend rows $index [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}

# Nearest free place to a point for a cell of the given width, as x, row index and orientation
# The search stops at reach, measured from the cell's centre.
proc free_place {x y width reach} {
    set best {}
    set best_cost $reach
    set centre_row [expr {($y - $::core_bottom) / $::row_height}]
    set span [expr {$reach / $::row_height + 1}]
    for {set step 0} {$step <= 2 * $span} {incr step} {
        set index [expr {$centre_row + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
        set row_y [expr {$::core_bottom + $index * $::row_height + $::row_height / 2}]
        set rise [expr {abs($row_y - $y)}]
        if {$rise >= $best_cost || ![dict exists $::rows $index]} {
            continue
        }
        set taken {}
        if {[dict exists $::occupied $index]} {
            foreach stretch [dict get $::occupied $index] {
                lassign $stretch left right
                if {$right > $x - 2 * $reach && $left < $x + 2 * $reach} {
                    lappend taken $stretch
                }
            }
        }
        set taken [lsort -integer -index 0 $taken]
        foreach segment [dict get $::rows $index] {
            lassign $segment row_left row_right spacing orient
            set gap_left $row_left
            foreach stretch [concat $taken [list [list $row_right $row_right]]] {
                lassign $stretch left right
                set gap_right [expr {min($left, $row_right)}]
                set first [expr {($gap_left - $row_left + $spacing - 1) / $spacing}]
                set last [expr {($gap_right - $width - $row_left) / $spacing}]
                if {$first <= $last} {
                    set wanted [expr {round(($x - $width / 2.0 - $row_left) / $spacing)}]
                    set site [expr {max($first, min($last, $wanted))}]
                    set cell_x [expr {$row_left + $site * $spacing}]
                    set cost [expr {$rise + abs($cell_x + $width / 2.0 - $x)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $cell_x $index $orient]
                    }
                }
                set gap_left [expr {max($gap_left, $right)}]
            }
        }
    }
    return $best
}

# Grid over the core
# An axis takes the whole number of pitches nearest its length, centred on the core.
set pitch 20.0
proc grid_axis {low high pitch} {
    set count [expr {max(1, round(($high - $low) / $pitch))}]
    set start [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [expr {round($start + $index * $pitch)}]
    }
    return $points
}
set columns [grid_axis [$core xMin] [$core xMax] [expr {$pitch * $dbu}]]
set grid_rows [grid_axis [$core yMin] [$core yMax] [expr {$pitch * $dbu}]]

# Groups
# Every logic input goes to the group's tie cell and every output stays open. The flop's clock goes on clk
# itself, so that the tree builder hangs it on the nearest leaf like any other sink.
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
    error "spares: no net clk"
}
set reach [expr {round($pitch / 2 * $dbu)}]
set groups 0
set skipped 0
set cells 0
set area 0.0
set spares {}
set tie_nets {}
for {set row 0} {$row < [llength $grid_rows]} {incr row} {
    set y [lindex $grid_rows $row]
    for {set column 0} {$column < [llength $columns]} {incr column} {
        set x [lindex $columns $column]
        set blocked 0
        foreach box $obstacles {
            lassign $box left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                set blocked 1
            }
        }
        if {$blocked} {
            incr skipped
            continue
        }

        set prefix spare_${row}_$column
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        lappend tie_nets $tie_net
        foreach {kind master_name} $group_cells {
            set master [$db findMaster $master_name]
            set place [free_place $x $y [$master getWidth] $reach]
            if {![llength $place]} {
                error [format "spares: no free site for %s within %.1f um of %.2f %.2f" ${prefix}_$kind \
                    [expr {$reach / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
            lassign $place cell_x index orient
            set cell_y [expr {$core_bottom + $index * $row_height}]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient $orient
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus FIRM
            dict lappend occupied $index [list $cell_x [expr {$cell_x + [$master getWidth]}]]

            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                } elseif {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $tie_net
                }
            }
            lappend spares $inst
            incr cells
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        }
        incr groups
    }
}

# Supplies, then dont_touch
# dont_touch keeps repair from resizing, buffering or removing a spare, and FIRM keeps the legalizer off it.
# The tree builder still moves the flops' clock pins onto its leaves, which is wanted here.
global_connect
foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

puts [format "spares: %d groups, %d cells, %.2f um2, pitch %.1f um" $groups $cells $area $pitch]
set placed_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        incr placed_cells
    }
}
puts [format "spares: %.1f%% of %d cells, %d grid points, %d of them in macros or blockages" \
    [expr {100.0 * $cells / $placed_cells}] $placed_cells [expr {[llength $columns] * [llength $grid_rows]}] $skipped]
