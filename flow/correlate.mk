# MODEL CORRELATION
# Every port arc of each timing model against flat timing of the revision's netlist and SPEF, per mode and corner.
# The flat side reads the SDC that the model was written with. The model side is a wrapper with the model as its only
# cell and the mode's clocks, and takes its earliest arrivals from the hold model. Both get zero port delays against
# each clock in turn, the same input transition and the same output load, the ones the model was written at.
CORRELATE_LOAD := 5
CORRELATE_SLEW := 0
# The setup and hold constraints are scalars taken at the input transition used here, and the clock-to-output table is
# interpolated between its index points 2.88 and 5.76 fF, where the delay is close to linear in the load.
CORRELATE_TOLERANCE := 1.0

.PHONY: views-correlate views-correlate-base views-correlate-eco views-correlate-bad

# $(1) views folder, $(2) mode, $(3) corner, $(4) side, $(5) settings
define correlate_session
$(VIEWS_ORFS) WORK_HOME=$(1)/correlate/work VIEWS_DIR=$(1) VIEWS_LIBERTY=$(VIEWS_LIBERTY) \
	RUN_SCRIPT=$(abspath flow/scripts/views_correlate.tcl) RUN_LOG_NAME_STEM=$(2)_$(3)_$(4) \
	CORNER=$(VIEWS_ORFS_CORNER.$(3)) CORRELATE_SIDE=$(4) CORRELATE_OUT=$(1)/correlate/$(2)_$(3) \
	CORRELATE_LOAD=$(CORRELATE_LOAD) CORRELATE_SLEW=$(CORRELATE_SLEW) $(5) > /dev/null || \
	{ echo "FAIL  $(2) $(3) $(4) session, see $(1)/correlate/work/logs/asap7/match_slice/base/$(2)_$(3)_$(4).log"; exit 1; }
endef

# $(1) label, $(2) model, $(3) hold model, $(4) flat table, $(5) model table, $(6) report
define correlate_compare
python3 flow/scripts/views_correlate.py --label '$(1)' --model $(2) --hold-model $(3) --flat $(4) --wrapper $(5) \
	--tolerance $(CORRELATE_TOLERANCE) --report $(6) > /dev/null && head -1 $(6)
endef

# $(1) revision, $(2) mode, $(3) corner, $(4) further SDC files, $(5) further library settings
define correlate_corner
$(VIEWS_WORK)/$(1)/correlate/$(2)_$(3)/report.txt: $(VIEWS_WORK)/$(1)/stamps/model_$(2)_$(3).done \
		flow/scripts/views_correlate.tcl flow/scripts/views_correlate.py
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$$(call correlate_session,$(VIEWS_WORK)/$(1),$(2),$(3),flat,VIEWS_SPEF=$(VIEWS_DESIGN)_$(3).spef \
		CORRELATE_SDC=$(VIEWS_WORK)/$(1)/work/model_$(2)_$(3).sdc $(5))
	$$(call correlate_session,$(VIEWS_WORK)/$(1),$(2),$(3),model,\
		CORRELATE_MODEL=$(VIEWS_WORK)/$(1)/$(VIEWS_DESIGN)_$(2)_$(3).lib \
		CORRELATE_HOLD_MODEL=$(VIEWS_WORK)/$(1)/$(VIEWS_DESIGN)_$(2)_$(3)_hold.lib \
		CORRELATE_MODE_SDC='$(abspath flow/constraints/$(2).sdc $(4))')
	$$(call correlate_compare,$(1) $(2) $(3) underated,$(VIEWS_WORK)/$(1)/$(VIEWS_DESIGN)_$(2)_$(3).lib,\
		$(VIEWS_WORK)/$(1)/$(VIEWS_DESIGN)_$(2)_$(3)_hold.lib,$$(@D)/flat_underated.tsv,$$(@D)/model.tsv,\
		$$(@D)/report_underated.txt)
	$$(call correlate_compare,$(1) $(2) $(3),$(VIEWS_WORK)/$(1)/$(VIEWS_DESIGN)_$(2)_$(3).lib,\
		$(VIEWS_WORK)/$(1)/$(VIEWS_DESIGN)_$(2)_$(3)_hold.lib,$$(@D)/flat.tsv,$$(@D)/model.tsv,$$@.new)
	mv $$@.new $$@
endef

# $(1) revision, $(2) further SDC files, $(3) further library settings
define correlate_revision
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call correlate_corner,$(1),$(mode),$(corner),$(2),$(3)))))

$(VIEWS_WORK)/$(1)/correlate/summary.txt: $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
		$(VIEWS_WORK)/$(1)/correlate/$(mode)_$(corner)/report.txt))
	for report in $$^; do head -1 $$$${report%.txt}_underated.txt; head -1 $$$$report; done > $$@
	cat $$@
endef

$(eval $(call correlate_revision,$(VIEWS_DESIGN),$(VIEWS_BASE_SDC),$(VIEWS_BASE_LIBS)))
$(eval $(call correlate_revision,$(VIEWS_ECO_NAME),$(VIEWS_ECO_SDC),$(VIEWS_ECO_LIBS)))

views-correlate-base: $(VIEWS_WORK)/$(VIEWS_DESIGN)/correlate/summary.txt
views-correlate-eco: $(VIEWS_WORK)/$(VIEWS_ECO_NAME)/correlate/summary.txt
views-correlate: views-correlate-base views-correlate-eco

# BAD INPUT
# The base's func SS model with one setup arc scaled by 1.2 must show that arc as a miss against the flat timing
# without derates, which its own model passes.
CORRELATE_BAD := $(VIEWS_WORK)/correlate_bad
CORRELATE_BAD_ARC := in_data[0] pkt_clk setup_rising

views-correlate-bad: $(VIEWS_WORK)/$(VIEWS_DESIGN)/correlate/func_SS/report.txt
	rm -rf $(CORRELATE_BAD)
	mkdir -p $(CORRELATE_BAD)/views/correlate/func_SS
	for file in $(VIEWS_DESIGN).lef; do ln -s $(VIEWS_WORK)/$(VIEWS_DESIGN)/$$file $(CORRELATE_BAD)/views/$$file; done
	python3 flow/scripts/views_scale_arc.py $(VIEWS_WORK)/$(VIEWS_DESIGN)/$(VIEWS_DESIGN)_func_SS.lib \
		$(CORRELATE_BAD)/views/$(VIEWS_DESIGN)_func_SS.lib $(CORRELATE_BAD_ARC) 1.2
	$(call correlate_session,$(CORRELATE_BAD)/views,func,SS,model,\
		CORRELATE_MODEL=$(CORRELATE_BAD)/views/$(VIEWS_DESIGN)_func_SS.lib \
		CORRELATE_HOLD_MODEL=$(VIEWS_WORK)/$(VIEWS_DESIGN)/$(VIEWS_DESIGN)_func_SS_hold.lib \
		CORRELATE_MODE_SDC='$(abspath flow/constraints/func.sdc $(VIEWS_BASE_SDC))')
	$(call correlate_compare,bad func SS underated,$(CORRELATE_BAD)/views/$(VIEWS_DESIGN)_func_SS.lib,\
		$(VIEWS_WORK)/$(VIEWS_DESIGN)/$(VIEWS_DESIGN)_func_SS_hold.lib,\
		$(VIEWS_WORK)/$(VIEWS_DESIGN)/correlate/func_SS/flat_underated.tsv,\
		$(CORRELATE_BAD)/views/correlate/func_SS/model.tsv,$(CORRELATE_BAD)/report.txt)
	grep '^FAIL  bad func SS underated' $(CORRELATE_BAD)/report.txt
	grep -F '  MISS  setup $(word 1,$(CORRELATE_BAD_ARC)) $(word 2,$(CORRELATE_BAD_ARC)) ' $(CORRELATE_BAD)/report.txt
	@echo "the correlation failed on the scaled arc"

# WRITE_TIMING_MODEL AFTER A TIMING UPDATE
# One flop, one buffer and one output net with parasitics: once timing has run, write_timing_model puts the SDC's
# port load into every clock-to-output table once more (17 ps at SS here). The model session reads the SPEF again
# before it writes the model, and this case must give the same model that way as from a fresh session. The trap
# must still show without the second read; once it no longer does, the second read can go.
MODEL_TRAP := $(VIEWS_WORK)/model_trap
MODEL_TRAP_CASE := tests/cases/views/model_trap

.PHONY: views-model-trap

views-model-trap:
	rm -rf $(MODEL_TRAP)
	mkdir -p $(MODEL_TRAP)
	for sequence in fresh updated mended; do \
		TRAP_CASE=$(MODEL_TRAP_CASE) TRAP_SEQUENCE=$$sequence TRAP_OUT=$(MODEL_TRAP) \
			sta -no_splash -exit flow/scripts/views_model_trap.tcl > $(MODEL_TRAP)/$$sequence.log 2>&1 || exit 1; \
	done
	cmp $(MODEL_TRAP)/fresh.lib $(MODEL_TRAP)/mended.lib
	! cmp -s $(MODEL_TRAP)/fresh.lib $(MODEL_TRAP)/updated.lib
	diff $(MODEL_TRAP)/fresh.lib $(MODEL_TRAP)/updated.lib | grep values || true
	@echo "PASS  the model after a timing update and a second SPEF read equals a fresh session's"
