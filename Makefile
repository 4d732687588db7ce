include flow/config.mk
include tools/tools.mk

THREADS ?= 8
PYTHON ?= python3
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
LOG_DIR := $(FLOW_DIR)/logs
FINAL_DIR := $(FLOW_DIR)/final
VIEWS_DIR := $(BUILD)/views

TOP := $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) top)
RTL_FILES := $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) files)
NETLIST := $(SYNTH_DIR)/$(TOP).v
CONSTRAINTS ?= $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/setup.tcl flow/config.mk tools/layout_hooks.tcl $(CONSTRAINTS)
TIMED = /usr/bin/time -f "$(1): %e s wall, %M kB peak" -o $(LOG_DIR)/$(1).time
# A layout stage: run its script, keep its log, show its run time and slack.
# A second argument names a script other than flow/STAGE.tcl.
RUN_STAGE = @mkdir -p $(LOG_DIR); $(call TIMED,$(1)) $(PNR_CMD) $(or $(2),flow/$(1).tcl) > $(LOG_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }; cat $(LOG_DIR)/$(1).time

export PLATFORM_DIR
export FLOW_BUILD := $(abspath $(FLOW_DIR))
export FLOW_NETLIST := $(abspath $(NETLIST))
export FLOW_TOP := $(TOP)
export FLOW_SDC := $(abspath $(FLOW_SDC))
export FLOW_CELL_GROWTH
export FLOW_CORE_SIZE
export FLOW_VIEWS := $(abspath $(VIEWS_DIR))
export FLOW_ECO_HOLD_PINS := $(abspath $(FLOW_ECO_HOLD_PINS))
# Clock gates split into clones of at most FLOW_GATE_CLONE_SINKS registers each before the tree is built, by
# instance name pattern; none in the released flows.
FLOW_GATE_CLONES ?=
FLOW_GATE_CLONE_SINKS ?= 32
FLOW_GATE_CLONE_CELL ?=
export FLOW_GATE_CLONES
export FLOW_GATE_CLONE_SINKS
export FLOW_GATE_CLONE_CELL
# Setup slack that the ECO stage aims for on the routed wires; empty, no setup repair there, in releases 1.0
# to 2.0.
FLOW_ECO_SETUP_MARGIN ?=
export FLOW_ECO_SETUP_MARGIN
# The scripts of the tree and ECO stages, and the further files and settings that they read; release 2.1 has
# its own.
FLOW_CTS_SCRIPT ?= flow/cts.tcl
FLOW_ECO_SCRIPT ?= flow/eco.tcl
FLOW_STAGE_INPUTS ?=
FLOW_CTS_SETTINGS ?=
FLOW_ECO_SETTINGS ?=

.PHONY: all synth floorplan place cts route gds gds-selftest eco views ci-flow check check-flow check-flow-selftest check-selftest check-released macro-libs \
    signoff-early image clean FORCE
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
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/place.odb FORCE
	@$(PYTHON) scripts/content_stamp.py $@ $(if $(FLOW_GATE_CLONES),clones="$(FLOW_GATE_CLONES)" sinks=$(FLOW_GATE_CLONE_SINKS) cell=$(FLOW_GATE_CLONE_CELL)) \
	    $(FLOW_CTS_SETTINGS) -- $(FLOW_DIR)/place.odb $(FLOW_COMMON) $(FLOW_CTS_SCRIPT) $(if $(FLOW_GATE_CLONES),flow/clone_gates.tcl) \
	    $(FLOW_STAGE_INPUTS)
$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/cts.odb FORCE
	@$(PYTHON) scripts/content_stamp.py $@ -- $(FLOW_DIR)/cts.odb $(FLOW_COMMON) flow/route.tcl
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/route.odb FORCE
	@$(PYTHON) scripts/content_stamp.py $@ $(if $(FLOW_ECO_SETUP_MARGIN),setup_margin=$(FLOW_ECO_SETUP_MARGIN)) \
	    $(FLOW_ECO_SETTINGS) -- $(FLOW_DIR)/route.odb $(FLOW_COMMON) $(FLOW_ECO_SCRIPT) \
	    $(FLOW_ECO_HOLD_PINS) $(FLOW_STAGE_INPUTS)
$(VIEWS_DIR)/views.stamp: $(FLOW_DIR)/eco.odb FORCE
	@$(PYTHON) scripts/content_stamp.py $@ -- $(FLOW_DIR)/eco.odb $(FLOW_COMMON) flow/views.tcl \
	    constraints/bist.sdc constraints/shift.sdc scripts/abstract_lef.py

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
	$(call RUN_STAGE,place)
	@cat $(FLOW_DIR)/reports/place_slack.rpt $(FLOW_DIR)/reports/place_vt.rpt

cts: $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp
	$(call RUN_STAGE,cts,$(FLOW_CTS_SCRIPT))
	@cat $(FLOW_DIR)/reports/cts_slack.rpt $(FLOW_DIR)/reports/cts_clock.rpt $(FLOW_DIR)/reports/cts_vt.rpt

route: $(FLOW_DIR)/route.odb
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp
	$(call RUN_STAGE,route)
	@cat $(FLOW_DIR)/reports/route_slack.rpt $(FLOW_DIR)/reports/route_checks.rpt

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cells' layouts. The SRAM views have no
# layout of their own and stay empty cells.
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
PLATFORM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM = $(PYTHON) scripts/stream_gds.py $(1) $(2) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
    $(addprefix --lef ,$(PLATFORM_LEFS)) $(addprefix --cells ,$(PLATFORM_GDS)) --allow-empty 'fakeram.*|fakeregfile.*'

gds: $(FLOW_DIR)/route.gds
$(FLOW_DIR)/route.gds: $(FLOW_DIR)/route.odb scripts/stream_gds.py
	$(call TIMED,gds) $(call STREAM,$(FLOW_DIR)/route.def,$@) > $(LOG_DIR)/gds.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@cat $(LOG_DIR)/gds.time

# ECO
# The ECO stage works on the routed database and leaves the final layout. It repairs hold again on the
# extracted wires, pads the pins listed in FLOW_ECO_HOLD_PINS, and routes again what changed.
eco: $(FINAL_DIR)/$(TOP).gds
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp
	$(call RUN_STAGE,eco,$(FLOW_ECO_SCRIPT))
	@cat $(FLOW_DIR)/reports/eco_slack.rpt
$(FINAL_DIR)/$(TOP).gds: $(FLOW_DIR)/eco.odb scripts/stream_gds.py
	@mkdir -p $(FINAL_DIR)
	$(call STREAM,$(FLOW_DIR)/eco.def,$(FLOW_DIR)/eco.gds) > $(LOG_DIR)/eco_gds.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/eco_gds.log; exit 1; }
	cp $(FLOW_DIR)/eco.def $(FINAL_DIR)/$(TOP).def
	cp $(FLOW_DIR)/eco.odb $(FINAL_DIR)/$(TOP).odb
	cp $(FLOW_DIR)/eco.gds $@

# The stream must refuse a die area that leaves a cell outside it.
gds-selftest:
	@mkdir -p $(LOG_DIR)
	! $(call STREAM,tests/cases/stream_gds/die_short.def,$(FLOW_DIR)/die_short.gds) > $(LOG_DIR)/gds_selftest.log 2>&1
	grep 'differ from the die area' $(LOG_DIR)/gds_selftest.log

# HAND-OFF VIEWS
# One session a corner for the timing views and parasitics, so no view takes another corner's delays.
views: $(VIEWS_DIR)/views.done
# Arguments: the environment of the layout tool, the views' folder, the final layout's folder, the logs.
define VIEWS_RECIPE
	@mkdir -p $(2) $(4)
	for corner in slow typical fast; do \
	    $(1) FLOW_VIEW_CORNER=$$corner /usr/bin/time -f "views_$$corner: %e s wall, %M kB peak" \
	        -o $(4)/views_$$corner.time $(PNR_CMD) flow/views.tcl \
	        > $(4)/views_$$corner.log 2>&1 || { tail -20 $(4)/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/abstract_lef.py $(2)/$(TOP).raw.lef $(2)/$(TOP).lef
	cp $(3)/$(TOP).gds $(2)/$(TOP).gds
	@ls $(2) > $(2)/views.done; cat $(2)/views.done
endef

$(VIEWS_DIR)/views.done: $(VIEWS_DIR)/views.stamp $(FINAL_DIR)/$(TOP).gds
	$(call VIEWS_RECIPE,,$(VIEWS_DIR),$(FINAL_DIR),$(LOG_DIR))

# CONTINUOUS INTEGRATION
# The flow at full size through detailed routing, then the checks of its own reports.
ci-flow: route check-flow
# The configuration names the unread inputs, and its name keys the pending rows.
FLOW_CONFIG ?= signoff/$(TOP).toml
FLOW_CONFIG_NAME ?= $(TOP)
check-flow: $(FLOW_DIR)/route.odb
	$(PYTHON) scripts/check_flow.py $(FLOW_DIR) --pending signoff/pending --top $(FLOW_CONFIG_NAME) --config $(FLOW_CONFIG)

check-flow-selftest: $(FLOW_DIR)/route.odb
	$(PYTHON) scripts/check_flow.py $(FLOW_DIR) --pending signoff/pending --top $(FLOW_CONFIG_NAME) --config $(FLOW_CONFIG) \
	    --self-test

# CHECKS
check: $(FLOW_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/place.def --platform $(PLATFORM_DIR)

# The inputs of releases 1.0 to 2.2 (RTL, patches, constraints, layout scripts, settings and
# configurations) against the committed manifest; the self-test changes one input of each release in turn.
check-released:
	$(PYTHON) scripts/check_released.py
	$(PYTHON) scripts/check_released.py --self-test

check-selftest: $(FLOW_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/place.def --platform $(PLATFORM_DIR) --self-test

# Power and IR views of the macros, with the specified power estimates.
MACRO_LIB_FLAGS ?=
macro-libs:
	$(PYTHON) scripts/macro_power_lib.py $(PLATFORM_DIR)/lib/NLDM $(FLOW_DIR)/lib $(MACRO_LIB_FLAGS)

# SIGN-OFF
signoff-early: $(FLOW_DIR)/place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/place.def

clean:
	rm -rf $(SYNTH_DIR)/* $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.gds $(FLOW_DIR)/*.spef $(FLOW_DIR)/*.stamp $(SYNTH_DIR)/*.stamp \
	    $(LOG_DIR) $(FLOW_DIR)/reports $(FINAL_DIR) $(VIEWS_DIR)

# Picture of the placed block.
image: $(FLOW_DIR)/place.odb
	$(PYTHON) scripts/layout_image.py $(FLOW_DIR)/place.def $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    --picture $(FLOW_DIR)/place.png --m7 $(FLOW_DIR)/place_m7.png > $(LOG_DIR)/image.log 2>&1

include eco.mk
include grade.mk
include lp.mk
include mend.mk
include verify.mk
