include = ["signoff/format_selector.limits.toml", "signoff/format_selector.common.toml", "eco/removed_cells.toml"]
name = "format_selector-eco"
design = "build/eco/design.json"
patience = 3

# RELEASE 1.1
# The functional ECO on release 1.0's routed layout. The description is design.json with the RTL files
# moved to the patched copy.
[files]
synth = "build/eco/synth/format_selector.v"
def = "build/eco/flow/final/format_selector.def"
gds = "build/eco/flow/final/format_selector.gds"

# FROZEN
# Everything but the changed registers' fan-in cones stays as release 1.0 placed it. The cells that the
# patch removes are listed, with the generator's name, in the included list.
[frozen]
start = "build/flow/final/format_selector.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the cells of the old fan-in cones of u_egress.head_data, which the patch replaces and leaves driving nothing"

[[rebuilt]]
committed = "eco/removed_cells.toml"
built = "build/eco/patch/removed_cells.toml"

# ECO SIZE
# Set from the patch before its layout, by scripts/eco_patch.py's report: 507 new cells (398 of the new cones
# and 109 taps) and 411 removed ones, and 1,077 nets rewired. Repair may add a quarter again for the select
# nets that synthesis leaves unbuffered (128 loads each), for the released paths that the new loads slow,
# and for hold. No released cell may move or change size. The router may take up to three times as many
# neighbours again as the nets that the patch rewires.
[[goal]]
figure = "cells_added"
max = 634

[[goal]]
figure = "cells_removed"
max = 411

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4308
