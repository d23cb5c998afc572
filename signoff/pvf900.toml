include = ["signoff/pvf900.limits.toml", "signoff/power_sources.toml", "signoff/pvf_common.toml",
           "signoff/pvf_stores.toml", "signoff/pvf900_modes.toml"]
name = "pvf900"
design = "build/pvf900/design.json"
patience = 3

[files]
synth = "build/pvf900/synth/pvf_top.v"
def = "build/pvf900/final/pvf_top.def"
gds = "build/pvf900/final/pvf_top.gds"
