# rdp_lane: byte-lane partition, sign-off settings that follow the implementation
include = "signoff/rdp_lane.limits.toml"
design  = "designs/rdp_lane.json"

[files]
synth = "build/rdp_lane/synth.v"
def   = "build/rdp_lane/final.def"
gds   = "build/rdp_lane/final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]
