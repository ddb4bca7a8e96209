# Scan chain stitching by location, run after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_order_file $::env(SCAN_ORDER_FILE)

# Netlist helpers

proc scan_net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Input pin of a buffer or inverter, "-" for a tie cell, "" for others
proc scan_pass_input {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    return ""
  }
  set inputs {}
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {lappend inputs [$mterm getName]}
      OUTPUT {incr outputs}
      default {return ""}
    }
  }
  if {$outputs != 1 || [llength $inputs] > 1} {
    return ""
  }
  if {[llength $inputs] == 0} {
    return "-"
  }
  return [lindex $inputs 0]
}

# Port that a pin traces back to through buffers and clock gates
proc scan_source_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set input [scan_pass_input $inst]
    if {$input eq "" || $input eq "-"} {
      return ""
    }
    set iterm [$inst findITerm $input]
  }
  return ""
}

# Flops whose D pin a net reaches through buffers and inverters
proc scan_fanout_flops {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach each_net $nets {
      foreach iterm [$each_net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string match "SDFH*" [[$inst getMaster] getName]]} {
          lappend found [$inst getName]
        } elseif {[scan_pass_input $inst] ne ""} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next_nets [$out getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

# Position along a Hilbert curve over a grid of side 2^order. The curve
# starts in the south-west corner and ends in the south-east one.
proc scan_hilbert_index {order x y} {
  set index 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Scan ports and chain count

set scan_enable_net [[$block findBTerm scan_en] getNet]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    error "scan_out\[$chain\] missing for scan_in\[$chain\]"
  }
}
if {$chain_count == 0} {
  error "no scan_in ports"
}

# Clock-gate test enables

foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    if {[scan_source_port [$inst findITerm SE]] ne "scan_en"} {
      error "clock gate [$inst getName] has SE off scan_en"
    }
  }
}

# Scan flops and their clock domains

set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match "SDFH*" $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "$name already has SI connected"
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable_net} {
    error "$name has SE off scan_en"
  }
  set clock [scan_source_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "$name has no clock traceable to a port"
  }
  lappend flops $name
  dict set domain_of $name $clock
}

# Synchronizer stages

# Each first stage of an ackgen_sync is kept directly ahead of the flop
# that it feeds, so that no chain can end on it and its output reaches
# no other flop. The register is found by its name in ackgen_sync.
set next_stage [dict create]
foreach name $flops {
  if {![string match "*first_stage*" $name]} {
    continue
  }
  set qn_net [[[$block findInst $name] findITerm QN] getNet]
  set targets {}
  if {$qn_net ne "NULL"} {
    set targets [scan_fanout_flops $qn_net]
  }
  if {[llength $targets] != 1} {
    error "synchronizer first stage $name feeds [llength $targets] flops"
  }
  set target [lindex $targets 0]
  if {[dict get $domain_of $target] ne [dict get $domain_of $name]} {
    error "synchronizer stages $name and $target are on different clocks"
  }
  dict set next_stage $name $target
}
puts "scan stitch: [dict size $next_stage] synchronizer first stages"

# Stitching units

set second_stages [dict values $next_stage]
set units [dict create]
foreach name $flops {
  if {$name in $second_stages} {
    continue
  }
  set unit [list $name]
  if {[dict exists $next_stage $name]} {
    lappend unit [dict get $next_stage $name]
  }
  dict lappend units [dict get $domain_of $name] $unit
}

# Order along the curve

set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_side [expr {max([$die dx], [$die dy])}]
set curve_order 12
set curve_side [expr {1 << $curve_order}]
set domains {}
dict for {clock clock_units} $units {
  set count 0
  foreach unit $clock_units {
    incr count [llength $unit]
  }
  lappend domains [list $clock $count]
}
set domains [lsort -integer -increasing -index 1 $domains]

# The smaller domain goes first, so the ring_clk flops form the head of the
# first chain and a single lockup latch serves the crossing. Every chain then
# ends on a clk flop, and no scan output is driven from the ring domain.
set sequence {}
foreach domain $domains {
  set clock [lindex $domain 0]
  set keyed {}
  foreach unit [dict get $units $clock] {
    set box [[$block findInst [lindex $unit 0]] getBBox]
    set x [expr {int((([$box xMin] + [$box xMax]) / 2.0 - $die_x) * ($curve_side - 1) / $die_side)}]
    set y [expr {int((([$box yMin] + [$box yMax]) / 2.0 - $die_y) * ($curve_side - 1) / $die_side)}]
    lappend keyed [list [scan_hilbert_index $curve_order $x $y] $unit]
  }
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sequence [lindex $item 1]
  }
  puts "scan stitch: $clock has [lindex $domain 1] flops"
}

# Cut into chains

set flop_count [llength $flops]
set chains {}
set chain {}
set placed 0
set boundary_index 1
foreach unit $sequence {
  set boundary [expr {round(double($boundary_index) * $flop_count / $chain_count)}]
  set size [llength $unit]
  if {[llength $chain] > 0 && $boundary_index < $chain_count
      && abs($placed + $size - $boundary) > abs($placed - $boundary)} {
    lappend chains $chain
    set chain {}
    incr boundary_index
  }
  lappend chain {*}$unit
  incr placed $size
}
lappend chains $chain
if {[llength $chains] != $chain_count} {
  error "cut gave [llength $chains] chains for $chain_count scan ports"
}
set lengths [lmap each $chains {llength $each}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
  error "chains from $shortest to $longest flops are over 5% apart"
}

# Free the scan outputs

# The RTL ties every scan_out low, through a tie cell and sometimes
# buffers. Those cells are removed so that the chain tail can drive the port.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set tied 0
  while {$net ne "NULL"} {
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      break
    }
    set input [scan_pass_input [$driver getInst]]
    if {$input eq ""} {
      break
    }
    if {$input eq "-"} {
      set tied 1
      break
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  if {!$tied} {
    error "scan_out\[$chain\] is not driven by a tie cell"
  }

  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0
         && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set input [scan_pass_input $inst]
    set upstream "NULL"
    if {$input ne "-"} {
      set upstream [[$inst findITerm $input] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Stitch

set lockups 0
set order_lines [list "chain\tposition\tinstance\tclock"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set position 0
  foreach name [lindex $chains $chain] {
    set inst [$block findInst $name]
    set clock [dict get $domain_of $name]
    if {$previous ne "" && [dict get $domain_of $previous] ne $clock} {
      # The latch is clocked by the launching flop and opens on the low
      # phase, so the capturing domain gets half a cycle of hold margin.
      set launch [$block findInst $previous]
      regexp {_ASAP7_75t_(L|R|SL)$} [[$launch getMaster] getName] -> flavor
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$flavor] \
        "scan_lockup_${chain}_$position"]
      lassign [$launch getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source_net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set source_net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm Q] connect $source_net
      # Repair steps resize or remove cells put in by hand unless told not to.
      set_dont_touch [get_cells [$latch getName]]
      incr lockups
    }
    [$inst findITerm SI] connect $source_net
    set output [$inst findITerm QN]
    set source_net [$output getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "scan_chain_${chain}_${position}_qn"]
      $output connect $source_net
    }
    # odb escapes the brackets of flattened names with a backslash, and
    # the order file gives names as the written netlist spells them.
    lappend order_lines "$chain\t$position\t[string map {\\ {}} $name]\t$clock"
    set previous $name
    incr position
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $source_net
}

# Scan order

file mkdir [file dirname $scan_order_file]
set channel [open $scan_order_file w]
puts $channel [join $order_lines "\n"]
close $channel

puts "scan stitch: $chain_count chains of $shortest to $longest flops, $lockups lockup latches, order in $scan_order_file"
