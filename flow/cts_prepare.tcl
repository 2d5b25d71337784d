# ----------------------------------------------------------------------------
# cts_prepare.tcl : clock wire values before the tree
# ----------------------------------------------------------------------------

# The platform's estimate takes an average layer, far more resistive than
# the M5 and M6 wires that the tree is routed on
set_wire_rc -clock -layer M5
