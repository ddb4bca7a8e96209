source [file join [file dirname [info script]] setup.tcl]

open_stage $::env(IR_STAGE)

# The platform gives M8 and M9 no resistance, which stops the analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Activity of the virus workload
# Every decision carries a fresh PSN and every header new fields, so data toggle about every other cycle.
# Each SRAM counts 3 mW, as if accessed every cycle.
set_power_activity -input -activity 0.5
set_power_activity -global -activity 0.25
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.003 -corner slow
    }
}
report_power -corner slow

# Static drop at the bumps
set supply 0.7
set limit_pct 2.4
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set source_file $build/ir_$::env(IR_STAGE)_$net.src
    set sources [open $source_file w]
    foreach point [feed_points $net] {
        puts $sources [format "%.3f, %.3f, 1.6, %.3f" {*}$point $volts]
    }
    close $sources
    set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
    set voltage_file $build/ir_$::env(IR_STAGE)_$net.csv
    analyze_power_grid -net $net -corner slow -vsrc $source_file -voltage_file $voltage_file

    # Worst drop in the region of each bump, the region being the points nearest to that bump
    set bumps [lmap site [bump_sites] {expr {[lindex $site 2] eq $net ? $site : [continue]}}]
    set worst [lrepeat [llength $bumps] 0.0]
    set csv [open $voltage_file]
    gets $csv
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] name terminal layer x y voltage
        if {![string is double -strict $voltage]} {
            continue
        }
        set drop [expr {abs($voltage - $volts)}]
        set nearest 0
        set distance inf
        set index 0
        foreach bump $bumps {
            set d [expr {hypot([lindex $bump 0] - $x, [lindex $bump 1] - $y)}]
            if {$d < $distance} {
                set distance $d
                set nearest $index
            }
            incr index
        }
        lset worst $nearest [expr {max([lindex $worst $nearest], $drop)}]
    }
    close $csv
    set index 0
    foreach bump $bumps {
        set drop [lindex $worst $index]
        puts [format "ir: %s bump at %.1f %.1f: worst drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%)" \
            $net [lindex $bump 0] [lindex $bump 1] [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $supply $limit_pct]
        incr index
    }
}
