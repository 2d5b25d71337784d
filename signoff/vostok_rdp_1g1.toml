# vostok_rdp_1g1: top level at the 1.1 GHz grade, settings of the implementation
include = ["signoff/vostok_rdp_1g1.limits.toml", "signoff/vostok_rdp.common.toml", "signoff/vostok_rdp.bumps.toml"]
design  = "designs/vostok_rdp.json"

[files]
synth = "build/flow/vostok_rdp/results/asap7/vostok_rdp/base/1_2_yosys.v"
def   = "build/flow/vostok_rdp/results/asap7/vostok_rdp/base/6_final.def"
gds   = "build/flow/vostok_rdp/results/asap7/vostok_rdp/base/6_final.gds"

# The hardened partition, with its views and its own sign-off run at this grade.
# One view a corner serves both modes, so each holds the functional and the
# shift-mode arcs, each under test_mode at its mode's value
# (make views-rdp_lane-func-shift).
[[macro]]
name   = "rdp_lane"
lef    = "build/flow/rdp_lane/views/rdp_lane.lef"
gds    = "build/flow/rdp_lane/results/asap7/rdp_lane/base/6_final.gds"
lib    = { slow = "build/flow/rdp_lane/views/rdp_lane_func_shift_slow.lib", typical = "build/flow/rdp_lane/views/rdp_lane_func_shift_typical.lib", fast = "build/flow/rdp_lane/views/rdp_lane_func_shift_fast.lib" }
report = "build/signoff_lane_1g1/report.json"

# ============================================================================
# Modes
# ============================================================================

# The constraints take the grade's period; the layout is the same at both

[[mode]]
name = "func"
sdc  = ["constraints/vostok_rdp.func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/vostok_rdp.shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# ============================================================================
# Power
# ============================================================================

# The workload runs its clocks at the grade's period
[power]
workload = "test=workload +period_ns=0.909"
