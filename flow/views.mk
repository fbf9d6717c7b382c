VIEWS_WORK ?= $(abspath build/views)
VIEWS_PNR ?= $(abspath build/pnr/results/asap7/match_slice)
VIEWS_DESIGN := match_slice

# REVISIONS
# Each revision's views come from its final database and GDS, and make stops when either is missing. The ECO
# revision's name and database can be set on the command line, so that its rules can be tried on another database
# under another name.
VIEWS_BASE_DB ?= $(VIEWS_PNR)/base/6_final.odb
VIEWS_BASE_GDS ?= $(dir $(VIEWS_BASE_DB))6_final.gds
VIEWS_ECO_NAME ?= match_slice_eco
VIEWS_ECO_DB ?= $(VIEWS_PNR)/eco/6_final.odb
VIEWS_ECO_GDS ?= $(dir $(VIEWS_ECO_DB))6_final.gds
# SDC files that a revision's sign-off reads after the mode's own and common.sdc
VIEWS_BASE_SDC ?=
VIEWS_ECO_SDC ?= eco/targets.sdc
# Libraries that a revision's sessions load beyond the flow's RVT and LVT: the ECO's second round may use SLVT cells
VIEWS_BASE_LIBS ?=
VIEWS_ECO_LIBS ?= $(ECO_VT_LIBS)

# Sign-off runs whose timing each revision's SDC views must reproduce
VIEWS_BASE_SIGNOFF ?= $(abspath build/signoff/match_slice)
VIEWS_ECO_SIGNOFF ?= $(abspath build/signoff/match_slice_eco)

VIEWS_MODES := func shift
VIEWS_CORNERS := SS FF
# ORFS's name for each corner's libraries
VIEWS_ORFS_CORNER.SS := WC
VIEWS_ORFS_CORNER.FF := BC

# One thread a session. The sessions of a revision are independent, so make -j 4 runs four at a time.
VIEWS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) NUM_CORES=1 run
VIEWS_TOOLS = $(shell openroad -version) $(shell klayout -v)
VIEWS_SCRIPTS := $(wildcard flow/scripts/views_*.tcl flow/scripts/views_*.py)
VIEWS_STEPS := gds layout $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),model_$(mode)_$(corner) \
	constraints_$(mode)_$(corner)))

.PHONY: views views-base views-eco views-bad

# MENDED LIBRARIES
# Every session reads the kit's sequential libraries from copies whose clock gates pass a rising edge when their
# enable or test enable is held at 1 by constants (see views_mend_liberty.py). Sign-off times those registers too,
# and without the copies a view of such a mode would leave them out.
VIEWS_LIBERTY := $(VIEWS_WORK)/liberty
VIEWS_SEQ_LIBS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_220123.lib))

$(VIEWS_LIBERTY)/stamps/mend.hash: FORCE
	$(call views_hash,liberty mend,$(VIEWS_SEQ_LIBS) flow/scripts/views_mend_liberty.py,)

$(VIEWS_LIBERTY)/stamps/mend.done: $(VIEWS_LIBERTY)/stamps/mend.hash
	rm -f $@
	test -n "$(VIEWS_SEQ_LIBS)"
	python3 flow/scripts/views_mend_liberty.py $(VIEWS_LIBERTY) $(VIEWS_SEQ_LIBS)
	cp $< $@

define views_hash
	@mkdir -p $(@D)
	$(call flow_hash,$(1),$(2),$(3))
endef

# RULES OF ONE REVISION
# $(1) revision, $(2) final database, $(3) GDS, $(4) further SDC files, $(5) further library settings, $(6) sign-off
# folder
define views_revision
$(VIEWS_WORK)/$(1)/stamps/gds.hash: $(3) FORCE
	$$(call views_hash,$(1) gds,$(3),)

$(VIEWS_WORK)/$(1)/stamps/gds.done: $(VIEWS_WORK)/$(1)/stamps/gds.hash
	rm -f $$@
	cp $(3) $(VIEWS_WORK)/$(1)/$(VIEWS_DESIGN).gds
	cp $$< $$@

# abstract, netlists, pins and parasitics
$(VIEWS_WORK)/$(1)/stamps/layout.hash: $(2) FORCE
	$$(call views_hash,$(1) layout,$(2) flow/scripts/views_layout.tcl $$(FLOW_HOME)/platforms/asap7/setRC.tcl \
		$$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules,$$(VIEWS_TOOLS) $(subst ',,$(5)))

$(VIEWS_WORK)/$(1)/stamps/layout.done: $(VIEWS_WORK)/$(1)/stamps/layout.hash
	rm -f $$@
	$$(VIEWS_ORFS) $(5) WORK_HOME=$(VIEWS_WORK)/$(1)/work RUN_SCRIPT=$(abspath flow/scripts/views_layout.tcl) \
		RUN_LOG_NAME_STEM=layout CORNER=WC VIEWS_DB=$(2) VIEWS_OUT=$(VIEWS_WORK)/$(1)
	cp $$< $$@

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_session,$(1),$(2),$(mode),$(corner),$(4),$(5))))

$(VIEWS_WORK)/$(1)/stamps/read.hash: $(VIEWS_STEPS:%=$(VIEWS_WORK)/$(1)/stamps/%.done) FORCE
	$$(call views_hash,$(1) read check,$$(filter %.done,$$^) $(VIEWS_SCRIPTS) $(VIEWS_LIBERTY)/stamps/mend.hash \
		$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(6)/timing/$(mode)/$(corner)/sta.tsv)),$$(VIEWS_TOOLS))

$(VIEWS_WORK)/$(1)/stamps/read.done: $(VIEWS_WORK)/$(1)/stamps/read.hash
	rm -f $$@
	$$(call views_read_check,$(VIEWS_WORK)/$(1),$(5),$(6))
	cp $$< $$@
endef

# timing model and constraints of one mode at one corner
# $(1) revision, $(2) final database, $(3) mode, $(4) corner, $(5) further SDC files, $(6) further library settings
define views_session
$(VIEWS_WORK)/$(1)/stamps/model_$(3)_$(4).hash: $(VIEWS_WORK)/$(1)/stamps/layout.done $(VIEWS_LIBERTY)/stamps/mend.done FORCE
	$$(call views_hash,$(1) model $(3) $(4),$(VIEWS_WORK)/$(1)/stamps/layout.hash flow/constraints/$(3).sdc \
		flow/constraints/common.sdc $(5) /opt/signoff/sdc.tcl flow/scripts/views_model.tcl \
		flow/scripts/views_hold_model.py flow/scripts/views_libraries.tcl \
		$(VIEWS_LIBERTY)/stamps/mend.hash,$$(VIEWS_TOOLS) $(4) $(subst ',,$(6)))

$(VIEWS_WORK)/$(1)/stamps/model_$(3)_$(4).done: $(VIEWS_WORK)/$(1)/stamps/model_$(3)_$(4).hash
	rm -f $$@
	grep -q '^set_driving_cell' flow/constraints/common.sdc
	mkdir -p $(VIEWS_WORK)/$(1)/work
	{ cat flow/constraints/$(3).sdc; sed '/^set_driving_cell/d' flow/constraints/common.sdc; $(if $(5),cat $(5);) } \
		> $(VIEWS_WORK)/$(1)/work/model_$(3)_$(4).sdc
	! grep -q set_driving_cell $(VIEWS_WORK)/$(1)/work/model_$(3)_$(4).sdc
	$$(VIEWS_ORFS) $(6) WORK_HOME=$(VIEWS_WORK)/$(1)/work RUN_SCRIPT=$(abspath flow/scripts/views_model.tcl) \
		RUN_LOG_NAME_STEM=model_$(3)_$(4) CORNER=$(VIEWS_ORFS_CORNER.$(4)) VIEWS_DB=$(2) VIEWS_LIBERTY=$(VIEWS_LIBERTY) \
		VIEWS_SPEF=$(VIEWS_WORK)/$(1)/$(VIEWS_DESIGN)_$(4).spef VIEWS_SDC=$(VIEWS_WORK)/$(1)/work/model_$(3)_$(4).sdc \
		VIEWS_LIBRARY=$(1)_$(3)_$(4) VIEWS_MODEL=$(VIEWS_WORK)/$(1)/$(VIEWS_DESIGN)_$(3)_$(4).lib \
		VIEWS_ARRIVALS=$(VIEWS_WORK)/$(1)/work/arrivals_$(3)_$(4).tsv
	python3 flow/scripts/views_hold_model.py $(VIEWS_WORK)/$(1)/$(VIEWS_DESIGN)_$(3)_$(4).lib \
		$(VIEWS_WORK)/$(1)/work/arrivals_$(3)_$(4).tsv $(1)_$(3)_$(4)_hold \
		$(VIEWS_WORK)/$(1)/$(VIEWS_DESIGN)_$(3)_$(4)_hold.lib
	cp $$< $$@

# An SDC view for each corner, since a port delay refers to the register nearest the clock's mean arrival at that
# corner, as in sign-off. Both corners report clock latency and skew.
$(VIEWS_WORK)/$(1)/stamps/constraints_$(3)_$(4).hash: $(VIEWS_WORK)/$(1)/stamps/layout.done $(VIEWS_LIBERTY)/stamps/mend.done FORCE
	$$(call views_hash,$(1) constraints $(3) $(4),$(VIEWS_WORK)/$(1)/stamps/layout.hash flow/constraints/$(3).sdc \
		flow/constraints/common.sdc $(5) /opt/signoff/sdc.tcl flow/scripts/views_constraints.tcl \
		flow/scripts/views_libraries.tcl $(VIEWS_LIBERTY)/stamps/mend.hash,$$(VIEWS_TOOLS) $(4) $(subst ',,$(6)))

$(VIEWS_WORK)/$(1)/stamps/constraints_$(3)_$(4).done: $(VIEWS_WORK)/$(1)/stamps/constraints_$(3)_$(4).hash
	rm -f $$@
	$$(VIEWS_ORFS) $(6) WORK_HOME=$(VIEWS_WORK)/$(1)/work RUN_SCRIPT=$(abspath flow/scripts/views_constraints.tcl) \
		RUN_LOG_NAME_STEM=constraints_$(3)_$(4) CORNER=$(VIEWS_ORFS_CORNER.$(4)) VIEWS_DB=$(2) VIEWS_MODE=$(3) \
		VIEWS_LIBERTY=$(VIEWS_LIBERTY) \
		VIEWS_CORNER=$(4) VIEWS_SPEF=$(VIEWS_WORK)/$(1)/$(VIEWS_DESIGN)_$(4).spef \
		VIEWS_SDC_FILES='$(abspath flow/constraints/$(3).sdc flow/constraints/common.sdc $(5))' \
		VIEWS_SDC_OUT=$(VIEWS_WORK)/$(1)/$(VIEWS_DESIGN)_$(3)_$(4).sdc \
		VIEWS_CLOCKS=$(VIEWS_WORK)/$(1)/clocks_$(3)_$(4).txt
	cp $$< $$@

endef

$(eval $(call views_revision,$(VIEWS_DESIGN),$(VIEWS_BASE_DB),$(VIEWS_BASE_GDS),$(VIEWS_BASE_SDC),$(VIEWS_BASE_LIBS),$(VIEWS_BASE_SIGNOFF)))
$(eval $(call views_revision,$(VIEWS_ECO_NAME),$(VIEWS_ECO_DB),$(VIEWS_ECO_GDS),$(VIEWS_ECO_SDC),$(VIEWS_ECO_LIBS),$(VIEWS_ECO_SIGNOFF)))

views-base: $(VIEWS_WORK)/$(VIEWS_DESIGN)/stamps/read.done
views-eco: $(VIEWS_WORK)/$(VIEWS_ECO_NAME)/stamps/read.done
views: views-base views-eco

# READ CHECK
# Every view is read once in a fresh session, and the signal ports of the abstract, the models and the netlists must
# agree. Each netlist session times the netlist with the mode's SDC view at its corner, which must reproduce
# sign-off's worst slack into and out of the ports, and lists the port checks that the mode makes; each model must
# have an arc for every one of them. What each session read goes to read_check.log, and any failure fails the
# target.
# $(1) views folder, $(2) script views_$(2).tcl, $(3) session, $(4) settings
define views_read
$(VIEWS_ORFS) WORK_HOME=$(1)/work VIEWS_DIR=$(1) VIEWS_LIBERTY=$(VIEWS_LIBERTY) \
	RUN_SCRIPT=$(abspath flow/scripts/views_$(2).tcl) RUN_LOG_NAME_STEM=$(3) $(4) || \
	{ echo "FAIL  $(3), see $(1)/work/logs/asap7/match_slice/base/$(3).log" >> $(1)/read_check.log; exit 1; }
endef

# The netlist's sessions load the revision's further libraries, since its netlist may use their cells.
# $(1) views folder, $(2) further library settings, $(3) sign-off folder
define views_read_check
rm -rf $(1)/read_check.log $(1)/ports $(1)/timed
mkdir -p $(1)/ports $(1)/timed
$(call views_read,$(1),read_lef,read_lef,)
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(call views_read,$(1),read_netlist,read_netlist_$(mode)_$(corner),CORNER=$(VIEWS_ORFS_CORNER.$(corner)) \
		VIEWS_NETLIST=$(VIEWS_DESIGN).v VIEWS_SPEF=$(VIEWS_DESIGN)_$(corner).spef \
		VIEWS_SDC=$(VIEWS_DESIGN)_$(mode)_$(corner).sdc VIEWS_MODE=$(mode) VIEWS_SIGNOFF=$(3) \
		VIEWS_TIMED=$(1)/timed/$(mode)_$(corner).txt $(2))
))
$(call views_read,$(1),read_netlist,read_netlist_pg,CORNER=WC VIEWS_NETLIST=$(VIEWS_DESIGN)_pg.v \
	VIEWS_SPEF= VIEWS_SDC= $(2))
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(call views_read,$(1),read_liberty,read_liberty_$(mode)_$(corner),VIEWS_MODE=$(mode) VIEWS_CORNER=$(corner) \
		VIEWS_TIMED=$(1)/timed/$(mode)_$(corner).txt)
	$(call views_read,$(1),read_liberty,read_liberty_$(mode)_$(corner)_hold,VIEWS_MODE=$(mode) VIEWS_CORNER=$(corner) \
		VIEWS_MODEL=$(1)/$(VIEWS_DESIGN)_$(mode)_$(corner)_hold.lib VIEWS_TIMED=$(1)/timed/$(mode)_$(corner).txt)
))
klayout -b -r flow/scripts/views_read_gds.py -rd gds=$(1)/$(VIEWS_DESIGN).gds -rd design=$(VIEWS_DESIGN) \
	-rd log=$(1)/read_check.log || \
	{ echo "FAIL  $(1)/$(VIEWS_DESIGN).gds could not be read" >> $(1)/read_check.log; exit 1; }
cd $(1)/ports && for file in *.txt; do \
	cmp -s lef.txt $$file || \
		{ echo "FAIL  signal ports of $$file differ from the abstract's" | tee -a ../read_check.log; exit 1; }; \
done
echo "PASS  signal ports agree: $$(cd $(1)/ports && echo *.txt)" >> $(1)/read_check.log
endef

# BAD INPUTS
# The read check must fail on the shift model of release 1.0, written before the mend, and on each revision's SS
# SDC view read at FF, as release 1.0 wrote one SDC view for both corners.
VIEWS_BAD := $(VIEWS_WORK)/bad
VIEWS_BAD_MODEL := tests/cases/views/match_slice_shift_FF_release_1_0.lib.gz

define views_expect_fail
( $(VIEWS_ORFS) WORK_HOME=$(VIEWS_BAD)/work VIEWS_LIBERTY=$(VIEWS_LIBERTY) VIEWS_LOG=$(VIEWS_BAD)/$(2).log \
	VIEWS_PORTS=$(VIEWS_BAD)/ports RUN_SCRIPT=$(abspath flow/scripts/views_$(1).tcl) RUN_LOG_NAME_STEM=$(2) $(3) ) \
	> $(VIEWS_BAD)/$(2).out 2>&1 && { echo "$(2): the read check passed a bad input"; exit 1; } || true
grep '$(4)' $(VIEWS_BAD)/$(2).log
endef

views-bad: views
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/ports
	$(call views_expect_fail,read_liberty,model_1_0,VIEWS_DIR=$(VIEWS_WORK)/$(VIEWS_DESIGN) VIEWS_MODE=shift \
		VIEWS_CORNER=FF VIEWS_MODEL=$(abspath $(VIEWS_BAD_MODEL)) \
		VIEWS_TIMED=$(VIEWS_WORK)/$(VIEWS_DESIGN)/timed/shift_FF.txt,^FAIL .*release_1_0.lib.gz: arcs for the mode)
	$(call views_expect_fail,read_netlist,sdc_ss_at_ff_base,VIEWS_DIR=$(VIEWS_WORK)/$(VIEWS_DESIGN) CORNER=BC \
		VIEWS_NETLIST=$(VIEWS_DESIGN).v VIEWS_SPEF=$(VIEWS_DESIGN)_FF.spef VIEWS_SDC=$(VIEWS_DESIGN)_func_SS.sdc \
		VIEWS_MODE=func VIEWS_SIGNOFF=$(VIEWS_BASE_SIGNOFF) $(VIEWS_BASE_LIBS),^FAIL  $(VIEWS_DESIGN)_func_SS.sdc at FF)
	$(call views_expect_fail,read_netlist,sdc_ss_at_ff_eco,VIEWS_DIR=$(VIEWS_WORK)/$(VIEWS_ECO_NAME) CORNER=BC \
		VIEWS_NETLIST=$(VIEWS_DESIGN).v VIEWS_SPEF=$(VIEWS_DESIGN)_FF.spef VIEWS_SDC=$(VIEWS_DESIGN)_func_SS.sdc \
		VIEWS_MODE=func VIEWS_SIGNOFF=$(VIEWS_ECO_SIGNOFF) $(VIEWS_ECO_LIBS),^FAIL  $(VIEWS_DESIGN)_func_SS.sdc at FF)
	@echo "the views' read check failed on every bad input"
