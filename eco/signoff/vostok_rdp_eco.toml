# vostok_rdp_eco: top level after the configuration reset hold ECO
include = ["signoff/vostok_rdp.limits.toml", "signoff/vostok_rdp.common.toml"]
design  = "designs/vostok_rdp_eco.json"

# The netlist synthesized from the patched RTL, and the ECO's layout
[files]
synth = "build/eco/synth/vostok_rdp.v"
def   = "build/eco/vostok_rdp/vostok_rdp.def"
gds   = "build/eco/vostok_rdp/vostok_rdp.gds"

# ============================================================================
# ECO
# ============================================================================

# The frozen routed top. The hold counter and its gates are new, and the
# partitions' cfg_rst_n registers take their data from them. Filler cells
# gave way where the new cells were legalized.
[frozen]
start  = "build/flow/vostok_rdp/results/asap7/vostok_rdp/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["u_cmd.cfg_hold_count*", "eco_*", "g_byte*.u_ctrl.cfg_rst_n"]
reason = "the configuration reset hold adds a three-bit counter in u_cmd with its gates and two repair buffers, and the partitions' cfg_rst_n registers take their data from it"

# Bounds of the ECO's own size: twelve cells of the cones and two repair
# buffers, no cell of the frozen layout moved, resized or removed, and the
# touched nets with the neighbours the router moved aside
[[goal]]
figure = "cells_added"
max    = 16

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 64
