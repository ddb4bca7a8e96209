source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] path_groups.tcl]

# Worst setup slack of each closure group on a stage, and its endpoints under the window
# At global_route the clock tree stage is routed globally, as the route stage starts.
set stage $::env(CLOSURE_STAGE)
set window [expr {[info exists ::env(CLOSURE_WINDOW_PS)] ? $::env(CLOSURE_WINDOW_PS) : 100.0}]
set reach 1000.0

if {$stage in {cts global_route route eco final}} {
    set ::clock_tree_built 1
}
open_stage [expr {$stage eq "global_route" ? "cts" : $stage}]
if {$stage eq "global_route"} {
    set_routing_layers -signal M2-M7 -clock M2-M7
    global_route
    estimate_parasitics -global_routing
} elseif {$stage eq "route"} {
    read_spef $build/route.spef
} elseif {$stage in {eco final}} {
    read_spef $build/eco.spef
} else {
    estimate_parasitics -placement
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $reach \
    -sort_by_slack]
if {![llength $paths]} {
    error "no setup path within $reach ps on $stage"
}
set table [open $build/closure_groups_$stage.tsv w]
puts $table "group\tendpoint\tstartpoint\tslack (ps)"
set worst {}
set under {}
foreach path $paths {
    set endpoint [get_full_name [$path pin]]
    set startpoint [get_full_name [$path startpoint]]

    # A register's startpoint is its clock pin; the groups name instances
    regsub {/[^/]+$} $startpoint {} startpoint
    set slack [sta::time_sta_ui [$path slack]]
    set group [interface_group_of $endpoint $startpoint]
    if {![dict exists $worst $group]} {
        dict set worst $group [list $slack $endpoint]
    }
    if {$slack < $window} {
        dict incr under $group
        puts $table [format "%s\t%s\t%s\t%.1f" $group $endpoint $startpoint $slack]
    }
}
close $table

puts [format "closure: %-16s %12s %10s  %s" group "worst (ps)" "under $window" "worst endpoint"]
foreach group {merge_loop a_stage sram_read h3_and_crc header_outputs decision_inputs scheduler crossings ring_ports other_ports other} {
    if {![dict exists $worst $group]} {
        puts [format "closure: %-16s %12s %10d" $group "none" 0]
        continue
    }
    lassign [dict get $worst $group] slack endpoint
    puts [format "closure: %-16s %12.1f %10d  %s" $group $slack \
        [expr {[dict exists $under $group] ? [dict get $under $group] : 0}] $endpoint]
}
puts "closure: [llength $paths] endpoints within $reach ps on $stage, those under $window ps in $build/closure_groups_$stage.tsv"
