include = "signoff/format_selector.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/format_selector.v"
def = "build/flow/final/format_selector.def"
gds = "build/flow/final/format_selector.gds"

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

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added in the layout; functional mode holds scan_en and test_mode low"

# PORTS IN THE MODES THAT THE SPECIFICATION LEAVES OPEN
# The specification budgets the scan ports in shift mode and the functional
# ports in func and bist. In the other modes we hold each port to the budget of
# its own interface, scaled to the mode's period where the specification gives
# a share: scan ports take 2 of 5 ns in shift, so 0.266 of 0.666 ns in func and
# bist; functional ports keep their func budgets in shift.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.266]
output_ns = [0.0, 0.266]

[[timing.port]]
name = "ingress_*"
modes = ["shift"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]

[[timing.port]]
name = "free_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
