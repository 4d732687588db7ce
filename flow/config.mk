# DESIGN
DESIGN_JSON ?= design.json
LANES ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# SYNTHESIS
# The synthesis constraints are those of the functional mode.
SYNTH_SDC ?= constraints/func.sdc

# FLOORPLAN
# Growth of the cell area from the synthesized netlist with scan to the placed design. The outline was fixed
# at RTL freeze (commit 9b717bf) by FLOW_CORE_SIZE, the width and height of the core in um that 64% and 2:1
# gave at that RTL; the die adds 1.728 um each side and 2.16 um top and bottom.
FLOW_CELL_GROWTH ?= 1.05
FLOW_CORE_SIZE ?= 236.736 118.800

# PLACEMENT
FLOW_SDC ?= constraints/func.sdc

# ECO
# Register pins that the ECO stage pads for hold, one a line; empty when there is nothing to mend.
FLOW_ECO_HOLD_PINS ?= flow/eco_hold_pins.txt
