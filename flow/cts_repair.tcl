# ----------------------------------------------------------------------------
# cts_repair.tcl : modes and repair behind the clock tree
# ----------------------------------------------------------------------------

# ============================================================================
# Constraints behind the tree
# ============================================================================

set mode_parasitics {estimate_parasitics -placement}
source [file join [file dirname [info script]] timing_modes.tcl]

# ============================================================================
# Setup and hold repair
# ============================================================================

estimate_parasitics -placement

# Delay cells are free for this repair alone, so that later steps keep to
# the platform's cells
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper
set_dont_use $::env(HOLD_DELAY_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
