# Setup slack at SS of every logic pin on the grade's routed database, for the ECO's choice of where each CRC bit
# takes its inversion
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set_case_analysis 0 [get_ports {scan_en test_mode}]
read_spef $::env(ECO_SPEF)

set channel [open $::env(ECO_SLACK) w]
puts $channel "pin\tslack_ps\trequired_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set name [$inst getName]/[[$term getMTerm] getName]
        set pin [get_pins [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
        set slack [get_property $pin slack_max]
        set required [get_property $pin required_max]
        if {$slack ne "" && $slack ne "INF" && $required ne "" && $required ne "INF"} {
            puts $channel "$name\t$slack\t$required"
            incr count
        }
    }
}
close $channel
puts "slack: $count pins written to $::env(ECO_SLACK)"
