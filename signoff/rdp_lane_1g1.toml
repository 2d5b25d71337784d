# rdp_lane_1g1: byte-lane partition at the 1.1 GHz grade, settings of the implementation
include = ["signoff/rdp_lane_1g1.limits.toml", "signoff/rdp_lane.common.toml"]
design  = "designs/rdp_lane.json"

[files]
synth = "build/flow/rdp_lane/results/asap7/rdp_lane/base/1_2_yosys.v"
def   = "build/flow/rdp_lane/results/asap7/rdp_lane/base/6_final.def"
gds   = "build/flow/rdp_lane/results/asap7/rdp_lane/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

# The constraints take the grade's period; the layout is the same at both

[[mode]]
name = "func"
sdc  = ["constraints/rdp_lane.func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/rdp_lane.shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# ============================================================================
# Power
# ============================================================================

# The workload runs its clocks at the grade's period
[power]
workload = "test=workload +period_ns=0.909"
