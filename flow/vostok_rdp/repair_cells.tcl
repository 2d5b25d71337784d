# ----------------------------------------------------------------------------
# repair_cells.tcl : threshold of the top's repair buffers
# ----------------------------------------------------------------------------

# Repair buffers come from LVT and RVT. SLVT buffers stay for the clock
# trees, which are built before this is sourced behind the tree.
set_dont_use [get_lib_cells {BUFx*_ASAP7_75t_SL}]

# The layout tool's settings of what repair spends cells on
source $::env(REPAIR_AIM_TCL)
