# Metal-only ECO of the 1 GHz grade: netlist edit on the routed database, spare cells only
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spares_used.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set changed [dict create]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc find_term {instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        error "no instance $instance"
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "$instance has no pin $pin"
    }
    $inst setDoNotTouch 0
    return $term
}

# A pin leaves its net, the tie net of a spare included, and both nets count as changed
proc release {term} {
    set old [$term getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set ::changed [$old getName] $old
        $term disconnect
    }
}

proc eco_pin {instance pin name} {
    set term [find_term $instance $pin]
    release $term
    set net [find_net $name]
    $term connect $net
    dict set ::changed $name $net
}

proc eco_drive {instance pin name} {
    eco_pin $instance $pin $name
}

proc eco_open {instance pin} {
    release [find_term $instance $pin]
}

proc eco_move_loads {from to} {
    set source [find_net $from]
    set target [find_net $to]
    foreach term [$source getITerms] {
        if {[$term isInputSignal]} {
            [$term getInst] setDoNotTouch 0
            $term disconnect
            $term connect $target
        }
    }
    dict set ::changed $from $source
    dict set ::changed $to $target
}

source $::env(ECO_EDITS)
global_connect

# Spares left unused keep their protection
set used [dict keys [read_spares_used]]
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+_\w+$} [$inst getName]] && [lsearch -exact $used [$inst getName]] < 0} {
        $inst setDoNotTouch 1
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
                [$term getNet] setDoNotTouch 1
            }
        }
    }
}

# Nets whose pins changed lose their wires; the scratch routing session routes them again
set names {}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend names $name
}
set channel [open $build/changed_nets.txt w]
puts $channel [join [lsort $names] \n]
close $channel
puts "eco: [llength $used] spare cells used, [dict size $changed] nets changed their pins"

write_db $build/edited.odb
write_def $build/edited.def
