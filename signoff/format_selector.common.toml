# SETTINGS OF THE 1500 MHZ RELEASES
# Included by the configurations of releases 1.0 and 1.1: their modes' constraints, the macros' power views at
# the 1500 MHz period, and the scan ports' share of that period. The rest is shared with the 1650 MHz grade.
include = ["signoff/format_selector.shared.toml"]

[vars]
power_run = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
lib = { typical = "build/flow/lib/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
lib = { typical = "build/flow/lib/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib = { typical = "build/flow/lib/fakeram_256x64.lib" }

# SCAN PORTS OUTSIDE SHIFT
# Scan ports take 2 of 5 ns in shift, so 0.266 of 0.666 ns in func and bist.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.266]
output_ns = [0.0, 0.266]
