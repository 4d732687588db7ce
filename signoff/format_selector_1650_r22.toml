include = ["signoff/format_selector_1650.limits.toml", "signoff/format_selector.shared.toml"]
name = "format_selector_1650_r22"
design = "build/r22/design.json"
patience = 3

# RELEASE 2.2: THE CORE RESET MEND OF RELEASE 2.1
# Release 2.1's RTL with the mend of eco/reset/, laid out anew by release 2.1's flow and settings. The
# description is design.json with the RTL files moved to release 2.2's patched copy, the core clock at the
# grade's period and every bench run at that period. The constraints are the grade's, byte for byte.
[vars]
r22_build = "build/r22"
power_run = "test=workload,period_ns=0.606"

[files]
synth = "$r22_build/synth/format_selector.v"
def = "$r22_build/flow/final/format_selector.def"
gds = "$r22_build/flow/final/format_selector.gds"

# FROZEN
# Release 2.2 drops into release 2.1's place in the chip: its ports, pin shapes, pin order and outline are
# release 2.1's. Everything inside is laid out anew.
[frozen]
start = "build/lp/flow/final/format_selector.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the core reset mend of release 2.1, which takes the same slot in the chip"

# POWER
# Release 2.1's targets: full-load power (standard cells and the macros' estimates) at most 37.45 mW. The
# power reports of make signoff hold the three standard-cell figures and their ratios.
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

# Power views with each access's energy as specified and the grade's clock, as in releases 2.0 and 2.1.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
lib = { typical = "build/r22/flow/lib/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
lib = { typical = "build/r22/flow/lib/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib = { typical = "build/r22/flow/lib/fakeram_256x64.lib" }

# SCAN PORTS OUTSIDE SHIFT
# Scan ports take 2 of 5 ns in shift, the same share of the core period in func and bist: 0.242 of 0.606 ns.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.242]
output_ns = [0.0, 0.242]
