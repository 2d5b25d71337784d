# ----------------------------------------------------------------------------
# repair_aim.tcl : no crosstalk cures and no hold padding in top repair
# ----------------------------------------------------------------------------

# laypnr's repair behind global routing buffers nets into the partitions and
# over them for sharper edges against crosstalk, which no limit asks for.
# The flow's PNR_AIM_PARTS did not reach that repair, so the part is set
# here, before it.
set_signoff_parts -noise_cures 0

# Hold repair also pads ends that meet the hold margin narrowly: on the
# compact top's first global route its last pass added 1,215 buffers with
# every end already 5.6 ps past the margin. The flow's repair calls take
# -hold_missed_only from here on.
if {[info procs ::repair_timing_helper_stock] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_stock
    proc ::repair_timing_helper {args} {
        ::repair_timing_helper_stock {*}$args -hold_missed_only
    }
}
