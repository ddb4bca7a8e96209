source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spares_used.tcl]

set ::clock_tree_built 1
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
open_stage $stage

# Parasitics
# Sign-off's own extraction where a run has left one, else the routed wires of the flow, else the placement
# estimate before routing.
set spef ""
foreach candidate [list $build/signoff.spef $build/final.spef $build/eco.spef $build/route.spef] {
    if {[file exists $candidate]} {
        set spef $candidate
        break
    }
}
if {$spef ne "" && $stage in {route eco final}} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    puts "clock: parasitics from [file tail $spef]"
} else {
    estimate_parasitics -placement
    puts "clock: parasitics estimated from placement"
}

# The skew is that of the tree itself, so the OCV derates are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Sinks of the core clock
# Register and SRAM clock pins are the sinks. A clock gate is a cell of the tree, one cell ahead of the
# registers that it drives, so its clock pin is listed apart and left out of the skew. Its enable is timed
# against that pin by the clock-gating checks of sign-off.
set sinks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set sinks [get_full_name [get_pins [$inst getName]/clk]] sram
    } elseif {[string match ICG* [$master getName]]} {
        dict set sinks [get_full_name [get_pins [$inst getName]/CLK]] gate
    }
}
set used [read_spares_used]
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    set name [get_full_name $pin]
    if {[regexp {^(spare_\d+_\d+_\w+)/} $name -> inst] && ![dict exists $used $inst]} {
        dict set sinks $name spare
    } elseif {![dict exists $sinks $name]} {
        dict set sinks $name register
    }
}

# Used spares
# A used spare flop is a register sink. Each listed flop must be one, and each listed name a cell of the layout.
if {[dict size $used]} {
    set flops 0
    set sinks_found 0
    set unknown 0
    foreach name [dict keys $used] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            incr unknown
            puts "clock: used spare $name is not in the layout"
            continue
        }
        set clock_pin [[$inst getMaster] findMTerm CLK]
        if {$clock_pin eq "NULL"} {
            continue
        }
        incr flops
        if {[dict exists $sinks $name/CLK]} {
            incr sinks_found
        } else {
            puts "clock: used spare flop $name is not a sink of clk"
        }
    }
    puts "clock: used_spares [dict size $used] flops $flops sinks $sinks_found unknown $unknown"
}

# Latency at each corner
# Without derates and with one path to every pin, the latest arrival over both corners is the slow one and
# the earliest is the fast one. Spare flops are sinks like the registers, and their count and latest
# arrival are printed apart.
foreach corner {slow fast} {
    set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    set kinds [dict create]
    dict for {name kind} $sinks {
        set arrival [get_property [get_pins $name] $property]
        dict lappend kinds $kind [list $arrival $name]
    }
    dict for {kind arrivals} $kinds {
        set arrivals [lsort -real -index 0 $arrivals]
        puts [format "clock: %-8s %5d sinks, %6.1f to %6.1f ps at %s, earliest %s, latest %s" $kind [llength $arrivals] \
            [lindex $arrivals 0 0] [lindex $arrivals end 0] $corner [lindex $arrivals 0 1] [lindex $arrivals end 1]]
    }
    set all {}
    foreach kind {register sram spare} {
        if {[dict exists $kinds $kind]} {
            lappend all {*}[dict get $kinds $kind]
        }
    }
    set all [lsort -real -index 0 $all]
    set earliest [lindex $all 0 0]
    set latest [lindex $all end 0]
    puts [format "clock: skew_ps %.1f latency_ps %.1f corner %s" [expr {$latest - $earliest}] $latest $corner]
    if {[dict exists $kinds spare]} {
        set spares [lsort -real -index 0 [dict get $kinds spare]]
        puts [format "clock: spare_sinks %d latest_ps %.1f corner %s" [llength $spares] [lindex $spares end 0] $corner]
    }
}
