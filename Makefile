include flow/config.mk
include tools/tools.mk

THREADS ?= 8
PYTHON ?= python3
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
LOG_DIR := $(FLOW_DIR)/logs

TOP := $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) top)
RTL_FILES := $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) files)
NETLIST := $(SYNTH_DIR)/$(TOP).v
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/setup.tcl flow/config.mk $(CONSTRAINTS)
TIMED = /usr/bin/time -f "$(1): %e s wall, %M kB peak" -o $(LOG_DIR)/$(1).time

export PLATFORM_DIR
export FLOW_BUILD := $(abspath $(FLOW_DIR))
export FLOW_NETLIST := $(abspath $(NETLIST))
export FLOW_TOP := $(TOP)
export FLOW_SDC := $(abspath $(FLOW_SDC))
export FLOW_CELL_GROWTH
export FLOW_CORE_SIZE

.PHONY: all synth floorplan place cts route check check-selftest macro-libs signoff-early image clean FORCE
all: place check

# Each stage reruns when the content of its inputs changes: its stamp file is rewritten only then.
$(SYNTH_DIR)/synth.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ top=$(TOP) lanes=$(LANES) sdc=$(SYNTH_SDC) -- \
	    $(DESIGN_JSON) $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk
$(FLOW_DIR)/floorplan.stamp: $(NETLIST) FORCE
	@$(PYTHON) scripts/content_stamp.py $@ growth=$(FLOW_CELL_GROWTH) core="$(FLOW_CORE_SIZE)" -- \
	    $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl
$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/floorplan.odb FORCE
	@$(PYTHON) scripts/content_stamp.py $@ -- \
	    $(FLOW_DIR)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST): $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(call TIMED,synth) $(SYNTH_CMD) $(TOP) $(SYNTH_DIR)/files.f $(SYNTH_SDC) $(SYNTH_DIR) LANES=$(LANES) \
	    > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	@cat $(LOG_DIR)/synth.time $(SYNTH_DIR)/units.rpt

# LAYOUT
floorplan: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call TIMED,floorplan) $(PNR_CMD) flow/floorplan.tcl > $(LOG_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/floorplan.log; exit 1; }
	@cat $(LOG_DIR)/floorplan.time; grep '^floorplan:' $(LOG_DIR)/floorplan.log

place: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp
	$(call TIMED,place) $(PNR_CMD) flow/place.tcl > $(LOG_DIR)/place.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/place.log; exit 1; }
	@cat $(LOG_DIR)/place.time $(FLOW_DIR)/reports/place_slack.rpt $(FLOW_DIR)/reports/place_vt.rpt

# The clock tree and routing stages are not written yet; they fail rather than pass empty.
cts route:
	@echo "$@: stage not written yet" >&2; exit 1

# CHECKS
check: $(FLOW_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/place.def --platform $(PLATFORM_DIR)

check-selftest: $(FLOW_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/place.def --platform $(PLATFORM_DIR) --self-test

# Power and IR views of the macros, with the specified power estimates.
macro-libs:
	$(PYTHON) scripts/macro_power_lib.py $(PLATFORM_DIR)/lib/NLDM $(FLOW_DIR)/lib

# SIGN-OFF
signoff-early: $(FLOW_DIR)/place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/place.def

clean:
	rm -rf $(SYNTH_DIR)/* $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.stamp $(SYNTH_DIR)/*.stamp $(LOG_DIR) $(FLOW_DIR)/reports

# Picture of the placed block.
image: $(FLOW_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/place.def LAYOUT_IMAGE=$(FLOW_DIR)/place.png \
	    openroad -no_splash -gui -exit scripts/layout_image.tcl > $(LOG_DIR)/image.log 2>&1
