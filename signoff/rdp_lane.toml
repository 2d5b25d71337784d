# rdp_lane: byte-lane partition at the 1.0 GHz grade, settings of the implementation
include = ["signoff/rdp_lane.limits.toml", "signoff/rdp_lane.common.toml"]
design  = "designs/rdp_lane.json"

# The constraints take the grade's period; the layout is the same at both
vars = { CORE_PERIOD_PS = "1000" }

[files]
synth = "build/flow/rdp_lane/results/asap7/rdp_lane/base/1_2_yosys.v"
def   = "build/flow/rdp_lane/results/asap7/rdp_lane/base/6_final.def"
gds   = "build/flow/rdp_lane/results/asap7/rdp_lane/base/6_final.gds"
