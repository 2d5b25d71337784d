# ----------------------------------------------------------------------------
# repair_aim.tcl : what the top's placement and repair spend cells on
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

# Timed placement and setup repair spent 8,900 buffers before the clock
# tree on release 1.2's first compact layouts, which then met setup by 50
# to 100 ps at SS. With -spend_slack 1 slack past the target goes back to
# area. The setting is kept in the database from the first stage on.
set_opt_config -spend_slack 1
