# Register-for-register equivalence of two proof copies of the RTL, clock gates read as load enables
set work $::env(POWER_PROOF_WORK)
set macros $::env(POWER_PROOF_MACROS)

proc fail {message} {
    puts "check power-equivalence: FAIL $message"
    exit 1
}

proc read_list {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return $lines
}

# Registers by the public wire on their output
proc register_names {path} {
    yosys tee -q -o $path select -list t:\$dff %x:+\[Q\] w:* %i
    set names {}
    foreach line [read_list $path] {
        set name [join [lrange [split $line /] 1 end] /]
        if {[string index $name 0] ne "\$"} {
            lappend names $name
        }
    }
    return [lsort -unique $names]
}

# elaborate, flatten and map memories to registers
proc prepare {side files macros work} {
    yosys design -reset
    yosys read_slang --top ackgen --blackboxed-module fakeram7_128x64 --blackboxed-module fakeram7_256x34 \
        -F $files {*}$macros
    yosys hierarchy -top ackgen
    yosys select -assert-none t:ICG* t:ackgen_clock_gate
    yosys proc
    yosys flatten
    yosys memory -nomap
    yosys memory_map
    yosys opt_clean
    yosys select -assert-none t:\$adff t:\$dlatch t:\$sr t:\$aldff t:\$mem* t:ackgen_*

    # The macros are cut out: their outputs become shared inputs and their inputs compared outputs.
    yosys expose -evert t:fakeram7_*
    yosys select -assert-none t:fakeram7_*
    set names [register_names $work/$side.registers]
    yosys rename ackgen $side
    yosys design -stash $side
    return $names
}

set gold [prepare gold $::env(POWER_PROOF_GOLD) $macros $work]
set gate [prepare gate $::env(POWER_PROOF_GATE) $macros $work]

# every register matched by name
set only_gold {}
set only_gate {}
foreach name $gold {
    if {[lsearch -exact -sorted $gate $name] < 0} { lappend only_gold $name }
}
foreach name $gate {
    if {[lsearch -exact -sorted $gold $name] < 0} { lappend only_gate $name }
}
if {[llength $only_gold] || [llength $only_gate]} {
    foreach name $only_gold { puts "  register only in gold: $name" }
    foreach name $only_gate { puts "  register only in gate: $name" }
    fail "[expr {[llength $only_gold] + [llength $only_gate]}] register(s) unmatched"
}

yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv

# Identical logic is merged first, so that the solver sees only what the gates changed.
yosys equiv_struct
yosys equiv_simple
yosys equiv_induct
yosys tee -o $work/status.txt equiv_status

set total -1
set unproven -1
set signals {}
foreach line [read_list $work/status.txt] {
    regexp {Found (\d+) \$equiv cells} $line -> total
    regexp {Of those cells (\d+) are proven and (\d+) are unproven} $line -> proven unproven
    if {[regexp {Equivalence successfully proven} $line]} { set unproven 0 }
    if {[regexp {Unproven \$equiv \S+: \\?(\S+)_gold } $line -> signal]} { dict incr signals $signal }
}
if {$total <= 0 || $unproven < 0} {
    fail "equivalence status not found in $work/status.txt"
}
if {$unproven > 0} {
    puts "check power-equivalence: FAIL $unproven of $total equivalences unproven, [llength $gold] registers matched"
    foreach signal [lsort [dict keys $signals]] {
        puts "  unproven: $signal ([dict get $signals $signal] bits)"
    }
    exit 1
}
puts "check power-equivalence: PASS [llength $gold] registers matched, $total equivalences proven"
