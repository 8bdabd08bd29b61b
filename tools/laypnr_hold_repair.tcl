# Hold repair of failing ends only

# Hold repair pads every end that meets the margin narrowly as well: about
# 1,400 buffers on shift paths that already met at the top, and about 170 at
# the partition's clock tree stage. Each hold repair therefore mends only the
# ends that miss the margin.
rename repair_timing laypnr_repair_timing
proc repair_timing {args} {
    if {"-hold" in $args} {
        lappend args -hold_missed_only
    }
    laypnr_repair_timing {*}$args
}
