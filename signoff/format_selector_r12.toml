include = ["signoff/format_selector.limits.toml", "signoff/format_selector.common.toml"]
name = "format_selector_r12"
design = "build/r12/design.json"
patience = 3

# RELEASE 1.2: THE CORE RESET MEND OF RELEASE 1.1
# Release 1.1's RTL with the mend of eco/reset/, laid out anew by the 1500 MHz flow. The description is
# design.json with the RTL files moved to release 1.2's patched copy.
[files]
synth = "build/r12/synth/format_selector.v"
def = "build/r12/flow/final/format_selector.def"
gds = "build/r12/flow/final/format_selector.gds"

# FROZEN
# Release 1.2 drops into release 1.1's place in the chip: its ports, pin shapes, pin order and outline are
# release 1.1's. Release 1.1 kept those of release 1.0's final layout, under its own frozen table, so the
# check starts from that layout and release 1.1's functional ECO is not rebuilt for it. Everything inside is
# laid out anew.
[frozen]
start = "build/flow/final/format_selector.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the core reset mend of release 1.1, which takes the same slot in the chip"
