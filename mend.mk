# RELEASES 1.2 AND 2.2: THE CORE RESET MEND
# Each current release with the mend of eco/reset/, laid out anew in a build folder of its own. Release 1.2
# is release 1.1's RTL (the frozen RTL with the read-pointer patch) and the mend, through the 1500 MHz flow.
# Release 2.2 is release 2.1's RTL (with the grade's and release 2.1's patches) and the mend, through release
# 2.1's flow and settings. Their outlines, ports, pins and pin order are those of the release they replace.
MEND_PATCHES := $(sort $(wildcard eco/reset/*.patch))

R12_DIR := $(BUILD)/r12
R12_CONFIG := signoff/format_selector_r12.toml
R12_CONFIG_NAME := format_selector_r12
R12_RTL_DIR := $(R12_DIR)/rtl
R12_DESIGN := $(R12_DIR)/design.json
R12_FLOW_DIR := $(R12_DIR)/flow
R12_FINAL_DIR := $(R12_FLOW_DIR)/final
R12_VIEWS_DIR := $(R12_DIR)/views
R12_SYNTH_DIR := $(R12_DIR)/synth

R22_DIR := $(BUILD)/r22
R22_CONFIG := signoff/format_selector_1650_r22.toml
R22_CONFIG_NAME := format_selector_1650_r22
R22_RTL_DIR := $(R22_DIR)/rtl
R22_DESIGN := $(R22_DIR)/design.json
R22_FLOW_DIR := $(R22_DIR)/flow
R22_FINAL_DIR := $(R22_FLOW_DIR)/final
R22_VIEWS_DIR := $(R22_DIR)/views
R22_SYNTH_DIR := $(R22_DIR)/synth

R12_MAKE = $(MAKE) --no-print-directory BUILD=$(R12_DIR) DESIGN_JSON=$(R12_DESIGN) \
    FLOW_CONFIG=$(R12_CONFIG) FLOW_CONFIG_NAME=$(R12_CONFIG_NAME)
# Release 2.1's settings, then release 2.2's folder, description, configuration and hold pins of the ECO
# stage, which take precedence.
R22_MAKE = $(LP_MAKE) BUILD=$(R22_DIR) DESIGN_JSON=$(R22_DESIGN) \
    FLOW_CONFIG=$(R22_CONFIG) FLOW_CONFIG_NAME=$(R22_CONFIG_NAME) FLOW_ECO_HOLD_PINS=flow/r22/eco_hold_pins.txt

.PHONY: r12-rtl r12-synth r12-place r12-route r12-layout r12-views r12-check-flow r12-picture r12-compare-lef \
    r22-rtl r22-synth r22-place r22-route r22-layout r22-views r22-check-flow r22-macro-libs r22-picture \
    r22-compare-lef

# PATCHED RTL
r12-rtl: $(R12_DESIGN)
$(R12_DIR)/rtl.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ -- \
	    $(DESIGN_JSON) $(RTL_FILES) $(ECO_PATCH) $(MEND_PATCHES) scripts/design_files.py
$(R12_DESIGN): $(R12_DIR)/rtl.stamp
	rm -rf $(R12_RTL_DIR)
	cp -r rtl $(R12_RTL_DIR)
	for patch in $(ECO_PATCH) $(MEND_PATCHES); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(R12_DIR) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/design_files.py $(DESIGN_JSON) under $(R12_DIR) > $@

r22-rtl: $(R22_DESIGN)
$(R22_DIR)/rtl.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ period=$(GRADE_PERIOD_NS) sdc=$(GRADE_SDC) -- \
	    $(DESIGN_JSON) $(RTL_FILES) $(ECO_PATCH) $(GRADE_PATCHES) $(LP_PATCHES) $(MEND_PATCHES) \
	    scripts/design_files.py
$(R22_DESIGN): $(R22_DIR)/rtl.stamp
	rm -rf $(R22_RTL_DIR)
	cp -r rtl $(R22_RTL_DIR)
	for patch in $(ECO_PATCH) $(GRADE_PATCHES) $(LP_PATCHES) $(MEND_PATCHES); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(R22_DIR) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/design_files.py $(DESIGN_JSON) grade $(R22_DIR) $(GRADE_PERIOD_NS) $(GRADE_SDC) > $@

# FLOW
r12-synth: $(R12_DESIGN)
	$(R12_MAKE) synth
r12-place: $(R12_DESIGN)
	$(R12_MAKE) place
r12-route: $(R12_DESIGN)
	$(R12_MAKE) route
r12-layout: $(R12_DESIGN)
	$(R12_MAKE) eco
r12-views: $(R12_DESIGN)
	$(R12_MAKE) views
r12-check-flow: $(R12_DESIGN)
	$(R12_MAKE) check-flow
r12-picture: $(R12_DESIGN)
	$(R12_MAKE) image

r22-synth: $(R22_DESIGN)
	$(R22_MAKE) synth
r22-place: $(R22_DESIGN)
	$(R22_MAKE) place
r22-route: $(R22_DESIGN)
	$(R22_MAKE) route
r22-layout: $(R22_DESIGN)
	$(R22_MAKE) eco
r22-views: $(R22_DESIGN)
	$(R22_MAKE) views
r22-check-flow: $(R22_DESIGN)
	$(R22_MAKE) check-flow
r22-macro-libs: $(R22_DESIGN)
	$(R22_MAKE) macro-libs
r22-picture: $(R22_DESIGN)
	$(R22_MAKE) image

# ABSTRACT PINS
# Each new release's abstract against the one that it replaces; release 1.2's against release 1.0's, whose
# pins release 1.1 kept.
r12-compare-lef: r12-views views
	$(PYTHON) scripts/compare_lef_pins.py $(VIEWS_DIR)/$(TOP).lef $(R12_VIEWS_DIR)/$(TOP).lef
r22-compare-lef: r22-views lp-views
	$(PYTHON) scripts/compare_lef_pins.py $(LP_VIEWS_DIR)/$(TOP).lef $(R22_VIEWS_DIR)/$(TOP).lef
r22-check: $(R22_DESIGN)
	$(R22_MAKE) check
r22-compare-lef-selftest: r22-views
	$(PYTHON) scripts/compare_lef_pins.py $(R22_VIEWS_DIR)/$(TOP).lef $(R22_VIEWS_DIR)/$(TOP).lef --self-test

# The constraints and taps on each new release's placement.
r12-early: r12-place macro-libs
	signoff run $(R12_CONFIG) --early $(R12_FLOW_DIR)/place.def --out $(BUILD)/signoff-early-r12
r22-early: r22-place r22-macro-libs
	signoff run $(R22_CONFIG) --early $(R22_FLOW_DIR)/place.def --out $(BUILD)/signoff-early-r22

# TESTS OF THE MEND
# The benches of tests/reset must fail on releases 1.1's and 2.1's RTL and pass on releases 1.2's and 2.2's.
.PHONY: mend-test
mend-test: eco-rtl lp-rtl r12-rtl r22-rtl
	tools/reset_mend_test.sh fail $(BUILD)/mend_test/1.1 $(ECO_DESIGN)
	tools/reset_mend_test.sh fail $(BUILD)/mend_test/2.1 $(LP_DESIGN)
	tools/reset_mend_test.sh pass $(BUILD)/mend_test/1.2 $(R12_DESIGN)
	tools/reset_mend_test.sh pass $(BUILD)/mend_test/2.2 $(R22_DESIGN)
