# Power of a layout on one bench test, from the test's SAIF and the typical corner

if {![llength $::env(POWER_LIBRARIES)]} {
    error "power-test: no Liberty files"
}
foreach library $::env(POWER_LIBRARIES) {
    read_liberty $library
}
# The layout's database is the router's own format, so the layout is read as DEF
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# Activity of the window
# Verilator names the replay's top TOP, so the layout sits at TOP/ackgen_layout in the file.
set saif [open $::env(POWER_SAIF)]
set header [read $saif 4000]
close $saif
if {![regexp {\(DURATION\s+([0-9.eE+-]+)\)} $header -> duration] ||
    ![regexp {\(TIMESCALE\s+([0-9.]+)\s*(\w+)\)} $header -> scale unit]} {
    error "power-test: $::env(POWER_SAIF) has no DURATION or TIMESCALE"
}
read_saif -scope TOP/ackgen_layout $::env(POWER_SAIF)

# Share of the window with a decision offered and a header offered, as a check that the window holds traffic
set saif [open $::env(POWER_SAIF)]
set text [read $saif]
close $saif
foreach port {dec_valid hdr_valid} {
    if {![regexp "\\($port \\(T0 \\d+\\) \\(T1 (\\d+)\\)" $text -> high]} {
        error "power-test: no $port in $::env(POWER_SAIF)"
    }
    set valid($port) [expr {double($high) / $duration}]
}
unset text
if {$valid(dec_valid) < $::env(POWER_MIN_VALID)} {
    error [format "power-test: dec_valid high %.1f%% of the window, below %.1f%%" \
        [expr {100 * $valid(dec_valid)}] [expr {100 * $::env(POWER_MIN_VALID)}]]
}

# Annotation
# A pin whose net the SAIF misses gets its activity propagated from the inputs of its cell, and a pin of the
# clock network one clock edge each way per period. Where most of the cell outputs are missing, the names did
# not match and the figure would be a guess.
set outputs 0
set origins [dict create]
set clocked {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} {
        continue
    }
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ne "saif" && [llength $clocked] < 10} {
        lappend clocked "[get_full_name $pin] $origin"
    }
    incr outputs
}
set annotated [expr {[dict exists $origins saif] ? [dict get $origins saif] : 0}]
puts "annotation of cell outputs: $origins"
puts "outputs not from the SAIF, such as: [join $clocked {, }]"
if {$outputs == 0 || $annotated < 0.95 * $outputs} {
    error "power-test: $annotated of $outputs cell outputs annotated from $::env(POWER_SAIF)"
}

report_power > $::env(POWER_REPORT)

# Figures
# Each group holds internal, switching, leakage and total power in W.
set groups [sta::design_power [sta::cmd_scene]]
lassign [lrange $groups 0 3] internal switching leakage total
lassign [lrange $groups 4 7] - - - sequential
lassign [lrange $groups 8 11] - - - combinational
lassign [lrange $groups 12 15] - - - clock
lassign [lrange $groups 16 19] macro_internal macro_switching macro_leakage macro
if {!($total > 0.0) || !($macro > 0.0)} {
    error "power-test: no power computed (total $total W, macros $macro W)"
}
set macros [llength [get_cells -filter "ref_name =~ fakeram*" *]]
set mw 1e3
puts [format "power-test: %s, %.3f us of activity" $::env(POWER_LABEL) \
    [expr {$duration * $scale * ($unit eq "ps" ? 1e-6 : $unit eq "ns" ? 1e-3 : $unit eq "fs" ? 1e-9 : 1.0)}]]
puts [format "  total %.3f mW: internal %.3f, switching %.3f, leakage %.3f" \
    [expr {$total * $mw}] [expr {$internal * $mw}] [expr {$switching * $mw}] [expr {$leakage * $mw}]]
puts [format "  SRAM macros %.3f mW (%d, internal %.3f, switching %.3f, leakage %.3f), the Liberty's figure alone" \
    [expr {$macro * $mw}] $macros [expr {$macro_internal * $mw}] [expr {$macro_switching * $mw}] \
    [expr {$macro_leakage * $mw}]]
puts [format "  standard cells %.3f mW: sequential %.3f, combinational %.3f, clock %.3f" \
    [expr {($total - $macro) * $mw}] [expr {$sequential * $mw}] [expr {$combinational * $mw}] [expr {$clock * $mw}]]
puts [format "  dec_valid high %.1f%%, hdr_valid high %.1f%% of the window" \
    [expr {100 * $valid(dec_valid)}] [expr {100 * $valid(hdr_valid)}]]
puts [format "  cell outputs annotated from the SAIF %d of %d" $annotated $outputs]
