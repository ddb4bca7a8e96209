source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

open_stage place
set_dont_use $::env(PNR_DONT_USE)
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers, and
# hold repair would then pay for the gap at every macro input. They are hung on the register tree instead.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin [$pin getNet]
        $pin disconnect
    }
}

# Clock tree
# Clock wires are estimated on M5, where the tree is routed, rather than by the platform's mean wire.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 50 \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, driven from the net that feeds the nearest leaf
# buffer, so that it sits at leaf level. On the leaf net itself its 25 fF pin came about 100 ps late.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        continue
    }
    foreach sink [$output getITerms] {
        if {[$sink isInputSignal] && [$sink isClocked]} {
            lappend leaves $inst
            break
        }
    }
}
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach {pin root} $sram_clocks {
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance inf
    foreach leaf $leaves {
        if {![regexp "_\\d+_[$root getName]\$" [[[$leaf findITerm Y] getNet] getName]]} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set best $leaf
            set distance $d
        }
    }
    if {$best eq ""} {
        error "no leaf of the register tree for [[$pin getInst] getName]"
    }
    set name sram_clock_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
detailed_placement

# Constraints again on the built tree, so that port delays count from the mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Timing and hold
# The HB delay cells, which the platform bars, are freed here for the 50 ps of hold at the SRAM inputs.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -setup
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clock_skew
report_clock_latency

save_stage cts
