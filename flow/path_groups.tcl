# Closure groups of a timing path, by its endpoint and startpoint

proc group_of {endpoint startpoint} {
    set ports [lmap name [list $endpoint $startpoint] {expr {[string first . $name] < 0 && [string first / $name] < 0}}]
    if {1 in $ports} {
        return ports
    }
    if {[string match u_ring.u_node.request* $startpoint] || [string match u_ring.u_regs.answer* $startpoint]} {
        return crossings
    }
    if {[string match *u_macro $startpoint]} {
        return sram_read
    }
    if {[string match *u_macro/* $endpoint]} {
        return a_stage
    }
    if {[string match u_header.* $endpoint]} {
        return h3_and_crc
    }
    if {[regexp {^u_(merge|update|intake)\.} $startpoint] || [regexp {^u_(merge|update|intake)\.} $endpoint]} {
        return merge_loop
    }
    if {[string match u_sched.* $endpoint]} {
        return scheduler
    }
    return other
}

# The same with the port paths split by interface
proc interface_group_of {endpoint startpoint} {
    set group [group_of $endpoint $startpoint]
    if {$group ne "ports"} {
        return $group
    }
    foreach {pattern name} {dec_* decision_inputs hdr_* header_outputs ring_* ring_ports} {
        if {[string match $pattern $startpoint] || [string match $pattern $endpoint]} {
            return $name
        }
    }
    return other_ports
}
