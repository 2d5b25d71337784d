# ----------------------------------------------------------------------------
# repair_place.tcl : setup repair on the legal placement
# ----------------------------------------------------------------------------
# The stock flow repairs setup only behind the clock tree. Long wires across
# the strip are sized and buffered here already, on ideal clocks, so the
# placed timing reads what the tree will start from.

# The stock detailed placement step reads the platform's barred cells
# nowhere, unlike the steps before and after it. Without the bar, this
# repair gave slack back to area by sizing 3,960 port buffers and 111 setup
# buffers of release 1.2's top down to HB1xp67 at every threshold.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement
