# VERIFICATION
# Reference model, unit benches, the sign-off command and the project's own
# checks of what sign-off does not measure.
# The checks judge release 2.2, the core reset mend of the 1650 MHz grade, unless RELEASE=1.2 (the same mend
# at 1500 MHz), 2.1 (the power recovery of the grade), 2.0 (the grade), 1.1 (the functional ECO on release
# 1.0's layout) or 1.0 is given.
RELEASE ?= 2.2
RELEASE_MACRO_LIBS := macro-libs
ifeq ($(RELEASE),1.0)
SIGNOFF_CONFIG := signoff/format_selector.toml
SIGNOFF_DIR := $(BUILD)/signoff-1.0
CHECK_DIR := $(BUILD)/checks-1.0
RELEASE_DESIGN := $(DESIGN_JSON)
RELEASE_STRICT_X := 0
RELEASE_STAGES := $(SYNTH_DIR)/stages
RELEASE_LAYOUT := eco
RELEASE_VIEWS := views
FINAL_NETLIST := $(VIEWS_DIR)/$(TOP).v
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
else ifeq ($(RELEASE),1.1)
SIGNOFF_CONFIG := signoff/format_selector_eco.toml
SIGNOFF_DIR := $(BUILD)/signoff-1.1
CHECK_DIR := $(BUILD)/checks-1.1
RELEASE_DESIGN := $(ECO_DESIGN)
RELEASE_STRICT_X := 1
RELEASE_STAGES := $(ECO_SYNTH_DIR)/stages
RELEASE_LAYOUT := eco-layout
RELEASE_VIEWS := eco-views
FINAL_NETLIST := $(ECO_VIEWS_DIR)/$(TOP).v
FINAL_DEF := $(ECO_FINAL_DIR)/$(TOP).def
else ifeq ($(RELEASE),2.0)
SIGNOFF_CONFIG := $(GRADE_CONFIG)
SIGNOFF_DIR := $(BUILD)/signoff-2.0
CHECK_DIR := $(BUILD)/checks-2.0
RELEASE_DESIGN := $(GRADE_DESIGN)
RELEASE_STRICT_X := 1
RELEASE_STAGES := $(GRADE_SYNTH_DIR)/stages
RELEASE_LAYOUT := grade-layout
RELEASE_VIEWS := grade-views
RELEASE_MACRO_LIBS := grade-macro-libs
RELEASE_CLONED_GATES := allow
MACRO_POWER_FLAGS := --period-ns $(GRADE_PERIOD_NS)
# The grade's bench runs carry its period, and sign-off names them with it.
POWER_RUN_PERIOD := ,period_ns=$(GRADE_PERIOD_NS)
FINAL_NETLIST := $(GRADE_VIEWS_DIR)/$(TOP).v
FINAL_DEF := $(GRADE_FINAL_DIR)/$(TOP).def
else ifeq ($(RELEASE),1.2)
SIGNOFF_CONFIG := $(R12_CONFIG)
SIGNOFF_DIR := $(BUILD)/signoff-1.2
CHECK_DIR := $(BUILD)/checks-1.2
RELEASE_DESIGN := $(R12_DESIGN)
RELEASE_STRICT_X := 1
RELEASE_STAGES := $(R12_SYNTH_DIR)/stages
RELEASE_LAYOUT := r12-layout
RELEASE_VIEWS := r12-views
FINAL_NETLIST := $(R12_VIEWS_DIR)/$(TOP).v
FINAL_DEF := $(R12_FINAL_DIR)/$(TOP).def
else ifeq ($(RELEASE),2.1)
SIGNOFF_CONFIG := $(LP_CONFIG)
SIGNOFF_DIR := $(BUILD)/signoff-2.1
CHECK_DIR := $(BUILD)/checks-2.1
RELEASE_DESIGN := $(LP_DESIGN)
RELEASE_STRICT_X := 1
RELEASE_STAGES := $(LP_SYNTH_DIR)/stages
RELEASE_LAYOUT := lp-layout
RELEASE_VIEWS := lp-views
RELEASE_MACRO_LIBS := lp-macro-libs
RELEASE_CLONED_GATES := allow
MACRO_POWER_FLAGS := --period-ns $(GRADE_PERIOD_NS)
POWER_RUN_PERIOD := ,period_ns=$(GRADE_PERIOD_NS)
# Release 2.1's standard-cell power targets at full, quarter and idle load (mW), beside the two ratios.
POWER_TARGETS := --targets $(LP_POWER_TARGETS)
FINAL_NETLIST := $(LP_VIEWS_DIR)/$(TOP).v
FINAL_DEF := $(LP_FINAL_DIR)/$(TOP).def
else
SIGNOFF_CONFIG := $(R22_CONFIG)
SIGNOFF_DIR := $(BUILD)/signoff
CHECK_DIR := $(BUILD)/checks
RELEASE_DESIGN := $(R22_DESIGN)
RELEASE_STRICT_X := 1
RELEASE_STAGES := $(R22_SYNTH_DIR)/stages
RELEASE_LAYOUT := r22-layout
RELEASE_VIEWS := r22-views
RELEASE_MACRO_LIBS := r22-macro-libs
RELEASE_CLONED_GATES := allow
MACRO_POWER_FLAGS := --period-ns $(GRADE_PERIOD_NS)
POWER_RUN_PERIOD := ,period_ns=$(GRADE_PERIOD_NS)
# Release 2.2 keeps release 2.1's standard-cell power targets.
POWER_TARGETS := --targets $(LP_POWER_TARGETS)
FINAL_NETLIST := $(R22_VIEWS_DIR)/$(TOP).v
FINAL_DEF := $(R22_FINAL_DIR)/$(TOP).def
endif
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 6
EQUIV_BUDGET ?= 900

.PHONY: model-test vectors vectors-check unit function early equiv equiv-clones-selftest scan-shift reset-check reset-check-netlist picture \
    vt-share check-final power-reports power-ratios power-targets-selftest macro-power own-checks signoff signoff-1.2 signoff-2.1 signoff-2.0 signoff-1.1 signoff-1.0 ci \
    bist-netlist bist-stuck mutant-equiv mutant-equiv-lp

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

vectors:
	$(PYTHON) model/gen_vectors.py

vectors-check:
	$(PYTHON) model/gen_vectors.py --check

unit:
	tools/unit_benches.sh $(BUILD)

function: $(RELEASE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/function

# The placement that the early run judges is the flow's, before the ECO, so release 1.0's configuration
# serves release 1.1 too.
ifeq ($(RELEASE),2.2)
early: r22-early
else ifeq ($(RELEASE),2.1)
early: lp-early
else ifeq ($(RELEASE),1.2)
early: r12-early
else ifeq ($(RELEASE),2.0)
early: grade-early
else
early: $(FLOW_DIR)/place.odb macro-libs
	signoff run signoff/format_selector.toml --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff-early
endif

# OWN CHECKS
# An undecided or failed proof is open work only while signoff/pending lists it.
equiv: $(RELEASE_VIEWS)
	EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_STRICT_X=$(RELEASE_STRICT_X) EQUIV_CLONED_GATES=$(RELEASE_CLONED_GATES) \
	    DESIGN_JSON=$(RELEASE_DESIGN) tools/equiv.sh $(FINAL_NETLIST) $(CHECK_DIR)/equiv \
	    $(RELEASE_STAGES) || $(PYTHON) scripts/pending_row.py equiv_rtl

# The proof of the clock gate clones must refuse a netlist in which one clone's enable is tied elsewhere. The
# tool takes about 8 minutes to find that difference, so this runs with the own checks, not in CI.
equiv-clones-selftest: $(RELEASE_VIEWS)
	EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_CLONED_GATES=$(RELEASE_CLONED_GATES) EQUIV_CLONE_FAULT=1 \
	    DESIGN_JSON=$(RELEASE_DESIGN) tools/equiv.sh $(FINAL_NETLIST) $(CHECK_DIR)/equiv_clone_fault $(RELEASE_STAGES); \
	    test $$? -eq 1

scan-shift: $(RELEASE_VIEWS)
	tools/scan_shift.sh $(FINAL_NETLIST) $(CHECK_DIR)/scan_shift

reset-check: $(RELEASE_DESIGN)
	DESIGN_JSON=$(RELEASE_DESIGN) tools/reset_check.sh rtl $(CHECK_DIR)/reset_rtl

reset-check-netlist: $(RELEASE_VIEWS)
	tools/reset_check.sh $(FINAL_NETLIST) $(CHECK_DIR)/reset_netlist

# BIST of every macro on the final netlist through the TAP, then with a stuck bit in one lane macro and in one
# bitmap macro, where exactly that macro must fail.
bist-netlist: $(RELEASE_VIEWS)
	tools/bist_netlist.sh $(FINAL_NETLIST) $(CHECK_DIR)/bist_netlist

bist-stuck: $(RELEASE_VIEWS)
	tools/bist_netlist.sh $(FINAL_NETLIST) $(CHECK_DIR)/bist_stuck_lane '+bist_stuck=gen_lane[6].u_lane.u_buffer_1'
	tools/bist_netlist.sh $(FINAL_NETLIST) $(CHECK_DIR)/bist_stuck_bitmap '+bist_stuck=gen_bitmap[1]'

vt-share: $(RELEASE_LAYOUT)
	$(PYTHON) scripts/vt_share.py $(FINAL_DEF)

check-final: $(RELEASE_LAYOUT)
	$(PYTHON) scripts/check_floorplan.py $(FINAL_DEF) --platform $(PLATFORM_DIR)

# Power at TT from the bench's activity on the final netlist: full load, idle
# and quarter load, each in the window that the bench prints. power-reports
# leaves the three runs, the ratio check and the macro check in build/signoff.
# The whole sign-off run already measures full load, so make signoff passes its
# folder as FULL_POWER_DIR and that run is not repeated.
FULL_POWER_DIR ?= $(SIGNOFF_DIR)/power_full
POWER_RUN = signoff run $(SIGNOFF_CONFIG) --only power -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/power_$(1) \
    -D power_run=test=$(2)$(POWER_RUN_PERIOD) -D power_from=$(2)_start_ns -D power_to=$(2)_end_ns

power-reports: $(RELEASE_LAYOUT) $(RELEASE_MACRO_LIBS)
	$(if $(filter $(SIGNOFF_DIR)/power_full,$(FULL_POWER_DIR)),$(call POWER_RUN,full,workload))
	$(call POWER_RUN,idle,idle)
	$(call POWER_RUN,quarter,quarter)
	$(MAKE) -k power-ratios macro-power FULL_POWER_DIR=$(FULL_POWER_DIR)

power-ratios:
	$(PYTHON) scripts/power_ratios.py --full $(FULL_POWER_DIR)/report.json \
	    --idle $(SIGNOFF_DIR)/power_idle/report.json --quarter $(SIGNOFF_DIR)/power_quarter/report.json \
	    --out $(SIGNOFF_DIR)/power_ratios.txt $(POWER_TARGETS)

# The power report step must fail on a standard-cell figure over its target while the ratios pass (the
# design review's case P3), and pass below the targets.
power-targets-selftest:
	@mkdir -p $(BUILD)
	! $(PYTHON) scripts/power_ratios.py --full tests/cases/power_ratios/over_target_full.json \
	    --idle tests/cases/power_ratios/over_target_idle.json --quarter tests/cases/power_ratios/over_target_quarter.json \
	    --targets $(LP_POWER_TARGETS) --out $(BUILD)/power_targets_selftest.txt
	grep -q 'idle    cells    3.030 mW, target at most 2.84 mW: FAIL' $(BUILD)/power_targets_selftest.txt
	$(PYTHON) scripts/power_ratios.py --full tests/cases/power_ratios/within_target_full.json \
	    --idle tests/cases/power_ratios/within_target_idle.json --quarter tests/cases/power_ratios/within_target_quarter.json \
	    --targets $(LP_POWER_TARGETS)

MACRO_POWER_FLAGS ?=
macro-power:
	$(PYTHON) scripts/macro_power.py $(FULL_POWER_DIR)/power/instances.tsv \
	    --activity $(FULL_POWER_DIR)/activity/activity.tcl $(MACRO_POWER_FLAGS)

# Equivalence from reset of the mutants that survive the sign-off draw, beside a caught mutant that must
# differ. The six survivors stay undecided (record M02): that is open work only while signoff/pending lists
# it. It takes about half an hour, so it stands outside the own checks and CI.
mutant-equiv:
	MUTANT_JOBS=4 EQUIV_THREADS=1 EQUIV_BUDGET=$(EQUIV_BUDGET) tools/mutant_equiv.sh $(CHECK_DIR)/mutant_equiv \
	    || $(PYTHON) scripts/pending_row.py mutant_equiv

# The same for release 2.1's draw on its patched RTL (record M03). About 45 minutes.
MUTANT_BUDGET ?= 1200
mutant-equiv-lp: lp-rtl
	MUTANT_RTL=$(LP_RTL_DIR) MUTANT_LIST=tools/mutant_equiv_lp.txt \
	    MUTANT_JOBS=4 EQUIV_THREADS=1 EQUIV_BUDGET=$(MUTANT_BUDGET) tools/mutant_equiv.sh $(CHECK_DIR)/mutant_equiv_lp/jobs \
	    || $(PYTHON) scripts/pending_row.py mutant_equiv

own-checks: reset-check reset-check-netlist scan-shift bist-netlist bist-stuck vt-share check-final equiv \
    $(if $(RELEASE_CLONED_GATES),equiv-clones-selftest)

# SIGN-OFF
# Every level from a clean checkout to GDS, the whole sign-off run, then the
# project's own checks, which run whatever the verdict; the target fails if
# either does. Its failures are the next work. SIGNOFF_FLAGS=--record writes the
# run's figures to runs/signoff.csv, pass or fail; only a passing run's are committed.
SIGNOFF_FLAGS ?=

# Each release's frozen check starts from the final layout of the release that it replaces; release 1.2's from
# release 1.0's, whose ports, pins and outline release 1.1 kept.
FROZEN_START := 2.2=lp-layout 2.1=grade-layout 2.0=eco-layout 1.2=eco 1.1=gds 1.0=gds
FROZEN_START_LAYOUT := $(patsubst $(RELEASE)=%,%,$(filter $(RELEASE)=%,$(FROZEN_START)))
signoff: $(RELEASE_VIEWS) $(FROZEN_START_LAYOUT) $(RELEASE_MACRO_LIBS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(TOP) || status=1; \
	$(MAKE) -k own-checks RELEASE=$(RELEASE) || status=1; \
	$(MAKE) -k power-reports RELEASE=$(RELEASE) FULL_POWER_DIR=$(SIGNOFF_DIR)/$(TOP) || status=1; \
	exit $$status

# Release 1.2, the other current release, and releases 2.1, 2.0, 1.1 and 1.0, their layouts and their
# configurations, as they were signed off.
signoff-1.2:
	$(MAKE) signoff RELEASE=1.2

signoff-2.1:
	$(MAKE) signoff RELEASE=2.1

signoff-2.0:
	$(MAKE) signoff RELEASE=2.0

signoff-1.1:
	$(MAKE) signoff RELEASE=1.1

signoff-1.0:
	$(MAKE) signoff RELEASE=1.0

# CONTINUOUS INTEGRATION
# The whole list runs on every landing, from a clean checkout. It builds and checks release 2.2, the core
# reset mend of the grade; the released layouts (1.0, 1.1, 1.2, 2.0 and 2.1) are not rebuilt there, and their
# inputs are held by content instead.
ci:
	$(MAKE) model-test
	$(MAKE) vectors-check
	$(MAKE) unit
	$(MAKE) eco-test mend-test gds-selftest check-released power-targets-selftest
	$(MAKE) reset-check
	$(MAKE) function
	$(MAKE) r22-route r22-check-flow r22-check r22-layout check-final vt-share
	$(MAKE) early
	$(MAKE) scan-shift reset-check-netlist bist-netlist bist-stuck
	$(MAKE) equiv
	$(MAKE) r22-compare-lef-selftest

# PICTURE
# The README's picture of the final layout, cells coloured by unit with the macros and the M9 grid, and the
# M7 layer alone, where enlarged windows show the reserved tracks free.
PICTURE_NAMES := 2.2=layout_1650_r22 2.1=layout_1650_lp 2.0=layout_1650 1.2=layout_r12 1.1=layout 1.0=layout
PICTURE_NAME = $(patsubst $(RELEASE)=%,%,$(filter $(RELEASE)=%,$(PICTURE_NAMES)))
picture: $(RELEASE_LAYOUT)
	@mkdir -p $(LOG_DIR)
	$(PYTHON) scripts/layout_image.py $(FINAL_DEF) $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    --picture doc/$(PICTURE_NAME).png --m7 doc/$(PICTURE_NAME)_m7.png \
	    $(if $(filter 1.1,$(RELEASE)),--eco doc/layout_eco.png) \
	    --width 900 > $(LOG_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	@grep '^layout_image:' $(LOG_DIR)/picture.log
