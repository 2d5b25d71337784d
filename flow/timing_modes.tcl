# ----------------------------------------------------------------------------
# timing_modes.tcl : functional and shift constraints behind the clock tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which
# exists only once the tree is built. The flow has dropped SDC_FILE by then.
set ::clock_tree_built 1

# A mode's port budgets count from one register for all its scenes, chosen
# among the scenes that exist when its constraints are read, and a scene
# defined after the parasitics were loaded has no wires. Sign-off chooses
# the register on wires at each corner alone. With MODE_REFERENCE_CORNER
# set, each further mode gets that corner's scene first, wired by the
# caller's mode_parasitics, so that the register is the one sign-off takes
# there, and its other corners follow.
set reference_corner ""
if {[info exists ::env(MODE_REFERENCE_CORNER)]} {
    set reference_corner $::env(MODE_REFERENCE_CORNER)
    if {$reference_corner ni $::env(CORNERS)} {
        error "MODE_REFERENCE_CORNER $reference_corner is none of the corners $::env(CORNERS)"
    }
}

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
    if {$reference_corner eq ""} {
        foreach corner $::env(CORNERS) {
            define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
        }
        read_sdc -mode $mode $sdc
        set_propagated_clock [all_clocks]
        continue
    }

    define_scene ${mode}_$reference_corner -mode $mode \
        -liberty $::env([string toupper $reference_corner]_LIB_FILES)
    eval $mode_parasitics
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
        if {$corner ne $reference_corner} {
            define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
        }
    }
    set_propagated_clock [all_clocks]
}

# Later commands and the stage's saved constraints belong to the main mode
set_mode $main_mode
set_propagated_clock [all_clocks]
