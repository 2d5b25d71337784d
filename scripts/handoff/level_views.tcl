# ----------------------------------------------------------------------------
# level_views.tcl : timing view and parasitics of a level at one corner
# ----------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
set mode   [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set name   [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]

# One corner a session: with several loaded, every view would take the slow
# clock-to-output and hide hold at the next level up
foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty $lib
}
# HANDOFF_DB can name another database of the level
if {[info exists ::env(HANDOFF_DB)]} {
    read_db $::env(HANDOFF_DB)
} else {
    read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
}

# The port budgets follow the built tree. The constraints come without
# set_driving_cell, whose delay on the clock ports the model would count into
# every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics of sign-off's extractor
read_spef $::env(HANDOFF_SPEF)

# Timing model
write_timing_model -library_name $name $::env(HANDOFF_DIR)/$name.lib

puts "level_views: done"
