source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] path_groups.tcl]

# Endpoints that had less than +250 ps at release 1.0, with their slack on a stage of this build, by group
# The release's endpoints and slacks come from its sign-off run at SS in the functional mode.
set stage $::env(CLOSURE_STAGE)
set reference $::env(CLOSURE_REFERENCE)
set window 0.250

if {$stage in {cts route eco final}} {
    set ::clock_tree_built 1
}
open_stage $stage
if {$stage in {eco final}} {
    read_spef $build/eco.spef
} else {
    estimate_parasitics -placement
}

proc slack_at {endpoint} {
    if {[string first / $endpoint] < 0} {
        set pins [get_ports -quiet $endpoint]
    } else {
        set pins [get_pins -quiet $endpoint]
    }
    if {![llength $pins]} {
        return ""
    }
    get_property $pins slack_max
}

set input [open $reference]
set rows {}
while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[lrange $fields 0 2] ne {slack max setup} || [lindex $fields 4] >= $window} {
        continue
    }
    lassign [lrange $fields 4 6] release_slack endpoint startpoint
    lappend rows [list [group_of $endpoint $startpoint] $endpoint $startpoint [expr {1000.0 * $release_slack}]]
}
close $input
if {![llength $rows]} {
    error "no endpoint under [expr {1000 * $window}] ps in $reference"
}

set table [open $build/closure_endpoints_$stage.tsv w]
puts $table "group\tendpoint\tstartpoint at release 1.0\trelease 1.0 slack (ps)\tslack on $stage (ps)"
set missing 0
foreach row $rows {
    lassign $row group endpoint startpoint release_slack
    set slack [slack_at $endpoint]
    if {$slack eq ""} {
        incr missing
        set slack NA
    } else {
        dict lappend slacks $group $slack
    }
    dict lappend release $group $release_slack
    puts $table [format "%s\t%s\t%s\t%.1f\t%s" $group $endpoint $startpoint $release_slack \
        [expr {$slack eq "NA" ? $slack : [format %.1f $slack]}]]
}
close $table

puts [format "closure: %-12s %9s %18s %18s %8s" group endpoints "release 1.0 worst" "$stage worst" failing]
foreach group {merge_loop a_stage sram_read h3_and_crc ports crossings scheduler other} {
    if {![dict exists $release $group]} {
        puts [format "closure: %-12s %9d %18s %18s %8s" $group 0 none none 0]
        continue
    }
    set grade [expr {[dict exists $slacks $group] ? [dict get $slacks $group] : {}}]
    set failing [llength [lmap slack $grade {expr {$slack < 0 ? $slack : [continue]}}]]
    puts [format "closure: %-12s %9d %15.1f ps %15s ps %8d" $group [llength [dict get $release $group]] \
        [tcl::mathfunc::min {*}[dict get $release $group]] \
        [expr {[llength $grade] ? [format %.1f [tcl::mathfunc::min {*}$grade]] : "NA"}] $failing]
}
puts "closure: [llength $rows] endpoints, $missing not found in this build, table in $build/closure_endpoints_$stage.tsv"
if {$missing} {
    error "$missing endpoints of release 1.0 are not in this build"
}
