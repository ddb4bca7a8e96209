source [file join [file dirname [info script]] setup.tcl]

open_stage global
set block [ord::get_db_block]
set failures 0

# Unconstrained endpoints and other gaps in the constraints
check_setup -verbose > $build/check_setup.rpt
set report [open $build/check_setup.rpt]
set gaps [string trim [read $report]]
close $report
if {$gaps ne ""} {
    puts $gaps
    incr failures
}
puts "checks: constraint gaps [expr {$gaps eq "" ? "none" : "listed above"}]"

# Macros
set illegal [check_macros]
incr failures $illegal
puts "checks: illegal macros $illegal"

# Supplies
# Every supply pin must be on its net. The grid itself passed check_power_grid in the pdn stage; the cells are
# not yet on their rows here, so that check would find them all apart.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
incr failures $unconnected
puts "checks: unconnected supply pins $unconnected"

puts "checks: [expr {$failures ? "FAIL" : "pass"}]"
if {$failures} {
    exit 1
}
