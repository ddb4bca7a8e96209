source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth.v
link_design ackgen
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Cell area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Outline
# The release's outline was fixed at RTL freeze, where 53% starting utilization at 1.4:1 gave a core of
# 164.16 x 116.64 um; the compact outline's core is 146.88 x 103.68 um. Each is a whole number of 2.16 um
# steps, which are whole numbers of rows, sites and M4 and M5 tracks, and comes from make as numbers.
set grid 2.16
set margin $grid
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
foreach {name value} [list width $core_width height $core_height] {
    if {abs($value / $grid - round($value / $grid)) > 1e-6} {
        error "core $name $value um is not a whole number of $grid um steps"
    }
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

# The bank columns and the keep-out follow the bump grid
lassign [keepout_centre] keepout_x keepout_y
set bump_columns [lsort -real -unique [lmap site [bump_sites] {lindex $site 0}]]
set centre_y [expr {$die_height / 2}]

proc snap {value step} {
    expr {$step * round($value / $step)}
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# State banks
# Two columns of four banks face the spine, the west one mirrored. The banks of a column stand 0.192 um
# (four M4 tracks) apart, because the access wire of a bank's top pin reaches 72 nm past its edge and
# shorts the M4 supply rail of a bank that abuts it.
# The west column stands just inside the first bump column, so that the bump feeding it has supply on both
# sides and no bank sits at the die edge. The spine holds about 1,400 um2 of merge buffer, update, bank
# logic, tree buffers and hold cells over the core's height at about 40% density, so it is 32 um wide in the
# release; the compact outline gives it 30 um (SPINE_WIDTH).
set core_box [$block getCoreArea]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set bank_width 16.72
set bank_height 21.6
set bank_pitch [expr {$bank_height + 0.192}]
set spine_width $::env(SPINE_WIDTH)
set west_x [snap [expr {[lindex $bump_columns 0] + 4.0}] 0.432]
set east_x [snap [expr {$west_x + $bank_width + $spine_width}] 0.432]
set column_y [snap [expr {$centre_y - 2 * $bank_pitch}] $grid]
set state_banks [macros_of fakeram7_128x64]
for {set bank 0} {$bank < 8} {incr bank} {
    set row [expr {3 - $bank % 4}]
    set y [expr {$column_y + $row * $bank_pitch}]
    if {$bank < 4} {
        place_macro -macro_name [lindex $state_banks $bank] -location [list $west_x $y] -orientation MY
    } else {
        place_macro -macro_name [lindex $state_banks $bank] -location [list $east_x $y] -orientation R0
    }
}

# Context banks
# A row on the south edge east of the spine, flush with the core so that no short rows lie below them, and
# mirrored so that their pins face the header builder. The channels carry the pin wiring only: 5.4 um in the
# release, 3.4 um in the compact outline (CONTEXT_CHANNEL).
set context_width 8.93
set context_height 42.0
set context_pitch [expr {$context_width + $::env(CONTEXT_CHANNEL)}]
set context_x [snap [expr {$east_x + $bank_width + 6.0}] 0.432]
set context_banks [macros_of fakeram7_256x34]
for {set bank 0} {$bank < 4} {incr bank} {
    set x [snap [expr {$context_x + $bank * $context_pitch}] 0.432]
    place_macro -macro_name [lindex $context_banks $bank] -location [list $x $core_bottom] -orientation MY
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep-out for the chip's monitor
# No cell and no wire below M8 may enter it.
set keepout 24.0
set half [expr {$keepout / 2}]
set keepout_box [list \
    [expr {round(($keepout_x - $half) * $dbu)}] [expr {round(($keepout_y - $half) * $dbu)}] \
    [expr {round(($keepout_x + $half) * $dbu)}] [expr {round(($keepout_y + $half) * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# Header region
# The top level wants the monitor among our hottest logic. In the virus run that is the header unit (its
# queue and output registers, the CRC trees, and the clock buffers that serve them), at about 1.7 W/mm2
# against 0.7 for the scheduler. Its cells are held within 12 um of the keep-out, where the ring around the
# monitor lies. The ring is about 1,700 um2 against 1,070 um2 of header cells, so other cells still share it,
# and its east side is 20 um from the header pins. In the compact outline the spine packs to about 70%, and the
# update stage (about 1.4 W/mm2) joins the header there (HEADER_REGION_UNITS), so that the ring stays among
# the densest places.
set ring 12.0
set header_box [list [expr {$keepout_x - $half - $ring}] [expr {$keepout_y - $half - $ring}] \
    [expr {$keepout_x + $half + $ring}] [expr {$keepout_y + $half + $ring}]]
set region [odb::dbRegion_create $block u_header]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $header_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region u_header]
foreach inst [$block getInsts] {
    foreach unit $::env(HEADER_REGION_UNITS) {
        if {[string match $unit.* [$inst getName]]} {
            $group addInst $inst
        }
    }
}

# Skid buffer at the west edge
# At 1 GHz the decision inputs have 465 ps from pin to skid buffer, so the grade holds the buffer's words
# between the decision pins and the west bank column. Its count and ready flag stay with the route stage,
# because the merge loop ends there.
if {$::env(SKID_AT_WEST_EDGE)} {
    set skid_half_height 16.0
    set skid_box [list [expr {[$core_box xMin] / double($dbu)}] [expr {$centre_y - $skid_half_height}] \
        [expr {$west_x - 1.0}] [expr {$centre_y + $skid_half_height}]]
    set region [odb::dbRegion_create $block u_intake_skid]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $skid_box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region u_intake_skid]
    set skid_words 0
    foreach inst [$block getInsts] {
        if {[string match u_intake.slot* [$inst getName]]} {
            $group addInst $inst
            incr skid_words
        }
    }
    puts [format "floorplan: %d skid buffer registers in %.1f x %.1f um at the west edge" $skid_words \
        [expr {[lindex $skid_box 2] - [lindex $skid_box 0]}] [expr {2 * $skid_half_height}]]
}

# Rows and taps
# tapcell cuts rows only around macros, so the rows through the keep-out are split here, or their M1 and M2
# rails would cross it.
lassign $keepout_box keepout_left keepout_bottom keepout_right keepout_top
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_bottom || [$box yMin] >= $keepout_top} {
        continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set x [$box xMin]
    set y [$box yMin]
    set west_sites [expr {($keepout_left - $x) / $step}]
    set resume_x [expr {$x + $step * (($keepout_right - $x + $step - 1) / $step)}]
    set east_sites [expr {([$box xMax] - $resume_x) / $step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $step
    odb::dbRow_create $block ${name}_east $site $resume_x $y $orient HORIZONTAL $east_sites $step
}

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0.5 \
    -halo_width_y 0.54

# Pins
# Each group sits mid-edge in bit order, on M4 at the west and east edges and on M5 at the north and south.
proc place_edge {edge layer pitch ports {middle {}}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    if {$middle eq ""} {
        set middle [expr {$edge in {west east} ? $height / 2 : $width / 2}]
    }
    set start [expr {$middle - $pitch * ([llength $ports] - 1) / 2.0}]
    set index 0
    foreach port $ports {
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

place_edge west M4 0.576 [list dec_valid dec_ready {*}[bus dec_data 48]]
place_edge east M4 0.384 [list hdr_valid hdr_ready {*}[bus hdr_data 170]]
place_edge south M5 0.384 [list ring_clk ring_rst_n ring_in_valid ring_in_ready {*}[bus ring_in_data 64] \
    ring_out_valid ring_out_ready {*}[bus ring_out_data 64]]

# The clock enters above the spine, the test ports beside it in bit order.
set spine_x [expr {($west_x + $bank_width + $east_x) / 2}]
place_edge north M5 0.576 [list clk rst_n] $spine_x
place_edge north M5 0.576 [list scan_en test_mode {*}[bus scan_in 16] {*}[bus scan_out 16]] [expr {$spine_x + 15.0}]

# Macro check
set illegal [check_macros]
puts "floorplan: $illegal illegal macros"
if {$illegal} {
    error "illegal macro placement"
}
puts "floorplan: bump columns [join [lmap x $bump_columns {format %.2f $x}] { }], keep-out centre [format {%.2f %.2f} $keepout_x $keepout_y]"

save_stage floorplan
