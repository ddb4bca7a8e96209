source [file join [file dirname [info script]] setup.tcl]

# Setup and hold slack into the enable pin of every clock gate copy, on the final database at one corner
set ::clock_tree_built 1
open_stage final
read_spef $build/eco.spef
set corner $::env(CORNERS)
set mode $::env(GATING_MODE)

# Gate copies keep their parent's name with _copyN, so they are grouped by the gate that they copy
proc gate_of {pin} {
    regsub {(_copy[0-9]+)?/ENA$} [get_full_name $pin] {} name
    return $name
}

set pins [get_pins -quiet -hierarchical */ENA -filter "direction == input"]
set pins [lmap pin $pins {expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}}]
if {![llength $pins]} {
    error "no clock gate enable pin found"
}

set table [open $build/gating_${mode}_$corner.tsv w]
puts $table "gate\tcopies\tsetup (ps)\thold (ps)"
set worst [dict create]
foreach pin $pins {
    set gate [gate_of $pin]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![dict exists $worst $gate]} {
        dict set worst $gate [list 0 $setup $hold]
    }
    lassign [dict get $worst $gate] copies gate_setup gate_hold
    dict set worst $gate [list [expr {$copies + 1}] [expr {min($setup, $gate_setup)}] [expr {min($hold, $gate_hold)}]]
}

set all_setup inf
set all_hold inf
foreach gate [lsort [dict keys $worst]] {
    lassign [dict get $worst $gate] copies setup hold
    puts $table [format "%s\t%d\t%.1f\t%.1f" $gate $copies $setup $hold]
    set all_setup [expr {min($all_setup, $setup)}]
    set all_hold [expr {min($all_hold, $hold)}]
    if {[regexp {capture_gate|u_core_gate} $gate]} {
        puts [format "gating: %-5s %-4s %-40s %3d copies  setup %8.1f ps  hold %8.1f ps" $mode $corner $gate $copies $setup $hold]
    }
}
close $table
puts [format "gating: %-5s %-4s all %d gates, %d copies  worst setup %.1f ps  worst hold %.1f ps" $mode $corner \
    [dict size $worst] [llength $pins] $all_setup $all_hold]
