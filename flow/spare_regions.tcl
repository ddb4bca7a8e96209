# Regions of logic that spare cells are placed by (SPARE_CELLS region)
# Each region is a list of instance name patterns; an instance belongs to the first region that one of its
# patterns matches. A spare group placed for a region is named spare_<region index>_<group index>_<kind>, so the
# first number names the region in this list.
set spare_regions {
    output    {u_header.queue* u_header.out_*}
    header    {u_header.*}
    intake    {u_intake.*}
    scheduler {u_sched.*}
    spine     {u_merge.* u_update.* g_state_bank*}
    ring      {u_ring.*}
}

# Index of the region that an instance name belongs to, or -1
proc spare_region_of {name} {
    set index 0
    foreach {region patterns} $::spare_regions {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $index
            }
        }
        incr index
    }
    return -1
}

proc spare_region_name {index} {
    lindex $::spare_regions [expr {2 * $index}]
}
