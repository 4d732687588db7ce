# SETTINGS SHARED BY EVERY RELEASE
# Supply, power window, crossings, unread inputs, inserted scan ports and the port budgets of the modes that
# the specification leaves open, where they do not follow the core clock. Included by the 1500 MHz releases'
# settings (format_selector.common.toml) and by the 1650 MHz grade's configuration.

# SUPPLY
# The bumps stand on a 50 um grid, VDD and VSS alternating, the first VDD bump at (25, 25) um. Each bump feeds
# only the M9 strap of its net in the pair centred on it (VDD west, VSS east), at nine points 2 um apart along
# the strap and 1.3 um from the bump's centre, which stand for the spread of the bump's pad.
# POWER
# Full load by default: the workload run from its fifth descriptor to its last
# beat. The idle and quarter-load runs set these with -D. The bench run itself,
# power_run, is named by each configuration, since the grade's runs carry its
# period.
[vars]
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [
    ["M9", 23.7, 17.0], ["M9", 23.7, 19.0], ["M9", 23.7, 21.0], ["M9", 23.7, 23.0], ["M9", 23.7, 25.0],
    ["M9", 23.7, 27.0], ["M9", 23.7, 29.0], ["M9", 23.7, 31.0], ["M9", 23.7, 33.0], ["M9", 123.7, 17.0],
    ["M9", 123.7, 19.0], ["M9", 123.7, 21.0], ["M9", 123.7, 23.0], ["M9", 123.7, 25.0], ["M9", 123.7, 27.0],
    ["M9", 123.7, 29.0], ["M9", 123.7, 31.0], ["M9", 123.7, 33.0], ["M9", 223.7, 17.0], ["M9", 223.7, 19.0],
    ["M9", 223.7, 21.0], ["M9", 223.7, 23.0], ["M9", 223.7, 25.0], ["M9", 223.7, 27.0], ["M9", 223.7, 29.0],
    ["M9", 223.7, 31.0], ["M9", 223.7, 33.0], ["M9", 73.7, 67.0], ["M9", 73.7, 69.0], ["M9", 73.7, 71.0],
    ["M9", 73.7, 73.0], ["M9", 73.7, 75.0], ["M9", 73.7, 77.0], ["M9", 73.7, 79.0], ["M9", 73.7, 81.0],
    ["M9", 73.7, 83.0], ["M9", 173.7, 67.0], ["M9", 173.7, 69.0], ["M9", 173.7, 71.0], ["M9", 173.7, 73.0],
    ["M9", 173.7, 75.0], ["M9", 173.7, 77.0], ["M9", 173.7, 79.0], ["M9", 173.7, 81.0], ["M9", 173.7, 83.0],
]
sources.VSS = [
    ["M9", 76.3, 17.0], ["M9", 76.3, 19.0], ["M9", 76.3, 21.0], ["M9", 76.3, 23.0], ["M9", 76.3, 25.0],
    ["M9", 76.3, 27.0], ["M9", 76.3, 29.0], ["M9", 76.3, 31.0], ["M9", 76.3, 33.0], ["M9", 176.3, 17.0],
    ["M9", 176.3, 19.0], ["M9", 176.3, 21.0], ["M9", 176.3, 23.0], ["M9", 176.3, 25.0], ["M9", 176.3, 27.0],
    ["M9", 176.3, 29.0], ["M9", 176.3, 31.0], ["M9", 176.3, 33.0], ["M9", 26.3, 67.0], ["M9", 26.3, 69.0],
    ["M9", 26.3, 71.0], ["M9", 26.3, 73.0], ["M9", 26.3, 75.0], ["M9", 26.3, 77.0], ["M9", 26.3, 79.0],
    ["M9", 26.3, 81.0], ["M9", 26.3, 83.0], ["M9", 126.3, 67.0], ["M9", 126.3, 69.0], ["M9", 126.3, 71.0],
    ["M9", 126.3, 73.0], ["M9", 126.3, 75.0], ["M9", 126.3, 77.0], ["M9", 126.3, 79.0], ["M9", 126.3, 81.0],
    ["M9", 126.3, 83.0], ["M9", 226.3, 67.0], ["M9", 226.3, 69.0], ["M9", 226.3, 71.0], ["M9", 226.3, 73.0],
    ["M9", 226.3, 75.0], ["M9", 226.3, 77.0], ["M9", 226.3, 79.0], ["M9", 226.3, 81.0], ["M9", 226.3, 83.0],
]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "BIST request, a level from the TAP clock into the core's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.status_done"]
reason = "BIST done, a level from the core into the TAP's two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist_control.status_fail"]
reason = "BIST fail bits, held by the core from before done is set and read by the TAP only while its synchronized done is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "core reset, an asynchronous input through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the synchronizer's flip-flops are scan cells and take the chain's data, so the reset is not synchronized there"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "TAP reset, asserted asynchronously and released through the TAP's reset synchronizer"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["free_data[15]", "free_data[32]", "free_data[33]", "free_data[34]", "free_data[35]",
    "free_data[36]", "free_data[37]", "free_data[38]", "free_data[39]", "free_data[40]", "free_data[41]",
    "free_data[42]", "free_data[43]", "free_data[44]", "free_data[45]", "free_data[46]", "free_data[47]",
    "free_data[48]", "free_data[49]", "free_data[50]", "free_data[51]", "free_data[52]", "free_data[53]",
    "free_data[54]", "free_data[55]", "free_data[56]", "free_data[57]", "free_data[58]", "free_data[59]",
    "free_data[60]", "free_data[61]", "free_data[62]", "free_data[63]"]
reason = "bits of a free request outside the slot, class and region fields, which the interface specification ignores"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added in the layout; functional mode holds scan_en and test_mode low"

# PORTS IN THE MODES THAT THE SPECIFICATION LEAVES OPEN
# The specification budgets the scan ports in shift mode and the functional
# ports in func and bist. In the other modes we hold each port to the budget of
# its own interface: functional ports keep their func budgets in shift. The scan
# ports' share of the core period in func and bist follows the core clock, so it
# stands in each configuration that includes this file.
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
