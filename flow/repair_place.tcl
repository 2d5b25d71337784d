# ----------------------------------------------------------------------------
# repair_place.tcl : setup repair on the legal placement
# ----------------------------------------------------------------------------
# The stock flow repairs setup only behind the clock tree. Long wires across
# the strip are sized and buffered here already, on ideal clocks, so the
# placed timing reads what the tree will start from.

estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement
