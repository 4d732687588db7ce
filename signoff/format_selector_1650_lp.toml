include = ["signoff/format_selector_1650.limits.toml", "signoff/format_selector.shared.toml"]
name = "format_selector_1650_lp"
design = "build/lp/design.json"
patience = 3

# RELEASE 2.1: POWER RECOVERY OF THE 1650 MHZ GRADE
# Release 2.0's function, clock, outline, pins and pin order, laid out again for less standard-cell power.
# The description is design.json with the RTL files moved to release 2.1's patched copy, the core clock at
# the grade's period and every bench run at that period. The constraints are the grade's, byte for byte.
[vars]
lp_build = "build/lp"
power_run = "test=workload,period_ns=0.606"

[files]
synth = "$lp_build/synth/format_selector.v"
def = "$lp_build/flow/final/format_selector.def"
gds = "$lp_build/flow/final/format_selector.gds"

# FROZEN
# Release 2.1 drops into release 2.0's place in the chip: its ports, pin shapes, pin order and outline are
# release 2.0's. Everything inside is laid out anew.
[frozen]
start = "build/grade/flow/final/format_selector.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a power recovery of release 2.0 that takes the same slot in the chip"

# POWER
# Full-load power (standard cells and the macros' estimates) at most 37.45 mW, 2.26 mW under release 2.0's
# 39.71. The power reports of make signoff hold the three standard-cell figures and their ratios.
[[goal]]
figure = "power_mw"
max = 37.45

[[mode]]
name = "func"
sdc = ["constraints/grade_1650/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade_1650/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1650/shift.sdc"]

# Power views with each access's energy as specified and the grade's clock, as in release 2.0.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
lib = { typical = "build/lp/flow/lib/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
lib = { typical = "build/lp/flow/lib/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib = { typical = "build/lp/flow/lib/fakeram_256x64.lib" }

# SCAN PORTS OUTSIDE SHIFT
# Scan ports take 2 of 5 ns in shift, the same share of the core period in func and bist: 0.242 of 0.606 ns.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.242]
output_ns = [0.0, 0.242]
