source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}]
source $::env(ECO_NETS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set added {}
set rewired {}

# Edit helpers
proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "no cell $name"
    }
    return $found
}

proc net {name} {
    set found [$::block findNet $name]
    if {$found eq "NULL"} {
        error "no net $name"
    }
    return $found
}

proc instance {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        error "no instance $name"
    }
    return $found
}

proc pin_net {instance pin} {
    [[instance $instance] findITerm $pin] getNet
}

# A net of the given function, the first of its kind where there is one
proc function_net {label polarity} {
    foreach entry $::eco_nets($label) {
        lassign $entry name sign first
        if {$sign eq $polarity && $first} {
            return [net $name]
        }
    }
    foreach entry $::eco_nets($label) {
        lassign $entry name sign first
        if {$sign eq $polarity} {
            return [net $name]
        }
    }
    error "no $polarity net of $label"
}

# Of the nets of a function, the one driven nearest a point
proc nearest_net {label polarity x y} {
    set best {}
    foreach entry $::eco_nets($label) {
        lassign $entry name sign first
        if {$sign ne $polarity} {
            continue
        }
        set driver [[net $name] getFirstOutput]
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance [net $name]]
        }
    }
    if {![llength $best]} {
        error "no $polarity net of $label"
    }
    return [lindex $best 1]
}

proc function_root {label} {
    set roots {}
    foreach entry $::eco_nets($label) {
        lassign $entry name sign first
        if {$first} {
            lappend roots [list [net $name] $sign]
        }
    }
    if {[llength $roots] != 1} {
        error "$label has [llength $roots] first nets"
    }
    return [lindex $roots 0]
}

proc touched {net} {
    if {[lsearch -exact $::rewired $net] < 0} {
        lappend ::rewired $net
    }
}

# gate <name> <cell> <output net> <pin> <net> ...
# The instance is <name>_gate, so that no cell shares a name with a net.
proc gate {name cell output args} {
    set inst [odb::dbInst_create $::block [master $cell] ${name}_gate]
    lappend ::added $inst
    foreach {pin net} $args {
        [$inst findITerm $pin] connect $net
        touched $net
    }
    set out [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    $out connect $output
    touched $output
    return $inst
}

proc new_net {name} {
    set created [odb::dbNet_create $::block $name]
    touched $created
    return $created
}

# Every load of a net moves to another net, save the pins given
proc move_loads {from to keep} {
    foreach term [$from getITerms] {
        if {[$term isOutputSignal] || [lsearch -exact $keep $term] >= 0} {
            continue
        }
        $term disconnect
        $term connect $to
    }
    touched $from
    touched $to
}

proc move_pin {instance pin to} {
    set term [[instance $instance] findITerm $pin]
    touched [$term getNet]
    $term disconnect
    $term connect $to
}

# Plan and estimate, before the edit
# The credit bits of the state word are forced where the bank select ends, ahead of the H3 CRC tree and the H4
# field register, so that both change in one stage. The release database left these paths +468 ps at SS.
puts "eco: nets found by function"
foreach label [lsort [array names eco_nets]] {
    puts "  $label: $eco_nets($label)"
}

# credit_invalid register
# It sits on the clock leaf of CONTROL's enable register, and its next state is that of the RTL:
# reset to 0, and loaded from request bit 2 by every CONTROL write.
set sibling {u_ring.u_regs.cfg_enable$_SDFFE_PP1P_}
set leaf [pin_net $sibling CLK]
set register_name {u_ring.u_regs.cfg_credit_invalid$_SDFFE_PP0P_}
set credit_n [new_net u_ring.u_regs.cfg_credit_invalid_n]
set credit [new_net u_ring.u_regs.cfg_credit_invalid]
set credit_next [new_net u_ring.u_regs.cfg_credit_invalid_next]
set credit_select_n [new_net u_ring.u_regs.cfg_credit_invalid_select_n]

set control_write_n [function_net control_write negative]
set control_write [function_net control_write positive]
set request_bit_n [pin_net {u_ring.u_node.request_data[2]$_DFFE_PP_} QN]
lassign [[instance $sibling] getLocation] sibling_x sibling_y
set in_reset [nearest_net core_reset_n negative $sibling_x $sibling_y]

set register [odb::dbInst_create $block [master SDFHx1_ASAP7_75t_L] $register_name]
lappend added $register
[$register findITerm CLK] connect $leaf
[$register findITerm D] connect $credit_next
[$register findITerm QN] connect $credit_n
touched $leaf

gate u_ring.u_regs.eco_credit_select OA22x2_ASAP7_75t_L $credit_select_n \
    A1 $control_write_n A2 $request_bit_n B1 $control_write B2 $credit_n
gate u_ring.u_regs.eco_credit_next NOR2x1_ASAP7_75t_L $credit_next A $credit_select_n B $in_reset
gate u_ring.u_regs.eco_credit_true INVx1_ASAP7_75t_L $credit A $credit_n

# Read-back and ID
# The answer register of bits 0 to 2 takes the old value unless the request reads ID or CONTROL.
set accept_n [function_net accept negative]
set address_id [function_net address_id positive]
set address_control_n [function_net address_control negative]
set request_write_n [pin_net {u_ring.u_node.request_write$_DFFE_PP_} QN]

set accept [new_net u_ring.u_regs.eco_accept]
set read_id [new_net u_ring.u_regs.eco_read_id]
set read_id_n [new_net u_ring.u_regs.eco_read_id_n]
set address_control [new_net u_ring.u_regs.eco_address_control]
set read_credit [new_net u_ring.u_regs.eco_read_credit_invalid]
gate u_ring.u_regs.eco_accept INVx1_ASAP7_75t_L $accept A $accept_n
gate u_ring.u_regs.eco_read_id AND3x1_ASAP7_75t_L $read_id A $accept B $request_write_n C $address_id
gate u_ring.u_regs.eco_read_id_n INVx1_ASAP7_75t_L $read_id_n A $read_id
gate u_ring.u_regs.eco_address_control INVx1_ASAP7_75t_L $address_control A $address_control_n
gate u_ring.u_regs.eco_read_credit AND4x1_ASAP7_75t_L $read_credit A $accept B $request_write_n C $address_control D $credit

foreach bit {0 1 2} cell {AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L} term [list $read_id_n $read_id $read_credit] {
    set flop "u_ring.u_regs.answer_data\[$bit\]\$_DFFE_PP_"
    set old [pin_net $flop D]
    set next [new_net u_ring.u_regs.eco_answer_data_$bit]
    move_pin $flop D $next
    gate u_ring.u_regs.eco_answer_data_$bit $cell $next A $old B $term
}

# Credit field
# force_n is low for an ACK while credit_invalid is set. Each credit bit's first net is the complement of the
# state word's bit, so an AND with force_n sets the bit for all its loads.
set force_n [new_net u_header.eco_credits_forced_n]
gate u_header.eco_credits_forced_n OR4x1_ASAP7_75t_L $force_n \
    A $credit_n B [function_net syndrome_53 positive] C [function_net syndrome_54 positive] \
    D [function_net syndrome_55 positive]
foreach k {48 49 50 51 52} {
    lassign [function_root syndrome_$k] root polarity
    if {$polarity ne "negative"} {
        error "syndrome bit $k: the first net is $polarity, and the edit expects the complement"
    }
    set forced [new_net u_header.eco_syndrome_n_$k]
    move_loads $root $forced {}
    gate u_header.eco_syndrome_$k AND2x2_ASAP7_75t_L $forced A $root B $force_n
}

# Scan
# The register joins a chain of the shortest length, between two registers of its own clock leaf, so that the new
# shift paths stay on one leaf. Of those pairs, the one nearest CONTROL's enable register is taken.
set order_file [open $::env(ECO_SCAN_ORDER)]
set order_header [gets $order_file]
set order {}
set lengths {}
while {[gets $order_file line] >= 0} {
    lappend order [split $line \t]
    dict incr lengths [lindex $order end 0]
}
close $order_file
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]

set best {}
set previous {}
foreach entry $order {
    lassign $entry chain position name clock
    if {[llength $previous] && [lindex $previous 0] == $chain && $clock eq "clk" &&
        [dict get $lengths $chain] == $shortest} {
        set before [instance [lindex $previous 2]]
        set after [instance $name]
        if {[[$before findITerm CLK] getNet] eq $leaf && [[$after findITerm CLK] getNet] eq $leaf} {
            lassign [$after getLocation] x y
            set distance [expr {abs($x - $sibling_x) + abs($y - $sibling_y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $chain $position [lindex $previous 2] $name]
            }
        }
    }
    set previous $entry
}
if {![llength $best]} {
    error "no chain of $shortest registers has two neighbours on [$leaf getName]"
}
lassign $best distance scan_chain scan_position scan_before scan_after
puts "eco: scan chain $scan_chain, between $scan_before and $scan_after, position $scan_position"

[$register findITerm SI] connect [pin_net $scan_before QN]
[$register findITerm SE] connect [pin_net $scan_after SE]
touched [pin_net $scan_before QN]
touched [pin_net $scan_after SE]
move_pin $scan_after SI $credit_n

set order_out [open $build/scan_order.txt w]
puts $order_out $order_header
foreach entry $order {
    lassign $entry chain position name clock
    if {$chain == $scan_chain && $position >= $scan_position} {
        if {$position == $scan_position} {
            puts $order_out [join [list $chain $position $register_name clk] \t]
        }
        incr position
    }
    puts $order_out [join [list $chain $position $name $clock] \t]
}
close $order_out

# Cones copied from the synthesized netlist
# Equivalence left the next state of these registers undecided with the start's parity trees under the forced
# credit bits, so their trees are copied from the synthesized netlist of the patched RTL above the nets that both
# share, and the start's gates that then drive nothing are removed.
set cone_registers {{u_header.h4_crc_first[18]$_DFFE_PP_} {u_header.h4_crc_first[29]$_DFFE_PP_}}
set removed_logic {}

proc cone_gate {name cell inputs outputs} {
    set inst [odb::dbInst_create $::block [master $cell] $name]
    lappend ::added $inst
    foreach {pin name} $inputs {
        set net [net $name]
        [$inst findITerm $pin] connect $net
        touched $net
    }
    foreach {pin name} $outputs {
        [$inst findITerm $pin] connect [new_net $name]
    }
}

proc loads {net} {
    expr {[llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]] +
          [llength [$net getBTerms]]}
}

# A start gate whose outputs drive nothing goes, and so, in turn, do the gates that only fed it
proc sweep {net} {
    if {[loads $net]} {
        touched $net
        return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[lsearch -exact $::added $inst] >= 0 || [$master isBlock] || [$master isSequential]} {
        return
    }
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    foreach term $outputs {
        if {[$term getNet] ne "NULL" && [loads [$term getNet]]} {
            return
        }
    }
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]}}]
    lappend ::removed_logic [$inst getName]
    odb::dbInst_destroy $inst
    set ::rewired [lsearch -all -inline -not -exact $::rewired $net]
    odb::dbNet_destroy $net
    foreach input $inputs {
        sweep $input
    }
}

proc cone_register {register name} {
    set term [[instance $register] findITerm D]
    set old [$term getNet]
    $term disconnect
    $term connect [net $name]
    touched [net $name]
    sweep $old
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $build/edited.v
exec python3 [file join [file dirname [info script]] functional_eco_cones.py] $build/edited.v $::env(ECO_SYNTH) \
    --liberty {*}$::env(SLOW_LIBS) --prefix u_header. --output $build/cones.tcl \
    {*}[concat {*}[lmap cone $cone_registers {list --register $cone}]]
source $build/cones.tcl
puts "eco: [llength $removed_logic] start cells removed: $removed_logic"

# Placement
# Every start cell stays where it is. Each new cell takes the place of fill cells only, in the run of fill nearest
# the pins that it connects, starting and ending on fill cell edges so that no new fill is needed.
set rows {}
foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set box [$inst getBBox]
        dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
dict for {y cells} $fill {
    dict set fill $y [lsort -integer -index 0 $cells]
}

proc target {inst} {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getMTerm] eq "NULL"} {
            continue
        }
        set terms [$net getITerms]
        foreach other $terms {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} {
                continue
            }
            if {[llength $terms] > 8 && ![$other isOutputSignal]} {
                continue
            }
            lassign [$owner getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "[$inst getName] has no placed neighbour"
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

proc place_on_fill {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {row cells} $::fill {
        if {abs($row - $y) > 20000} {
            continue
        }
        set count [llength $cells]
        for {set i 0} {$i < $count} {incr i} {
            set start [lindex $cells $i 0]
            set end $start
            for {set j $i} {$j < $count} {incr j} {
                lassign [lindex $cells $j] left right
                if {$left != $end} {
                    break
                }
                set end $right
                if {$end - $start >= $width} {
                    break
                }
            }
            if {$end - $start != $width} {
                continue
            }
            set cost [expr {abs($start + $width / 2 - $x) + abs($row - $y)}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $row $start $i $j]
            }
        }
    }
    if {![llength $best]} {
        error "no run of fill cells fits [$inst getName]"
    }
    lassign $best cost row start first last
    set cells [dict get $::fill $row]
    foreach entry [lrange $cells $first $last] {
        lappend ::removed_fill [[lindex $entry 2] getName]
        odb::dbInst_destroy [lindex $entry 2]
    }
    dict set ::fill $row [lreplace $cells $first $last]
    $inst setOrient [dict get $::rows $row]
    $inst setLocation $start $row
    $inst setPlacementStatus PLACED
    puts [format "eco: placed %s (%s) at %.3f %.3f, %.1f um from its target, in place of %d fill cells" \
        [$inst getName] [[$inst getMaster] getName] [expr {$start / double($::dbu)}] [expr {$row / double($::dbu)}] \
        [expr {$cost / double($::dbu)}] [expr {$last - $first + 1}]]
}

set removed_fill {}
lassign [[instance $scan_after] getLocation] x y
place_on_fill $register $x $y
foreach inst [lrange $added 0 end] {
    if {$inst ne $register} {
        place_on_fill $inst {*}[target $inst]
    }
}
global_connect

# Holes that removed cells leave take fill again
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# Legality, with every start cell where it was
check_placement -verbose
report_cells

# Routing
# Only the nets whose pins changed lose their wires. The router may still move wires of their neighbours.
foreach net $rewired {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $added] cells added, [llength $removed_fill] fill cells removed, [llength $rewired] nets rerouted"
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
global_route -end_incremental
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $build/functional_eco_drc.rpt
global_connect

set faults [check_wiring]
puts "eco: wiring faults $faults"
if {$faults} {
    error "the edited database has wiring faults"
}

# Hold on the new paths
# Every register input that the ECO feeds must keep 15 ps of hold at the fast corner on the flow's extraction,
# 5 ps above the ECO's goal, because sign-off's extraction read up to 0.3 ps less on the release database. A pin
# below that gets a delay cell of its own, added as a new cell on fill.
set new_endpoints [list [$register findITerm D] [$register findITerm SI] [[instance $scan_after] findITerm SI]]
foreach bit {0 1 2} {
    lappend new_endpoints [[instance "u_ring.u_regs.answer_data\[$bit\]\$_DFFE_PP_"] findITerm D]
}
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 15.0}]
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/final.spef
    read_spef $build/final.spef
    set short {}
    foreach term $new_endpoints {
        set name [[$term getInst] getName]/[[$term getMTerm] getName]
        set slack [get_property [get_pins [string map [list "\[" "\\\[" "\]" "\\\]"] $name]] slack_min]
        puts [format "eco: hold round %d, %s %.1f ps" $round $name $slack]
        if {$slack < $hold_margin} {
            lappend short $term
        }
    }
    if {![llength $short]} {
        break
    }
    if {$round == 3} {
        error "hold on the new paths is still short after two rounds of delay cells"
    }
    set rewired {}
    set delays {}
    foreach term $short {
        set name eco_hold_${round}_[llength $delays]
        set delayed [new_net $name]
        set source [$term getNet]
        touched $source
        $term disconnect
        $term connect $delayed
        lappend delays [gate $name HB1xp67_ASAP7_75t_L $delayed A $source]
    }
    foreach inst $delays {
        place_on_fill $inst {*}[target $inst]
    }
    global_connect
    foreach net $rewired {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $build/functional_eco_hold_drc.rpt
    global_connect
    check_placement -verbose
    if {[check_wiring]} {
        error "the delay cells left wiring faults"
    }
}

# Timing on the flow's own extraction
report_stage functional_eco
puts "eco: [llength $added] cells added, [llength $removed_fill] fill cells removed"
puts [format "eco: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Outputs
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $build/final.v
write_sdc $build/final.sdc
