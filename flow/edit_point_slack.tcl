# Setup slack at the slow corner through the credit bits of the state word, where the functional ECO edits
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_db $::env(SLACK_ODB)
read_constraints
set_case_analysis 0 [get_ports {scan_en test_mode}]
read_spef $::env(SLACK_SPEF)

proc registers {pattern} {
    get_cells [string map [list "\[" "\\\[" "\]" "\\\]"] $pattern]
}

proc clock_pins {cells} {
    get_pins -of_objects $cells -filter "name == CLK"
}

proc data_pins {cells} {
    get_pins -of_objects $cells -filter "name == D"
}

# Credit bits 52:48 come from the eight banks' read registers or, on a merge buffer hit, from H3's own copy
set credit_sources {}
set class_sources {}
foreach k {48 49 50 51 52 53 54 55} {
    set cells [registers "u_header.h3_state\[$k\]*"]
    for {set bank 0} {$bank < 8} {incr bank} {
        set cells [concat $cells [registers "g_state_bank\[$bank\].u_bank.read_data\[$k\]*"]]
    }
    if {$k <= 52} {
        set credit_sources [concat $credit_sources $cells]
    } else {
        set class_sources [concat $class_sources $cells]
    }
}
set crc [data_pins [registers "u_header.h4_crc_first*"]]
set fields {}
foreach k {64 65 66 67 68} {
    set fields [concat $fields [data_pins [registers "u_header.h4_fields\[$k\]*"]]]
}

proc worst {label from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no path $label"
    }
    set path [lindex $paths 0]
    puts [format "edit point: %-42s %7.1f ps  %s -> %s" $label [sta::time_sta_ui [$path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

worst "credit bits to h4_crc_first" [clock_pins $credit_sources] $crc
worst "credit bits to h4_fields syndrome 4:0" [clock_pins $credit_sources] $fields
worst "class bits to h4_crc_first" [clock_pins $class_sources] $crc
worst "class bits to h4_fields syndrome 4:0" [clock_pins $class_sources] $fields
worst "any start to h4_crc_first" [all_registers -clock_pins] $crc

set credit [registers "u_ring.u_regs.cfg_credit_invalid*"]
if {[llength $credit]} {
    worst "credit_invalid to h4_crc_first" [clock_pins $credit] $crc
    worst "credit_invalid to h4_fields syndrome 4:0" [clock_pins $credit] $fields
}
report_worst_slack -max
