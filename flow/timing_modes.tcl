# ----------------------------------------------------------------------------
# timing_modes.tcl : functional and shift constraints behind the clock tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which
# exists only once the tree is built. The flow has dropped SDC_FILE by then.
set ::clock_tree_built 1

# The first mode takes the place of the flow's own, with its corners. Each
# further mode gets a scene per corner, so that repairs see its holds too,
# and the scenes exist before its constraints are read, so that they count
# from that mode's mean arrival.
set main_mode ""
foreach entry $::env(MODE_SDC_FILES) {
    lassign [split $entry =] mode sdc
    if {$main_mode eq ""} {
        read_sdc -mode $mode $sdc
        set main_mode $mode
        continue
    }
    set_mode $mode
    foreach corner $::env(CORNERS) {
        define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
}

# Later commands and the stage's saved constraints belong to the main mode
set_mode $main_mode
set_propagated_clock [all_clocks]
