# ----------------------------------------------------------------------------
# grt_prepare.tcl : both timing modes before global routing
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read. Sign-off chooses it on
# extracted wires, so the wires are estimated here first, from the
# extraction rules that the stage started with, rather than left out.
estimate_parasitics -placement

set mode_parasitics {estimate_parasitics -placement}
source [file join [file dirname [info script]] timing_modes.tcl]
