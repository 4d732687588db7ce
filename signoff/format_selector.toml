include = ["signoff/format_selector.limits.toml", "signoff/format_selector.common.toml"]
design = "design.json"
patience = 3

# RELEASE 1.0
[files]
synth = "build/synth/format_selector.v"
def = "build/flow/final/format_selector.def"
gds = "build/flow/final/format_selector.gds"
