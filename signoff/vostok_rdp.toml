# vostok_rdp: top level, sign-off settings that follow the implementation
include = "signoff/vostok_rdp.limits.toml"
design  = "designs/vostok_rdp.json"

[files]
synth = "build/vostok_rdp/synth.v"
def   = "build/vostok_rdp/final.def"
gds   = "build/vostok_rdp/final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]
