# ----------------------------------------------------------------------------
# global_route.tcl : both modes and the trunk's layers before global routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. grt_prepare.tcl]

# The core, CSR and scan trunks run on M6 with their drops on M7
source $::env(CLOCK_TRUNK_LAYERS_TCL)

# Repair behind global routing takes LVT and RVT buffers, and mends hold
# with delay cells sized to the delay needed rather than chains of buffers
source [file join [file dirname [info script]] repair_cells.tcl]
unset_dont_use $::env(HOLD_DELAY_CELLS)

# Nets into and over the partitions get no buffers for sharper edges
source $::env(REPAIR_AIM_TCL)
