# DESIGN
DESIGN_JSON ?= design.json
LANES ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# SYNTHESIS
# The synthesis constraints are those of the functional mode.
SYNTH_SDC ?= constraints/func.sdc

# FLOORPLAN
# Growth of the cell area from the synthesized netlist with scan to the placed design. The outline is fixed
# at RTL freeze by FLOW_CORE_SIZE (width and height of the core in um).
FLOW_CELL_GROWTH ?= 1.05
FLOW_CORE_SIZE ?=

# PLACEMENT
FLOW_SDC ?= constraints/func.sdc

# ECO
# Register pins that the ECO stage pads for hold, one a line; empty when there is nothing to mend.
FLOW_ECO_HOLD_PINS ?= flow/eco_hold_pins.txt
