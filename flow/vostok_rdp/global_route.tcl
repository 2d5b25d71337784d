# ----------------------------------------------------------------------------
# global_route.tcl : both modes and the trunk's layers before global routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. grt_prepare.tcl]

# The core, CSR and scan trunks run on M6 with their drops on M7
source $::env(CLOCK_TRUNK_LAYERS_TCL)
