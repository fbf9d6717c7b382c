PNR_VARIANT ?= base
PNR_WORK ?= $(abspath build/pnr)
PNR_STAMPS := $(PNR_WORK)/stamps/$(PNR_VARIANT)
PNR_RESULTS := $(PNR_WORK)/results/asap7/match_slice/$(PNR_VARIANT)
PNR_LOGS := $(PNR_WORK)/logs/asap7/match_slice/$(PNR_VARIANT)
PNR_REPORTS := $(PNR_WORK)/reports/asap7/match_slice/$(PNR_VARIANT)
# Run full-4, the signed-off base, ran its clock tree, global route and final stages on 4 threads.
PNR_THREADS ?= 4
# Detailed routing is most of the run and gets the machine's free cores; its result does not depend on the count.
PNR_ROUTE_THREADS ?= 14

# The placed database, its SDC and the synthesized netlist come from this folder, made by the flow up to placement
# unless another is given.
PNR_SOURCE ?= $(FLOW_RESULTS)
PNR_SOURCE_DONE ?= $(FLOW_STAMPS)/place.done
PNR_IMPORTS = 3_place.odb 3_place.sdc 1_2_yosys.v

# SETTINGS BY STAGE
# Repair sees the slow and the fast corner. The macros have a typical view only, which goes into both.
PNR_CORNERS = CORNERS='slow fast' SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# Margins in ps of the flow's timing repair after the tree and after global route. Sign-off's extraction of the
# routed design read about 2 ps less setup slack and 9 ps less hold slack than the flow's estimates at global route
# (run full-3); with these margins run full-4 signed off without the route repair's second detailed route.
PNR_SETUP_MARGIN ?= 5
PNR_HOLD_MARGIN ?= 12

# Timing repair after the tree is done by cts_repair.tcl, once the SDC has been read again.
PNR_CTS = PRE_CTS_TCL=$(abspath flow/scripts/cts_trunk.tcl) POST_CTS_TCL=$(abspath flow/scripts/cts_repair.tcl) \
	SKIP_CTS_REPAIR_TIMING=1 CTS_TRUNK_BUFFER=BUFx12_ASAP7_75t_R CTS_TRUNK_STEP=50 CTS_DELAY_BUFFER=BUFx2_ASAP7_75t_R CTS_DELAY_STEP=25 CTS_EGRESS_LATE=15 CTS_BALANCE_TOLERANCE=10 \
	CTS_BUF_LIST='BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R' CTS_MACRO_BUFFER=BUFx12_ASAP7_75t_R \
	SETUP_SLACK_MARGIN=$(PNR_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(PNR_HOLD_MARGIN)

# Slew is repaired after global routing with a 20% margin, because extraction read up to 6% more than the global
# routes on long wires (run full-2).
PNR_ROUTE = PRE_GLOBAL_ROUTE_TCL=$(abspath flow/scripts/route_layers.tcl) \
	POST_GLOBAL_ROUTE_TCL=$(abspath flow/scripts/grt_repair.tcl) SLEW_MARGIN=20

# The routed database is repaired once more on its own extraction (route_repair.tcl): margins in ps.
PNR_ROUTE_REPAIR = ROUTE_REPAIR_SETUP_MARGIN=3 ROUTE_REPAIR_HOLD_MARGIN=5 ROUTE_REPAIR_CLOCK_SLEW=90 \
	ROUTE_REPAIR_CLOCK_BUFFER=BUFx12_ASAP7_75t_R ROUTE_REPAIR_FILL_CELLS='$$(FILL_CELLS)' \
	ROUTE_REPAIR_THREADS=$(PNR_ROUTE_THREADS)

PNR_SETTINGS = $(PNR_CORNERS) $(PNR_CTS) $(PNR_ROUTE)

PNR_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(PNR_WORK) \
	FLOW_VARIANT=$(PNR_VARIANT) NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	SKIP_REPORT_METRICS=$(SKIP_REPORT_METRICS) $(PNR_SETTINGS)

# STAGE INPUTS
# As in the flow up to placement, a stage runs again only when the content of its inputs or settings changes.
PNR_IMPORT_INPUTS = $(addprefix $(PNR_SOURCE)/,$(PNR_IMPORTS))
PNR_CTS_INPUTS = $(PNR_STAMPS)/import.hash flow/scripts/cts_trunk.tcl flow/scripts/cts_repair.tcl \
	$(wildcard flow/constraints/*.sdc) /opt/signoff/sdc.tcl
PNR_GRT_INPUTS = $(PNR_STAMPS)/cts.hash flow/scripts/route_layers.tcl flow/scripts/grt_repair.tcl
PNR_ROUTE_INPUTS = $(PNR_STAMPS)/grt.hash
PNR_ROUTE_REPAIR_INPUTS = $(PNR_STAMPS)/route.hash flow/scripts/route_names.tcl flow/scripts/route_extract.tcl \
	flow/scripts/route_repair.tcl flow/scripts/route_repair_fill.tcl eco/eco_route.py \
	flow/scripts/route_layers.tcl \
	$(wildcard flow/constraints/*.sdc) /opt/signoff/sdc.tcl
PNR_FINAL_INPUTS = $(PNR_STAMPS)/route_repair.hash
PNR_GDS_INPUTS = $(PNR_STAMPS)/final.hash
PNR_TOOLS = $(FLOW_DONT_USE) $(shell openroad -version) $(shell klayout -v)

.PHONY: pnr-import cts grt route route-repair final gds eco-trial

define pnr_hash
	@mkdir -p $(PNR_STAMPS)
	$(call flow_hash,$(1),$(2),$(3))
endef

$(PNR_STAMPS)/import.hash: $(PNR_SOURCE_DONE) FORCE
	$(call pnr_hash,import,$(PNR_IMPORT_INPUTS),)

$(PNR_STAMPS)/cts.hash: $(PNR_STAMPS)/import.done FORCE
	$(call pnr_hash,cts,$(PNR_CTS_INPUTS),$(PNR_TOOLS) $(subst ',,$(PNR_CORNERS) $(PNR_CTS)))

$(PNR_STAMPS)/grt.hash: $(PNR_STAMPS)/cts.done FORCE
	$(call pnr_hash,grt,$(PNR_GRT_INPUTS),$(PNR_TOOLS) $(PNR_ROUTE))

$(PNR_STAMPS)/route.hash: $(PNR_STAMPS)/grt.done FORCE
	$(call pnr_hash,route,$(PNR_ROUTE_INPUTS),$(PNR_TOOLS))

$(PNR_STAMPS)/route_repair.hash: $(PNR_STAMPS)/route.done FORCE
	$(call pnr_hash,route repair,$(PNR_ROUTE_REPAIR_INPUTS),$(PNR_TOOLS) $(subst ',,$(PNR_ROUTE_REPAIR)))

$(PNR_STAMPS)/final.hash: $(PNR_STAMPS)/route_repair.done FORCE
	$(call pnr_hash,final,$(PNR_FINAL_INPUTS),$(PNR_TOOLS))

$(PNR_STAMPS)/gds.hash: $(PNR_STAMPS)/final.done FORCE
	$(call pnr_hash,gds,$(PNR_GDS_INPUTS),$(PNR_TOOLS))

# STAGES
$(PNR_STAMPS)/import.done: $(PNR_STAMPS)/import.hash
	rm -f $@
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_IMPORT_INPUTS) $(PNR_RESULTS)/
	cp $< $@

$(PNR_STAMPS)/cts.done: $(PNR_STAMPS)/cts.hash
	rm -f $@
	$(PNR_ORFS) clean_cts
	$(PNR_ORFS) do-4_1_cts do-4_cts
	cp $< $@

# Global routing stops on overflow, so a congested run ends here.
$(PNR_STAMPS)/grt.done: $(PNR_STAMPS)/grt.hash
	rm -f $@
	$(PNR_ORFS) clean_route
	$(PNR_ORFS) do-5_1_grt
	cp $< $@

$(PNR_STAMPS)/route.done: $(PNR_STAMPS)/route.hash
	rm -f $@
	$(PNR_ORFS) NUM_CORES=$(PNR_ROUTE_THREADS) do-5_2_route
	$(PNR_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# The repair reads the filled database of the route stage and writes 5_route.odb again, so it can run again. Nets
# named like an instance are renamed first (route_names.tcl). Where it repairs, eco/eco_route.py routes the touched
# nets alone, as for the ECO, and route_repair_fill.tcl fills.
$(PNR_STAMPS)/route_repair.done: $(PNR_STAMPS)/route_repair.hash
	rm -f $@
	$(PNR_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/route_names.tcl) RUN_LOG_NAME_STEM=5_4_route_names
	$(PNR_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/route_extract.tcl) RUN_LOG_NAME_STEM=5_4_route_extract
	$(PNR_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/route_repair.tcl) RUN_LOG_NAME_STEM=5_4_route_repair \
		$(PNR_ROUTE_REPAIR)
	if test -f $(PNR_RESULTS)/5_4_repair_placed.odb; then \
		set -o pipefail; openroad -python -no_splash -exit eco/eco_route.py --prefix 5_4_repair \
			--results $(PNR_RESULTS) --start $(PNR_RESULTS)/5_3_named.odb --reports $(PNR_REPORTS) \
			--threads $(PNR_ROUTE_THREADS) --end-iteration 24 2>&1 | tee $(PNR_LOGS)/5_4_repair_route.log && \
		$(PNR_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/route_repair_fill.tcl) RUN_LOG_NAME_STEM=5_4_route_repair_fill \
			$(PNR_ROUTE_REPAIR); \
	fi
	cp $< $@

$(PNR_STAMPS)/final.done: $(PNR_STAMPS)/final.hash
	rm -f $@ $(PNR_RESULTS)/6_*
	$(PNR_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $< $@

$(PNR_STAMPS)/gds.done: $(PNR_STAMPS)/gds.hash
	rm -f $@
	$(PNR_ORFS) do-gds
	cp $< $@

pnr-import: $(PNR_STAMPS)/import.done
cts: $(PNR_STAMPS)/cts.done
grt: $(PNR_STAMPS)/grt.done
route: $(PNR_STAMPS)/route.done
route-repair: $(PNR_STAMPS)/route_repair.done
final: $(PNR_STAMPS)/final.done
gds: $(PNR_STAMPS)/gds.done

# ECO TRIAL
# Hold repair at 10 ps of hold uncertainty and data transition repair at 100 ps on the routed database, counting
# the cells that it adds and moves.
eco-trial: $(PNR_STAMPS)/final.done
	$(PNR_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_trial.tcl) RUN_LOG_NAME_STEM=eco_trial \
		ECO_DB=$(PNR_RESULTS)/6_final.odb ECO_SPEF=$(PNR_RESULTS)/6_final.spef \
		ECO_HOLD_UNCERTAINTY=10 ECO_MAX_TRANSITION=100
