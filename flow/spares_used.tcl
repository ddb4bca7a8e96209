# Spare cells that a metal-only change puts to use, read from its list

# Function of each listed spare cell by name. SPARES_USED names the list; unset or empty, no spare is used.
proc read_spares_used {} {
    set used [dict create]
    if {![info exists ::env(SPARES_USED)] || $::env(SPARES_USED) eq ""} {
        return $used
    }
    set path $::env(SPARES_USED)
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    if {[lindex $lines 0] ne "name\tfunction"} {
        error "$path does not begin with the header 'name<TAB>function'"
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {[string trim $line] eq ""} {
            continue
        }
        set fields [split $line \t]
        lassign $fields name function
        if {[llength $fields] != 2 || $name eq "" || [string trim $function] eq ""} {
            error "$path:$number: expected a name and a function, tab-separated"
        }
        if {![regexp {^spare_\d+_\d+_\w+$} $name]} {
            error "$path:$number: $name is not a spare cell name"
        }
        if {[dict exists $used $name]} {
            error "$path:$number: $name is listed twice"
        }
        dict set used $name $function
    }
    return $used
}
