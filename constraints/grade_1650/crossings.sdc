# CROSSINGS OF THE 1650 MHZ GRADE
# Every bound here is one core clock period, $core_period, in every mode: shift mode's 5 ns clock does not
# set it. The released constraints keep their own file with the 1500 MHz period written in.

# RESET INPUTS
# Both resets are asynchronous and land on synchronizers, so each gets an input delay of 0 and a bound in place of the cycle check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]
# rst_n enters the two-stage core reset synchronizer, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# trst_n clears the TAP reset synchronizer asynchronously, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports trst_n]
# trst_n has no hold relation to tck.
set_false_path -hold -from [get_ports trst_n]

# TCK AND CLK
# The BIST start leaves a TAP register for the core's two-stage synchronizer, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# The BIST start is synchronized, so it has no hold relation to clk.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The BIST status is held data read by the TAP after a synchronized done, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# The BIST status is stable while the TAP samples it, so it has no hold relation to tck.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
