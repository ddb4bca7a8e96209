# Spare cell list of the hand-off read back against the final layout
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set def_orient {R0 N R90 W R180 S R270 E MY FN MX FS MYR90 FE MXR90 FW}
set problems {}

# Listed cells against the layout
set channel [open $::env(HANDOFF_SPARES)]
set header [gets $channel]
if {$header ne "name\tcell\tx_um\ty_um\torientation"} {
    error "$::env(HANDOFF_SPARES) does not begin with the header 'name cell x_um y_um orientation'"
}
set listed [dict create]
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5} {
        lappend problems "unreadable line '$line'"
        continue
    }
    lassign $fields name cell x y orient
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend problems "$name is listed but is not in the layout"
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
        lappend problems "$name is listed as $cell, the layout has $master"
    }
    lassign [$inst getLocation] placed_x placed_y
    set placed [format "%.3f %.3f %s" [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] \
        [dict get $def_orient [$inst getOrient]]]
    if {![string is double -strict $x] || ![string is double -strict $y] ||
        [format "%.3f %.3f %s" $x $y $orient] ne $placed} {
        lappend problems "$name is listed at $x $y $orient, placed at $placed"
    }
}
close $channel

# Spares of the layout
set spares {}
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+_\d+)_\w+$} [$inst getName] -> group]} {
        lappend spares $inst
        dict set groups $group 1
        if {![dict exists $listed [$inst getName]]} {
            lappend problems "[$inst getName] is in the layout but not listed"
        }
    }
}

# Port that a clock pin reaches through buffers, with the number of buffers on the way
proc clock_source {iterm} {
    set depth 0
    while {$depth < 64} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $depth]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
            return {}
        }
        set iterm [$driver findITerm A]
        incr depth
    }
    return {}
}

# Connections
# Inputs on a tie-low cell, outputs open but for the tie cell's own, and each flop's clock on a net of the
# clk tree below its root.
set flops 0
foreach inst $spares {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin $name/[$mterm getName]
        set net [$iterm getNet]
        if {[$mterm getSigType] eq "CLOCK"} {
            incr flops
            lassign [clock_source $iterm] port depth
            if {$port ne "clk" || $depth == 0} {
                lappend problems "$pin is not on a net of the clk tree"
            }
        } elseif {[$mterm getIoType] eq "INPUT"} {
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] eq "CORE_TIELOW"} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                lappend problems "$pin is not tied low"
            }
        } elseif {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
            if {$net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {$other ne $iterm && ![regexp {^spare_\d+_\d+_\w+$} [[$other getInst] getName]]} {
                    lappend problems "$pin ties [[$other getInst] getName], which is not a spare cell"
                }
            }
            if {[llength [$net getBTerms]]} {
                lappend problems "$pin ties a port"
            }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend problems "$pin is not open, it drives [$net getName]"
        }
    }
}

foreach problem [lrange $problems 0 19] {
    puts "  $problem"
}
if {[llength $problems] > 20} {
    puts "  [expr {[llength $problems] - 20}] more"
}
if {[llength $problems]} {
    puts "check handoff-spares: FAIL [llength $problems] [expr {[llength $problems] == 1 ? "difference" : "differences"}],\
        [dict size $listed] spare cells listed, [llength $spares] in the layout"
    exit 1
}
if {![llength $spares]} {
    puts "check handoff-spares: PASS no spare cells, in the list or in the layout"
} else {
    puts "check handoff-spares: PASS [llength $spares] spare cells in [dict size $groups] groups placed as listed,\
        inputs tied low, outputs open, $flops flops clocked from the clk tree"
}
