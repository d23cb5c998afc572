include = ["signoff/pvf32.limits.toml", "signoff/power_sources.toml", "signoff/pvf_common.toml",
           "signoff/pvf_modes.toml"]
name = "pvf32"
design = "build/pvf32/design.json"
patience = 3

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[files]
synth = "build/pvf32/synth/pvf_top.v"
def = "build/pvf32/final/pvf_top.def"
gds = "build/pvf32/final/pvf_top.gds"
