# vostok_rdp: top level, sign-off settings that follow the implementation
include = ["signoff/vostok_rdp.limits.toml", "signoff/vostok_rdp.common.toml", "signoff/vostok_rdp.bumps.toml"]
design  = "designs/vostok_rdp.json"

[files]
synth = "build/flow/vostok_rdp/results/asap7/vostok_rdp/base/1_2_yosys.v"
def   = "build/flow/vostok_rdp/results/asap7/vostok_rdp/base/6_final.def"
gds   = "build/flow/vostok_rdp/results/asap7/vostok_rdp/base/6_final.gds"
