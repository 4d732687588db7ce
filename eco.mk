# FUNCTIONAL ECO
# Release 1.1 is release 1.0's routed layout changed by a functional ECO. The patch in eco/ goes onto a copy
# of the RTL, and the copy is synthesized as the release was. The new fan-in cones of the changed registers
# replace the old ones in the routed database, the gates left dead are removed, and only the new cells are
# placed and routed.
ECO_PATCH := eco/egress_read_pointer.patch
ECO_REGISTERS := u_egress.head_data[[]*
ECO_DIR := $(BUILD)/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_LOG_DIR := $(ECO_FLOW_DIR)/logs
ECO_FINAL_DIR := $(ECO_FLOW_DIR)/final
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_START := $(FINAL_DIR)/$(TOP).odb
ECO_TIMED = /usr/bin/time -f "$(1): %e s wall, %M kB peak" -o $(ECO_LOG_DIR)/$(1).time
ECO_ENV = FLOW_BUILD=$(abspath $(ECO_FLOW_DIR)) FLOW_VIEWS=$(abspath $(ECO_VIEWS_DIR))
ECO_STAGE = @mkdir -p $(ECO_LOG_DIR); $(ECO_ENV) $(2) $(call ECO_TIMED,$(1)) $(PNR_CMD) flow/$(1).tcl \
	    > $(ECO_LOG_DIR)/$(1).log 2>&1 || { tail -20 $(ECO_LOG_DIR)/$(1).log; exit 1; }; cat $(ECO_LOG_DIR)/$(1).time

.PHONY: eco-rtl eco-synth eco-patch eco-layout eco-views eco-test

# PATCHED RTL
eco-rtl: $(ECO_DESIGN)
$(ECO_DIR)/rtl.stamp: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ -- $(DESIGN_JSON) $(RTL_FILES) $(ECO_PATCH)
$(ECO_DESIGN): $(ECO_DIR)/rtl.stamp
	rm -rf $(ECO_RTL_DIR)
	cp -r rtl $(ECO_RTL_DIR)
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_PATCH)
	$(PYTHON) scripts/design_files.py $(DESIGN_JSON) under $(ECO_DIR) > $@

# The test of the change fails on the released RTL and passes on the patched copy.
eco-test: $(ECO_DESIGN)
	tools/eco_test.sh fail $(ECO_DIR)/test_1.0 rtl/egress.sv rtl/clock_gate.sv
	tools/eco_test.sh pass $(ECO_DIR)/test_1.1 $(ECO_RTL_DIR)/egress.sv $(ECO_RTL_DIR)/clock_gate.sv

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_NETLIST)
$(ECO_SYNTH_DIR)/synth.stamp: $(ECO_DESIGN) FORCE
	@$(PYTHON) scripts/content_stamp.py $@ top=$(TOP) lanes=$(LANES) sdc=$(SYNTH_SDC) -- \
	    $(ECO_DESIGN) $(ECO_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.stamp
	@mkdir -p $(ECO_SYNTH_DIR) $(ECO_LOG_DIR)
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/files.f
	$(call ECO_TIMED,synth) $(SYNTH_CMD) $(TOP) $(ECO_SYNTH_DIR)/files.f $(SYNTH_SDC) $(ECO_SYNTH_DIR) LANES=$(LANES) \
	    > $(ECO_LOG_DIR)/synth.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/synth.log; exit 1; }
	@cat $(ECO_LOG_DIR)/synth.time

# PATCH
# The database edits, the removed cells and the patch's size come from the released DEF and netlist and the
# new netlist.
# The list of removed cells is committed for the frozen check, which compares it with this one.
eco-patch: $(ECO_PATCH_DIR)/patch.tcl
$(ECO_PATCH_DIR)/patch.stamp: $(ECO_NETLIST) $(FINAL_DIR)/$(TOP).gds FORCE
	@$(PYTHON) scripts/content_stamp.py $@ registers='$(ECO_REGISTERS)' -- \
	    $(ECO_NETLIST) $(NETLIST) $(FINAL_DIR)/$(TOP).def scripts/eco_patch.py
$(ECO_PATCH_DIR)/patch.tcl: $(ECO_PATCH_DIR)/patch.stamp
	$(PYTHON) scripts/eco_patch.py $(FINAL_DIR)/$(TOP).def $(ECO_NETLIST) --released $(NETLIST) \
	    --register '$(ECO_REGISTERS)' \
	    $(addprefix --lef ,$(PLATFORM_LEFS)) --tcl $@ --report $(ECO_PATCH_DIR)/patch.rpt \
	    --removed $(ECO_PATCH_DIR)/removed_cells.toml

# LAYOUT
# The patch stage places and routes the new cones with every released cell locked. The repair stage repairs
# slew, setup and hold on the extracted wires, fills and routes again.
eco-layout: $(ECO_FINAL_DIR)/$(TOP).gds
$(ECO_FLOW_DIR)/patch.stamp: $(ECO_PATCH_DIR)/patch.tcl FORCE
	@$(PYTHON) scripts/content_stamp.py $@ -- $(ECO_PATCH_DIR)/patch.tcl $(ECO_START) $(FLOW_COMMON) \
	    flow/eco_patch.tcl
$(ECO_FLOW_DIR)/patch.odb: $(ECO_FLOW_DIR)/patch.stamp
	$(call ECO_STAGE,eco_patch,FLOW_ECO_START=$(abspath $(ECO_START)) FLOW_ECO_PATCH=$(abspath $(ECO_PATCH_DIR)/patch.tcl))
	@grep '^eco:' $(ECO_LOG_DIR)/eco_patch.log
$(ECO_FLOW_DIR)/eco.stamp: $(ECO_FLOW_DIR)/patch.odb FORCE
	@$(PYTHON) scripts/content_stamp.py $@ -- $(ECO_FLOW_DIR)/patch.odb $(FLOW_COMMON) flow/eco_repair.tcl \
	    tools/eco_hooks.tcl
$(ECO_FLOW_DIR)/eco.odb: $(ECO_FLOW_DIR)/eco.stamp
	$(call ECO_STAGE,eco_repair)
	@grep '^eco:' $(ECO_LOG_DIR)/eco_repair.log; cat $(ECO_FLOW_DIR)/reports/eco_slack.rpt
$(ECO_FINAL_DIR)/$(TOP).gds: $(ECO_FLOW_DIR)/eco.odb scripts/stream_gds.py
	@mkdir -p $(ECO_FINAL_DIR)
	$(call STREAM,$(ECO_FLOW_DIR)/eco.def,$(ECO_FLOW_DIR)/eco.gds) > $(ECO_LOG_DIR)/eco_gds.log 2>&1 \
	    || { tail -20 $(ECO_LOG_DIR)/eco_gds.log; exit 1; }
	cp $(ECO_FLOW_DIR)/eco.def $(ECO_FINAL_DIR)/$(TOP).def
	cp $(ECO_FLOW_DIR)/eco.odb $(ECO_FINAL_DIR)/$(TOP).odb
	cp $(ECO_FLOW_DIR)/eco.gds $@

# HAND-OFF VIEWS OF RELEASE 1.1
eco-views: $(ECO_VIEWS_DIR)/views.done
$(ECO_VIEWS_DIR)/views.stamp: $(ECO_FLOW_DIR)/eco.odb FORCE
	@$(PYTHON) scripts/content_stamp.py $@ -- $(ECO_FLOW_DIR)/eco.odb $(FLOW_COMMON) flow/views.tcl \
	    constraints/bist.sdc constraints/shift.sdc scripts/abstract_lef.py
$(ECO_VIEWS_DIR)/views.done: $(ECO_VIEWS_DIR)/views.stamp $(ECO_FINAL_DIR)/$(TOP).gds
	$(call VIEWS_RECIPE,$(ECO_ENV),$(ECO_VIEWS_DIR),$(ECO_FINAL_DIR),$(ECO_LOG_DIR))
