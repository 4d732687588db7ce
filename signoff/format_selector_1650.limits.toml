kind = "block"
kit = "asap7"

# 1650 MHz GRADE
# The same block, function, outline and supply as the 1500 MHz part, with the
# core clock at 1.65 GHz in func and bist. Port budgets stay in picoseconds,
# as the specification gives them.

# Ceiling: twice the planned 76,000 cells.
cells = 152000

[limits]
# 3% per rail at 1.25 times full-load power, judged at full-load power.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Longest bound on a crossing or an asynchronous input: one core clock period.
max_delay_ns = 0.606

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.606
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.020]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ingress_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]

[[timing.port]]
name = "free_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "desc_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "tms"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdi"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo"
modes = ["func", "bist", "shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# THROUGHPUT AND LATENCY
# Counted in core clock cycles, as in the 1500 MHz part: one page every 4096/L
# cycles (FIGURE lanes, FIGURE page_interval_cycles).
[[goal]]
figure = "page_interval_times_lanes"
value = "bench_page_interval_cycles * bench_lanes"
max = 4096

# Descriptor at most 88 cycles after the page period that follows the last beat
# (FIGURE descriptor_latency_cycles, counted from the last beat's handshake).
[[goal]]
figure = "latency_excess_times_lanes"
value = "bench_descriptor_latency_cycles * bench_lanes - 88 * bench_lanes"
max = 4096

# OUTLINE
# The 1500 MHz part's outline, so that the grade drops into the same place in
# the chip: a core of 236.736 x 118.800 um inside a die of 240.192 x 123.120 um.
[[goal]]
figure = "die_area_um2"
min = 29570
max = 29575

[[goal]]
figure = "die_width_um"
min = 240.190
max = 240.194

[[goal]]
figure = "die_height_um"
min = 123.118
max = 123.122
