# ECO database from the spliced DEF: legality, wiring, parasitics, timing of the new paths and the views
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spares_used.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
read_def $build/spliced.def
read_constraints
set block [ord::get_db_block]

check_placement -verbose
set faults [check_wiring]
puts "eco: wiring faults $faults"
if {$faults} {
    error "the ECO's wiring has faults"
}
set antennas [check_antennas]
puts "eco: antenna violations $antennas"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage metal_eco

# New paths: the used flops' inputs, the answer bits and the registers behind the CRC inversions
set used [dict keys [read_spares_used]]
proc pin_slack {name} {
    set pin [get_pins [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    list [get_property $pin slack_max] [get_property $pin slack_min]
}
foreach inst $used {
    if {[string match *_flop $inst]} {
        foreach pin {D SI} {
            lassign [pin_slack $inst/$pin] setup hold
            puts [format "eco: new path %-28s setup %7.1f ps  hold %6.1f ps" $inst/$pin $setup $hold]
        }
        set next ""
        foreach term [[[[$block findInst $inst] findITerm QN] getNet] getITerms] {
            if {[[$term getMTerm] getName] eq "SI"} {
                set next [[$term getInst] getName]/SI
            }
        }
        if {$next ne ""} {
            lassign [pin_slack $next] setup hold
            puts [format "eco: new path %-28s setup %7.1f ps  hold %6.1f ps" $next $setup $hold]
        }
    }
}
foreach name {u_ring.u_regs.answer_data[0]$_DFFE_PP_/D u_ring.u_regs.answer_data[3]$_DFFE_PP_/D} {
    lassign [pin_slack $name] setup hold
    puts [format "eco: new path %-28s setup %7.1f ps  hold %6.1f ps" $name $setup $hold]
}
set crc_setup {}
foreach bit {0 2 3 4 5 6 8 9 11 12 13 14 16 17 19 20 21 22 23 25 27 30 31} {
    foreach register [concat [lmap entry {0 1 2 3} {expr {"u_header.queue\[$entry\]\[$bit\]\$_DFFE_PP_"}}] \
            [list "u_header.out_header\[$bit\]\$_DFFE_PP_"]] {
        lappend crc_setup [lindex [pin_slack $register/D] 0]
    }
}
puts [format "eco: CRC registers worst setup %.1f ps" [tcl::mathfunc::min {*}$crc_setup]]
puts [format "eco: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $build/final.v
write_sdc $build/final.sdc
