include = ["signoff/format_selector_1650.limits.toml", "signoff/format_selector.shared.toml"]
name = "format_selector_1650"
design = "build/grade/design.json"
patience = 3

# RELEASE 2.0: THE 1650 MHZ GRADE
# Release 1.1's function, synthesized, placed and routed again with the core clock at 606 ps in func and bist.
# The description is design.json with the RTL files moved to the grade's patched copy, the core clock at the
# grade's period and every bench run at that period.
# The grade's own build by default; -D grade_build=build/eco times release 1.1's layout against the grade's
# limits, which measured the gap that the grade had to close.
[vars]
grade_build = "build/grade"
power_run = "test=workload,period_ns=0.606"

[files]
synth = "$grade_build/synth/format_selector.v"
def = "$grade_build/flow/final/format_selector.def"
gds = "$grade_build/flow/final/format_selector.gds"

# FROZEN
# The grade drops into release 1.1's place in the chip: its ports, pin shapes, pin order and outline are
# release 1.1's. Everything inside is laid out anew.
[frozen]
start = "build/eco/flow/final/format_selector.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a speed grade of release 1.1 that takes the same slot in the chip"

[[mode]]
name = "func"
sdc = ["constraints/grade_1650/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade_1650/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1650/shift.sdc"]

# Power views with each access's energy as specified and the grade's clock, so a macro accessed in every
# cycle draws 10% more than at 1500 MHz.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
lib = { typical = "build/grade/flow/lib/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
lib = { typical = "build/grade/flow/lib/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib = { typical = "build/grade/flow/lib/fakeram_256x64.lib" }

# SCAN PORTS OUTSIDE SHIFT
# Scan ports take 2 of 5 ns in shift, the same share of the core period in func and bist: 0.242 of 0.606 ns.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.242]
output_ns = [0.0, 0.242]
