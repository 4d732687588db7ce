# THE 1650 MHZ GRADE
# Release 2.0 is release 1.1's function laid out anew with the core clock at 606 ps. Its RTL is a copy of the
# frozen RTL with release 1.1's patch and then the grade's own patches, if any, applied in name order. The
# grade runs the released flow's own rules in a make of its own, with the grade's build folder, description
# and constraints, so the released flows and their folders are untouched.
GRADE_DIR := $(BUILD)/grade
GRADE_PERIOD_NS := 0.606
GRADE_SDC := constraints/grade_1650/func.sdc
GRADE_CONFIG := signoff/format_selector_1650.toml
GRADE_CONFIG_NAME := format_selector_1650
GRADE_PATCHES := $(sort $(wildcard eco/grade_1650/*.patch))
GRADE_RTL_DIR := $(GRADE_DIR)/rtl
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_FINAL_DIR := $(GRADE_FLOW_DIR)/final
GRADE_VIEWS_DIR := $(GRADE_DIR)/views
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_SETTINGS ?=
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) DESIGN_JSON=$(GRADE_DESIGN) \
    SYNTH_SDC=$(GRADE_SDC) FLOW_SDC=$(GRADE_SDC) SYNTH_SDC_DIRS=$(abspath constraints) \
    CONSTRAINTS="$(wildcard constraints/*.sdc) $(wildcard constraints/grade_1650/*.sdc)" \
    FLOW_ECO_HOLD_PINS=flow/grade_1650/eco_hold_pins.txt \
    FLOW_CONFIG=$(GRADE_CONFIG) FLOW_CONFIG_NAME=$(GRADE_CONFIG_NAME) \
    MACRO_LIB_FLAGS="--period-ns $(GRADE_PERIOD_NS)" \
    FLOW_GATE_CLONES="$(GRADE_GATE_CLONES)" FLOW_GATE_CLONE_SINKS=$(GRADE_GATE_CLONE_SINKS) \
    FLOW_GATE_CLONE_CELL=$(GRADE_GATE_CLONE_CELL) $(GRADE_SETTINGS)

# CLOCK GATE CLONES
# The egress gates' and the ingress order entries' enables come from desc_ready and the ingress handshake
# late in the cycle, and each gate clocks 90 to 128 registers, so its own clock pin sat some 180 ps ahead of
# the registers' mean (trial G01). Split, in SLVT, they sit lower in the tree. Gates of up to 32 registers
# (W05) made the tree builder pad the always-running tree with 140 buffers, and idle power missed its limit;
# gates of up to 64 registers keep the tree at release 1.1's size (trial G05).
GRADE_GATE_CLONES := u_egress.*u_icg u_ingress.gen_order_entry*u_icg
GRADE_GATE_CLONE_SINKS := 64
GRADE_GATE_CLONE_CELL := ICGx4_ASAP7_75t_SL

.PHONY: grade-gap grade-rtl grade-synth grade-place grade-cts grade-route grade-layout grade-views grade-check-flow \
    grade-check grade-macro-libs grade-early grade-picture grade-compare-lef grade-compare-lef-selftest

# PATCHED RTL
grade-rtl: $(GRADE_DESIGN)
$(GRADE_DIR)/rtl.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ period=$(GRADE_PERIOD_NS) sdc=$(GRADE_SDC) -- \
	    $(DESIGN_JSON) $(RTL_FILES) $(ECO_PATCH) $(GRADE_PATCHES) scripts/design_files.py
$(GRADE_DESIGN): $(GRADE_DIR)/rtl.stamp
	rm -rf $(GRADE_RTL_DIR)
	cp -r rtl $(GRADE_RTL_DIR)
	for patch in $(ECO_PATCH) $(GRADE_PATCHES); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(GRADE_DIR) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/design_files.py $(DESIGN_JSON) grade $(GRADE_DIR) $(GRADE_PERIOD_NS) $(GRADE_SDC) > $@

# FLOW
# Synthesis at the grade's period, the released floorplan script (same outline, pins and macro plan),
# placement, clock tree, routing and the ECO stage.
grade-synth: $(GRADE_DESIGN)
	$(GRADE_MAKE) synth
grade-place: $(GRADE_DESIGN)
	$(GRADE_MAKE) place
grade-cts: $(GRADE_DESIGN)
	$(GRADE_MAKE) cts
grade-route: $(GRADE_DESIGN)
	$(GRADE_MAKE) route
grade-layout: $(GRADE_DESIGN)
	$(GRADE_MAKE) eco
grade-views: $(GRADE_DESIGN)
	$(GRADE_MAKE) views
grade-check-flow: $(GRADE_DESIGN)
	$(GRADE_MAKE) check-flow
grade-check: $(GRADE_DESIGN)
	$(GRADE_MAKE) check
grade-macro-libs: $(GRADE_DESIGN)
	$(GRADE_MAKE) macro-libs
grade-picture: $(GRADE_DESIGN)
	$(GRADE_MAKE) image

# ABSTRACT PINS
# The grade's abstract against release 1.1's: pin names, order, directions, use, layers and every shape. The
# self-test shows that a moved rectangle, two swapped pins, a changed layer, an unparsed line and a missing
# MACRO each fail; it needs one view only, so CI runs it on the grade's abstract, and the comparison runs
# after it.
grade-compare-lef: grade-compare-lef-selftest eco-views
	$(PYTHON) scripts/compare_lef_pins.py $(ECO_VIEWS_DIR)/$(TOP).lef $(GRADE_VIEWS_DIR)/$(TOP).lef
grade-compare-lef-selftest: grade-views
	$(PYTHON) scripts/compare_lef_pins.py $(GRADE_VIEWS_DIR)/$(TOP).lef $(GRADE_VIEWS_DIR)/$(TOP).lef --self-test

# The grade's constraints and taps on its placement.
grade-early: grade-place grade-macro-libs
	signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW_DIR)/place.def --out $(BUILD)/signoff-early-grade

# TIMING GAP
# Failing endpoints at the slow corner in func and bist, by unit and by path class, with the worst paths and
# the hash-table read paths. GAP_LAYOUT names the routed database and its parasitics without their extension:
# release 1.1's final layout by default, the baseline that decided how the grade is closed.
GAP_LAYOUT ?= $(ECO_FLOW_DIR)/eco
GAP_DIR ?= $(GRADE_DIR)/gap/baseline
grade-gap:
	@mkdir -p $(GAP_DIR)
	for mode in func bist; do \
	    FLOW_BUILD=$(abspath $(GAP_DIR)) FLOW_GAP_ODB=$(abspath $(GAP_LAYOUT)).odb FLOW_GAP_SPEF=$(abspath $(GAP_LAYOUT)).spef \
	    FLOW_GAP_SDC=$(abspath constraints/grade_1650)/$$mode.sdc FLOW_GAP_MODE=$$mode \
	    FLOW_GAP_REPORT=$(abspath $(GAP_DIR))/$$mode.rpt $(PNR_CMD) flow/timing_gap.tcl > $(GAP_DIR)/$$mode.log 2>&1 \
	        || { tail -20 $(GAP_DIR)/$$mode.log; exit 1; }; \
	    cat $(GAP_DIR)/$$mode.rpt; \
	done
