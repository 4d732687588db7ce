# FUNC MODE OF THE 1650 MHZ GRADE
# The released files one folder up give the clocks, port budgets and derates; only the periods differ. The
# core period bounds the crossings in every mode, and the scan ports' share outside shift follows the mode's
# clock, so in func and bist it is 40% of the core period.
set sdc_dir [file dirname [info script]]
set released_dir [file dirname $sdc_dir]
set core_period 606
set clk_period 606
source $released_dir/clocks.sdc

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
source $released_dir/ports_ingress.sdc
source $released_dir/ports_descriptor.sdc
source $released_dir/ports_free.sdc
source $released_dir/ports_tap.sdc
source $released_dir/ports_scan.sdc

source $sdc_dir/crossings.sdc
source $released_dir/derates.sdc
