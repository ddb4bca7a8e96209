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

# Group places
# On a grid over the core (SPARE_CELLS 1): an axis takes the whole number of pitches nearest its length,
# centred on the core, and a point inside a macro or the keep-out carries no group. By region of logic
# (SPARE_CELLS region): each region of flow/spare_regions.tcl gets groups in proportion to its cell area, at
# least two, about 1% of the cells in all; its cells are split into that many clusters by location, and each
# group goes to the region's cell nearest a cluster's centre, among the cells outside every macro's halo and the
# keep-out, so that it lies inside the region and never in a macro, its halo or the keep-out.
set pitch 20.0
set by_region [expr {$::env(SPARE_CELLS) eq "region"}]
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

# Places by region: a list of prefix, x and y in database units
# Groups in all are 1% of the placed cells over the eleven cells of a group. The clusters come from a few
# rounds of k-means over the region's cell centres, weighted by cell area, started from area quantiles along
# the region's longer side.
proc region_places {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set areas [dict create]
    set total_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        incr total_cells
        set region [spare_region_of [$inst getName]]
        if {$region < 0} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set blocked 0
        foreach obstacle $::obstacles_grown {
            lassign $obstacle left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                set blocked 1
            }
        }
        if {$blocked} {
            continue
        }
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        dict lappend cells $region [list $x $y $area]
        dict set areas $region [expr {([dict exists $areas $region] ? [dict get $areas $region] : 0.0) + $area}]
    }
    set region_count [expr {[llength $::spare_regions] / 2}]
    for {set region 0} {$region < $region_count} {incr region} {
        if {![dict exists $cells $region]} {
            error "spares: region [spare_region_name $region] has no placed cells"
        }
    }
    set wanted [expr {round($total_cells * 0.01 / 11.0)}]
    set area_sum 0.0
    dict for {region area} $areas {
        set area_sum [expr {$area_sum + $area}]
    }
    set places {}
    for {set region 0} {$region < $region_count} {incr region} {
        set count [expr {max(2, round($wanted * [dict get $areas $region] / $area_sum))}]
        set members [dict get $cells $region]
        set xs [lsort -integer [lmap cell $members {lindex $cell 0}]]
        set ys [lsort -integer [lmap cell $members {lindex $cell 1}]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
        set sorted [lsort -integer -index $axis $members]
        set share [expr {[dict get $areas $region] / $count}]
        set centres {}
        set running 0.0
        set next [expr {$share / 2}]
        foreach cell $sorted {
            set running [expr {$running + [lindex $cell 2]}]
            if {$running >= $next && [llength $centres] < $count} {
                lappend centres [lrange $cell 0 1]
                set next [expr {$next + $share}]
            }
        }
        for {set round 0} {$round < 12} {incr round} {
            set sums [lrepeat [llength $centres] {0.0 0.0 0.0}]
            foreach cell $members {
                lassign $cell x y area
                set best 0
                set best_distance Inf
                set index 0
                foreach centre $centres {
                    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $index
                    }
                    incr index
                }
                lassign [lindex $sums $best] sx sy sa
                lset sums $best [list [expr {$sx + $x * $area}] [expr {$sy + $y * $area}] [expr {$sa + $area}]]
            }
            set index 0
            foreach sum $sums {
                lassign $sum sx sy sa
                if {$sa > 0} {
                    lset centres $index [list [expr {$sx / $sa}] [expr {$sy / $sa}]]
                }
                incr index
            }
        }
        set index 0
        foreach centre $centres {
            set best {}
            set best_distance Inf
            foreach cell $members {
                set distance [expr {hypot([lindex $cell 0] - [lindex $centre 0], [lindex $cell 1] - [lindex $centre 1])}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [lrange $cell 0 1]
                }
            }
            lappend places spare_${region}_$index {*}[lmap value $best {expr {round($value)}}]
            puts [format "spares: region %s group %d at %.2f %.2f um" [spare_region_name $region] $index \
                [expr {[lindex $best 0] / double($::dbu)}] [expr {[lindex $best 1] / double($::dbu)}]]
            incr index
        }
    }
    return $places
}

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
set places {}
if {$by_region} {
    source [file join [file dirname [info script]] spare_regions.tcl]
    set places [region_places]
} else {
    for {set row 0} {$row < [llength $grid_rows]} {incr row} {
        for {set column 0} {$column < [llength $columns]} {incr column} {
            lappend places spare_${row}_$column [lindex $columns $column] [lindex $grid_rows $row]
        }
    }
}
foreach {prefix x y} $places {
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

    set tie_net [odb::dbNet_create $block ${prefix}_low]
    lappend tie_nets $tie_net
    foreach {kind master_name} $group_cells {
        set master [$db findMaster $master_name]
        set place [free_place $x $y [$master getWidth] $reach]
        if {![llength $place] && $by_region} {
            # A region's cell may sit in a narrow channel between macros; its group then takes the nearest
            # free site within twice the reach.
            set place [free_place $x $y [$master getWidth] [expr {2 * $reach}]]
        }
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
puts [format "spares: %.1f%% of %d cells, %d %s, %d of them in macros or blockages" \
    [expr {100.0 * $cells / $placed_cells}] $placed_cells [expr {[llength $places] / 3}] \
    [expr {$by_region ? "places by region" : "grid points"}] $skipped]
