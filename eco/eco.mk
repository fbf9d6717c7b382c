ECO_VARIANT ?= eco
ECO_WORK ?= $(PNR_WORK)
ECO_STAMPS := $(ECO_WORK)/stamps/$(ECO_VARIANT)
ECO_RESULTS := $(ECO_WORK)/results/asap7/match_slice/$(ECO_VARIANT)
ECO_LOGS := $(ECO_WORK)/logs/asap7/match_slice/$(ECO_VARIANT)
ECO_REPORTS := $(ECO_WORK)/reports/asap7/match_slice/$(ECO_VARIANT)
ECO_ROUTE_THREADS ?= 14

# The ECO starts from the base's final database and sign-off's extraction of it, so that the repairs see the
# parasitics that sign-off judged. A sign-off run of the base must therefore come first.
ECO_START ?= $(PNR_WORK)/results/asap7/match_slice/base/6_final.odb
ECO_START_DONE ?= $(PNR_WORK)/stamps/base/final.done
ECO_SPEF_DIR ?= $(abspath build/signoff/match_slice/parasitics)
ECO_SPEF = $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef

# SETTINGS BY STEP
# Margins are in ps (slew in percent) on top of the targets in eco/targets.sdc. ORFS erases the variables of other
# stages in some steps (FILL_CELLS and DETAILED_ROUTE_END_ITERATION in the fill step), so the ECO names its own.
ECO_SLEW_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 0
ECO_SETTINGS = ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
# The last attempt of the route stops at pass 24, the others at pass 8 (eco_route.py's default): on b13 the count of
# violations reached 17 at pass 7 and stayed there to pass 64, and some passes took 1.5 min however few nets were left. The thread count does not enter the stamp, as for the base.
ECO_ROUTE_END_ITERATION = 24

# Fill after the route and after the second round. The placer fills a gap beside an SLVT cell only with SLVT
# fillers, so every threshold voltage that the ECO may place has its fillers here.
ECO_FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
	$(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
ECO_FILL_SETTINGS = ECO_FILL_CELLS='$(ECO_FILL_CELLS)'

# The second round, on the routed database, swaps threshold voltages only: margins in ps and percent.
ECO_VT_SETUP_MARGIN ?= 5
ECO_VT_SLEW_MARGIN ?= 2
ECO_VT_SETTINGS = ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_VT_SLEW_MARGIN=$(ECO_VT_SLEW_MARGIN)
# Both rounds may give a driver that is LVT already its SLVT twin, so they and the final steps load SLVT too.
ECO_VT_LIBS = ASAP7_USE_VT='RVT LVT SLVT'

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_WORK) \
	FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	SKIP_REPORT_METRICS=$(SKIP_REPORT_METRICS) $(PNR_SETTINGS)

# STAGE INPUTS
# The extraction enters by a digest without its *DATE line, so that a new sign-off run of an unchanged base, which
# writes the same extraction with a new date, does not make the ECO run again.
ECO_SPEF_SUM = $(ECO_STAMPS)/spef.sum
ECO_INPUTS = $(ECO_START) $(ECO_SPEF_SUM) eco/eco.tcl eco/targets.sdc $(wildcard flow/constraints/*.sdc) \
	flow/scripts/route_layers.tcl /opt/signoff/sdc.tcl
ECO_ROUTE_INPUTS = $(ECO_STAMPS)/eco.hash eco/eco_route.py
ECO_FILL_INPUTS = $(ECO_STAMPS)/route.hash eco/eco_fill.tcl eco/targets.sdc $(wildcard flow/constraints/*.sdc)
ECO_VT_INPUTS = $(ECO_STAMPS)/fill.hash eco/eco_vt.tcl
ECO_FINAL_INPUTS = $(ECO_STAMPS)/vt.hash

.PHONY: eco eco-repair eco-route eco-fill eco-vt eco-changes

$(ECO_STAMPS)/eco.hash: $(ECO_START_DONE) FORCE
	@for spef in $(ECO_SPEF); do test -f $$spef || { echo "$$spef: no sign-off extraction of the base"; exit 1; }; done
	@mkdir -p $(ECO_STAMPS)
	@for spef in $(ECO_SPEF); do echo "$$(basename $$spef) $$(grep -v '^\*DATE' $$spef | sha256sum)"; done > $(ECO_SPEF_SUM)
	$(call flow_hash,eco,$(ECO_INPUTS),$(PNR_TOOLS) $(ECO_SETTINGS) $(subst ',,$(ECO_VT_LIBS)))

$(ECO_STAMPS)/route.hash: $(ECO_STAMPS)/eco.done FORCE
	$(call flow_hash,eco route,$(ECO_ROUTE_INPUTS),$(PNR_TOOLS) $(ECO_ROUTE_END_ITERATION))

$(ECO_STAMPS)/fill.hash: $(ECO_STAMPS)/route.done FORCE
	$(call flow_hash,eco fill,$(ECO_FILL_INPUTS),$(PNR_TOOLS) $(subst ',,$(ECO_FILL_SETTINGS) $(ECO_VT_LIBS)))

$(ECO_STAMPS)/vt.hash: $(ECO_STAMPS)/fill.done FORCE
	$(call flow_hash,eco vt,$(ECO_VT_INPUTS),$(PNR_TOOLS) $(ECO_VT_SETTINGS) $(subst ',,$(ECO_FILL_SETTINGS) $(ECO_VT_LIBS)))

$(ECO_STAMPS)/final.hash: $(ECO_STAMPS)/vt.done FORCE
	$(call flow_hash,eco final,$(ECO_FINAL_INPUTS),$(PNR_TOOLS))

# STAGES
# eco.tcl repairs, legalises and global-routes, and writes 6_1_eco_placed.odb with its DEF, global routes, the
# touched nets' names and the SDC. eco_route.py routes the touched nets alone, in a scratch session where every other
# net's wires are fixed, copies their wires into that database and writes it as 6_1_eco_route.odb, before fill.
# eco_fill.tcl fills and extracts it and writes 6_1_fill.odb, kept as 6_1_eco.odb with its extraction
# 6_1_eco.spef. eco_vt.tcl then swaps threshold voltages on it and writes 6_1_fill.odb, which the flow's final
# report and GDS steps read as for the base.
$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco.hash
	rm -f $@
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) $(ECO_VT_LIBS) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=6_1_eco \
		ECO_START_DB=$(abspath $(ECO_START)) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
		ECO_TARGETS_SDC=$(abspath eco/targets.sdc) $(ECO_SETTINGS)
	cp $< $@

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.hash
	rm -f $@ $(ECO_RESULTS)/6_1_eco_route.odb
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	set -o pipefail; openroad -python -no_splash -exit eco/eco_route.py --results $(ECO_RESULTS) --start $(abspath $(ECO_START)) \
		--reports $(ECO_REPORTS) --threads $(ECO_ROUTE_THREADS) --end-iteration $(ECO_ROUTE_END_ITERATION) \
		2>&1 | tee $(ECO_LOGS)/6_1_eco_route.log
	cp $< $@

$(ECO_STAMPS)/fill.done: $(ECO_STAMPS)/fill.hash
	rm -f $@ $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_eco.odb $(ECO_RESULTS)/6_1_eco.spef
	$(ECO_ORFS) $(ECO_VT_LIBS) run RUN_SCRIPT=$(abspath eco/eco_fill.tcl) RUN_LOG_NAME_STEM=6_1_eco_fill \
		ECO_FILL_START_DB=$(ECO_RESULTS)/6_1_eco_route.odb ECO_TARGETS_SDC=$(abspath eco/targets.sdc) \
		$(ECO_FILL_SETTINGS)
	mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_eco.odb
	cp $< $@

$(ECO_STAMPS)/vt.done: $(ECO_STAMPS)/vt.hash
	rm -f $@ $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) $(ECO_VT_LIBS) run RUN_SCRIPT=$(abspath eco/eco_vt.tcl) RUN_LOG_NAME_STEM=6_1_eco_vt \
		ECO_VT_START_DB=$(ECO_RESULTS)/6_1_eco.odb ECO_VT_SPEF=$(ECO_RESULTS)/6_1_eco.spef \
		ECO_TARGETS_SDC=$(abspath eco/targets.sdc) $(ECO_VT_SETTINGS) $(ECO_FILL_SETTINGS)
	cp $< $@

$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.hash
	rm -f $@ $(ECO_RESULTS)/6_final.*
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) $(ECO_VT_LIBS) do-6_report
	$(ECO_ORFS) $(ECO_VT_LIBS) do-gds
	cp $< $@

eco-repair: $(ECO_STAMPS)/eco.done
eco-route: $(ECO_STAMPS)/route.done
eco-fill: $(ECO_STAMPS)/fill.done
eco-vt: $(ECO_STAMPS)/vt.done
eco: $(ECO_STAMPS)/final.done

# CHANGE LIST
ECO_RUN ?= make eco
eco-changes: $(ECO_STAMPS)/final.done
	openroad -python -no_splash -exit eco/list_changes.py --start $(ECO_START) --eco $(ECO_RESULTS)/6_final.odb \
		--steps $(ECO_RESULTS)/6_1_eco_steps.tsv --swaps $(ECO_RESULTS)/6_1_eco_swaps.tsv $(ECO_RESULTS)/6_1_eco_vt_swaps.tsv --run '$(ECO_RUN)' --out eco/changes.csv
