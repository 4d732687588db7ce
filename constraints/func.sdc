set sdc_dir [file dirname [info script]]
set clk_period 666
source $sdc_dir/clocks.sdc

# MODE
# The BIST select register is not held by case analysis: functional and BIST paths are both timed at the
# core period in this mode, which is at least as strict, and no leaf pin of the netlist needs naming.
# Functional mode: scan and test mode off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift off.
set_case_analysis 0 [get_ports scan_en]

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
