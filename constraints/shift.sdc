set sdc_dir [file dirname [info script]]
set clk_period 5000
source $sdc_dir/clocks.sdc

# MODE
# Scan mode: RAM wrappers bypass their macros and scan_en is left free, so both shift and capture are timed.
set_case_analysis 1 [get_ports test_mode]

# PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
source $sdc_dir/ports_ingress.sdc
source $sdc_dir/ports_descriptor.sdc
source $sdc_dir/ports_free.sdc
source $sdc_dir/ports_tap.sdc
source $sdc_dir/ports_scan.sdc

source $sdc_dir/crossings.sdc
source $sdc_dir/derates.sdc
