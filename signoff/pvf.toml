include = ["signoff/pvf.limits.toml", "signoff/power_sources.toml", "signoff/pvf_common.toml",
           "signoff/pvf_stores.toml", "signoff/pvf_modes.toml"]
name = "pvf-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/pvf_top.v"
def = "build/$variant/final/pvf_top.def"
gds = "build/$variant/final/pvf_top.gds"
