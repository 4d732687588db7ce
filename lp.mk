# RELEASE 2.1: POWER RECOVERY OF THE 1650 MHZ GRADE
# Release 2.0's function, clock, outline, pins and pin order, with less standard-cell power. Its RTL is the
# grade's (the frozen RTL with release 1.1's patch, then the grade's patches and release 2.1's own, if any, in
# name order), synthesized and placed as the grade is, in a build folder of its own. The tree and ECO stages
# are release 2.1's own scripts (flow/lp), steered by the variables below; the released flows and their
# folders are untouched.
LP_DIR := $(BUILD)/lp
LP_CONFIG := signoff/format_selector_1650_lp.toml
LP_CONFIG_NAME := format_selector_1650_lp
LP_PATCHES := $(sort $(wildcard eco/lp/*.patch))
LP_RTL_DIR := $(LP_DIR)/rtl
LP_DESIGN := $(LP_DIR)/design.json
LP_FLOW_DIR := $(LP_DIR)/flow
LP_FINAL_DIR := $(LP_FLOW_DIR)/final
LP_VIEWS_DIR := $(LP_DIR)/views
LP_SYNTH_DIR := $(LP_DIR)/synth

# THE CLOCK TREE
# Release 2.0's tree aimed at a 37.5 ps slew at the registers, so its leaves drove nine registers each on
# average, and 2,013 buffers behind the gates drew 6.6 mW of the 22.6 mW at full load (record PB01). Leaves
# of at most 20 registers took 0.8 mW off release 2.0's netlist, but with release 2.1's gates only 0.13 mW,
# and left the egress entry gates' enables 8 ps further behind (record TR01), so the tree keeps release
# 2.0's settings; these stay empty.
LP_CTS_SINKS :=
LP_CTS_DIAMETER :=
LP_CTS_BUFFERS :=
LP_CTS_ARGS :=

# THE ECO STAGE
# Power is recovered on the routed wires from the paths with slack (the share of those paths, in percent),
# setup is repaired with FLOW_ECO_SETUP_MARGIN (ps) in hand, then hold.
LP_RECOVER_POWER := 100
LP_ECO_SETUP_MARGIN := 3

# Release 2.1's ceilings of standard-cell power at full, quarter and idle load (mW), which its power report
# step holds beside the two ratios.
LP_POWER_TARGETS := full=20.30,quarter=7.29,idle=2.84

LP_SETTINGS ?=
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_DIR) DESIGN_JSON=$(LP_DESIGN) \
    SYNTH_SDC=$(GRADE_SDC) FLOW_SDC=$(GRADE_SDC) SYNTH_SDC_DIRS=$(abspath constraints) \
    CONSTRAINTS="$(wildcard constraints/*.sdc) $(wildcard constraints/grade_1650/*.sdc)" \
    FLOW_ECO_HOLD_PINS=flow/grade_1650/eco_hold_pins.txt \
    FLOW_CONFIG=$(LP_CONFIG) FLOW_CONFIG_NAME=$(LP_CONFIG_NAME) \
    MACRO_LIB_FLAGS="--period-ns $(GRADE_PERIOD_NS)" \
    FLOW_GATE_CLONES="$(GRADE_GATE_CLONES)" FLOW_GATE_CLONE_SINKS=$(GRADE_GATE_CLONE_SINKS) \
    FLOW_GATE_CLONE_CELL=$(GRADE_GATE_CLONE_CELL) \
    FLOW_CTS_SCRIPT=flow/lp/cts.tcl FLOW_ECO_SCRIPT=flow/lp/eco.tcl FLOW_STAGE_INPUTS=flow/lp/reports.tcl \
    FLOW_CTS_SETTINGS="sinks=$(LP_CTS_SINKS) diameter=$(LP_CTS_DIAMETER) buffers='$(LP_CTS_BUFFERS)' \
        args='$(LP_CTS_ARGS)'" FLOW_ECO_SETTINGS="recover=$(LP_RECOVER_POWER)" \
    FLOW_CTS_SINKS=$(LP_CTS_SINKS) FLOW_CTS_DIAMETER=$(LP_CTS_DIAMETER) FLOW_CTS_BUFFERS="$(LP_CTS_BUFFERS)" \
    FLOW_CTS_ARGS="$(LP_CTS_ARGS)" FLOW_ECO_RECOVER_POWER=$(LP_RECOVER_POWER) \
    FLOW_ECO_SETUP_MARGIN=$(LP_ECO_SETUP_MARGIN) $(LP_SETTINGS)
export FLOW_CTS_SINKS FLOW_CTS_DIAMETER FLOW_CTS_BUFFERS FLOW_CTS_ARGS FLOW_ECO_RECOVER_POWER

.PHONY: lp-rtl lp-synth lp-place lp-cts lp-route lp-layout lp-views lp-check-flow lp-check lp-macro-libs lp-early \
    lp-picture lp-compare-lef lp-compare-lef-selftest lp-patch-proof lp-patch-proof-selftest

# PATCHED RTL
lp-rtl: $(LP_DESIGN)
$(LP_DIR)/rtl.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ period=$(GRADE_PERIOD_NS) sdc=$(GRADE_SDC) -- \
	    $(DESIGN_JSON) $(RTL_FILES) $(ECO_PATCH) $(GRADE_PATCHES) $(LP_PATCHES) scripts/design_files.py
$(LP_DESIGN): $(LP_DIR)/rtl.stamp
	rm -rf $(LP_RTL_DIR)
	cp -r rtl $(LP_RTL_DIR)
	for patch in $(ECO_PATCH) $(GRADE_PATCHES) $(LP_PATCHES); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LP_DIR) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/design_files.py $(DESIGN_JSON) grade $(LP_DIR) $(GRADE_PERIOD_NS) $(GRADE_SDC) > $@

# FLOW
lp-synth: $(LP_DESIGN)
	$(LP_MAKE) synth
lp-place: $(LP_DESIGN)
	$(LP_MAKE) place
lp-cts: $(LP_DESIGN)
	$(LP_MAKE) cts
lp-route: $(LP_DESIGN)
	$(LP_MAKE) route
lp-layout: $(LP_DESIGN)
	$(LP_MAKE) eco
lp-views: $(LP_DESIGN)
	$(LP_MAKE) views
lp-check-flow: $(LP_DESIGN)
	$(LP_MAKE) check-flow
lp-check: $(LP_DESIGN)
	$(LP_MAKE) check
lp-macro-libs: $(LP_DESIGN)
	$(LP_MAKE) macro-libs
lp-picture: $(LP_DESIGN)
	$(LP_MAKE) image

# ABSTRACT PINS
# Release 2.1's abstract against release 2.0's: pin names, order, directions, use, layers and every shape.
lp-compare-lef: lp-compare-lef-selftest grade-views
	$(PYTHON) scripts/compare_lef_pins.py $(GRADE_VIEWS_DIR)/$(TOP).lef $(LP_VIEWS_DIR)/$(TOP).lef
lp-compare-lef-selftest: lp-views
	$(PYTHON) scripts/compare_lef_pins.py $(LP_VIEWS_DIR)/$(TOP).lef $(LP_VIEWS_DIR)/$(TOP).lef --self-test

# The constraints and taps on release 2.1's placement.
lp-early: lp-place lp-macro-libs
	signoff run $(LP_CONFIG) --early $(LP_FLOW_DIR)/place.def --out $(BUILD)/signoff-early-lp

# PROOF OF THE PATCHES
# Release 2.1's patches add clock gates and change no register's next value: every register keeps its value
# in every cycle. Release 2.1's synthesized netlist is proved equal to release 2.0's RTL from any power-up
# state, with every x of the reference free.
lp-patch-proof: lp-synth grade-rtl
	DESIGN_JSON=$(GRADE_DESIGN) EQUIV_STRICT_X=1 EQUIV_BUDGET=$(EQUIV_BUDGET) \
	    tools/equiv.sh $(LP_SYNTH_DIR)/$(TOP).v $(LP_DIR)/patch_proof $(LP_SYNTH_DIR)/stages

# The proof must refuse a patch that changes a register's value: here the entry groups' gates lose the clear,
# so a clear leaves the groups that no set clocks as they were. Only exit 0 passes the proof, so any other exit
# passes this test. Run once on a change of the patches or of the proof; about fifteen minutes (record PT01).
lp-patch-proof-selftest:
	$(MAKE) --no-print-directory lp-patch-proof BUILD=$(BUILD)/patch_fault \
	    LP_PATCHES=tests/cases/patch_proof/vector_gate_without_clear.patch > $(BUILD)/patch_fault.log 2>&1; \
	    status=$$?; tail -3 $(BUILD)/patch_fault.log; test $$status -ne 0
