# Spare cells of the final layout, as the chip's metal-only changes need them

read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set list_file $::env(SPARE_LIST)

# The orientations as DEF names them
set def_orient {R0 N R90 W R180 S R270 E MY FN MX FS MYR90 FE MXR90 FW}

set spares {}
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+_\d+)_\w+$} [$inst getName] -> group]} {
        lappend spares [list [$inst getName] $inst]
        dict set groups $group 1
    }
}

set channel [open $list_file w]
puts $channel "name\tcell\tx_um\ty_um\torientation"
foreach entry [lsort -dictionary -index 0 $spares] {
    lassign $entry name inst
    lassign [$inst getLocation] x y
    puts $channel [format "%s\t%s\t%.3f\t%.3f\t%s" $name [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $def_orient [$inst getOrient]]]
}
close $channel

if {[llength $spares]} {
    puts "handoff: [llength $spares] spare cells in [dict size $groups] groups listed in [file tail $list_file]"
} else {
    puts "handoff: no spare cells, [file tail $list_file] holds its header alone"
}
