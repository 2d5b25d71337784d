# ----------------------------------------------------------------------------
# global_route.tcl : both modes and the trunk's layers before global routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. grt_prepare.tcl]

# The core, CSR and scan trunks run on M6 with their drops on M7
source $::env(CLOCK_TRUNK_LAYERS_TCL)

# Repair behind global routing takes LVT and RVT buffers. The stock step
# sets the platform's bar again behind this hook, so its hold repair takes
# buffers too, and delay cells serve the repair behind the clock tree only.
source [file join [file dirname [info script]] repair_cells.tcl]

# Nets into and over the partitions get no buffers for sharper edges
source $::env(REPAIR_AIM_TCL)
