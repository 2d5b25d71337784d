# ----------------------------------------------------------------------------
# global_route.tcl : both modes and the trunk's layers before global routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. timing_modes.tcl]

# The core trunk runs on M6 with its drops on M7
source $::env(CLOCK_TRUNK_LAYERS_TCL)
