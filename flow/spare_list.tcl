# Spare cells of the final layout, as the chip's metal-only changes need them
source [file join [file dirname [info script]] spares_used.tcl]

read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set list_file $::env(SPARE_LIST)

# The orientations as DEF names them
set def_orient {R0 N R90 W R180 S R270 E MY FN MX FS MYR90 FE MXR90 FW}

# Spares placed by region of logic (SPARE_CELLS region) list the region of their group in a column of its own,
# taken from the first number of the name.
if {![info exists ::env(SPARE_CELLS)] || $::env(SPARE_CELLS) eq ""} {
    puts "handoff: FAIL SPARE_CELLS is not set"
    exit 1
}
set by_region [expr {$::env(SPARE_CELLS) eq "region"}]
if {$by_region} {
    source [file join [file dirname [info script]] spare_regions.tcl]
}

set spares {}
set groups {}
set regions {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_((\d+)_\d+)_\w+$} [$inst getName] -> group region]} {
        lappend spares [list [$inst getName] $inst]
        dict set groups $group 1
        if {$by_region} {
            dict set regions [$inst getName] [spare_region_name $region]
        }
    }
}
set stray [lmap name [dict keys $regions] {expr {[dict get $regions $name] eq "" ? $name : [continue]}}]
if {[llength $stray]} {
    puts "handoff: FAIL [llength $stray] spare cells name a region that does not exist, first [lindex $stray 0]"
    exit 1
}

# Used spares
# A layout that uses some of its spares lists the use of each cell in a last column, spare or the function
# that the change gave it. Without a used-spare list the grade's five columns stay as they were.
set used [read_spares_used]
set with_use [expr {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""}]
set unknown [lmap name [dict keys $used] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
if {[llength $unknown]} {
    puts "handoff: FAIL [llength $unknown] used spares are not in the layout, first [lindex $unknown 0]"
    exit 1
}

set header {name cell x_um y_um orientation}
if {$by_region} {
    lappend header region
}
if {$with_use} {
    lappend header use
}
set channel [open $list_file w]
puts $channel [join $header \t]
foreach entry [lsort -dictionary -index 0 $spares] {
    lassign $entry name inst
    lassign [$inst getLocation] x y
    set line [format "%s\t%s\t%.3f\t%.3f\t%s" $name [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $def_orient [$inst getOrient]]]
    if {$by_region} {
        append line \t[dict get $regions $name]
    }
    if {$with_use} {
        append line \t[expr {[dict exists $used $name] ? [dict get $used $name] : "spare"}]
    }
    puts $channel $line
}
close $channel

if {[dict size $used]} {
    puts "handoff: [llength $spares] spare cells in [dict size $groups] groups listed in [file tail $list_file],\
        [dict size $used] of them used"
} elseif {[llength $spares]} {
    puts "handoff: [llength $spares] spare cells in [dict size $groups] groups listed in [file tail $list_file]"
} else {
    puts "handoff: no spare cells, [file tail $list_file] holds its header alone"
}
