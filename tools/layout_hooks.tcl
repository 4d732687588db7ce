# Options and checks of laypnr's own, which the layout scripts add to OpenROAD's commands. Another
# OpenROAD-compatible tool leaves this file out: the scripts then run the commands without them.

# repair_design buffers nets of ports under case analysis (scan_en) only when asked.
dict set tool_options repair_design {-case_ports}

# The tree builder's skew limit, which also keeps the port registers near the mean arrival.
dict set tool_options clock_tree_synthesis {-max_skew 20}

# Opens, dead ends and loops in the routed wires, by metal alone.
proc tool_wiring_faults {} {
    return [check_wiring]
}
