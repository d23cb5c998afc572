include = ["signoff/pvf2lane.limits.toml", "signoff/pvf2lane_power_sources.toml", "signoff/pvf_common.toml",
           "signoff/pvf_stores.toml", "signoff/pvf_modes.toml"]
name = "pvf2lane"
design = "build/pvf2lane/design.json"
patience = 3

[files]
synth = "build/pvf2lane/synth/pvf_top.v"
def = "build/pvf2lane/final/pvf_top.def"
gds = "build/pvf2lane/final/pvf_top.gds"
