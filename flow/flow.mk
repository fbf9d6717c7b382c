FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(abspath build/flow)
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/match_slice/base
FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_THREADS ?= 8
FLOW_GLOBAL_PLACED := $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_PLACED := $(FLOW_RESULTS)/3_place.odb

# SETTINGS ON THE COMMAND LINE
# The platform assigns DONT_USE_CELLS after the design's config.mk, so ours goes on ORFS's command line. It frees
# ICG (instantiated in the RTL) and SDFH (the scan flops), and bars DFFHQx4, which has no scan twin.
# GPL_TIMING_DRIVEN=0 places without timing, and SKIP_REPORT_METRICS=1 leaves out the stage reports, for CI.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
GPL_TIMING_DRIVEN ?= 1
SKIP_REPORT_METRICS ?= 0

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) \
	SKIP_REPORT_METRICS=$(SKIP_REPORT_METRICS)

# STAGE INPUTS
# A stage runs again when the content of its inputs changes: its hash file is rewritten only then, and make
# compares the dates of the hash files alone. Inputs go in by file name and content, without their folder, so that
# a build folder can move without running its stages again. Synthesis reads config.mk up to its floorplan section,
# the floorplan up to its placement section, and placement all of it.
FLOW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_YOSYS_INPUTS = design.json $(FLOW_RTL) $(FLOW_STAMPS)/config_synth.mk flow/scripts/synth_names.tcl
FLOW_SYNTH_INPUTS = $(FLOW_STAMPS)/yosys.hash $(wildcard flow/constraints/*.sdc) flow/scripts/scan_flops.tcl
FLOW_FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth.hash $(FLOW_STAMPS)/config_floorplan.mk flow/scripts/outline.tcl \
	flow/scripts/scan_tie.tcl flow/scripts/macros.tcl flow/scripts/pdn.tcl
FLOW_GLOBAL_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.hash flow/config.mk flow/scripts/scan_chains.tcl \
	flow/scripts/pins.tcl flow/scripts/scan_pins.tcl flow/scripts/global_connect.tcl
FLOW_PLACE_INPUTS = $(FLOW_STAMPS)/global_place.hash flow/scripts/scan_enable_tree.tcl flow/scripts/global_connect.tcl
FLOW_SETTINGS = $(FLOW_DONT_USE) $(shell yosys -V) $(shell openroad -version)

define flow_hash
	@mkdir -p $(FLOW_STAMPS)
	@{ for file in $(2); do basename "$$file"; cat "$$file"; done; echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

.PHONY: synth floorplan global-place place flow-ci flow-check flow-report check-floorplan check-floorplan-bad FORCE

$(FLOW_STAMPS)/config_synth.mk $(FLOW_STAMPS)/config_floorplan.mk: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@sed '/^# FLOORPLAN/,$$d' flow/config.mk > $(FLOW_STAMPS)/config_synth.mk
	@sed '/^# PLACEMENT/,$$d' flow/config.mk > $(FLOW_STAMPS)/config_floorplan.mk

$(FLOW_STAMPS)/yosys.hash: $(FLOW_STAMPS)/config_synth.mk FORCE
	$(call flow_hash,yosys,$(FLOW_YOSYS_INPUTS),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/synth.hash: $(FLOW_STAMPS)/yosys.done FORCE
	$(call flow_hash,synth,$(FLOW_SYNTH_INPUTS),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/synth.done $(FLOW_STAMPS)/config_floorplan.mk FORCE
	$(call flow_hash,floorplan,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/global_place.hash: $(FLOW_STAMPS)/floorplan.done FORCE
	$(call flow_hash,global_place,$(FLOW_GLOBAL_PLACE_INPUTS),$(FLOW_SETTINGS) GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN))

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/global_place.done FORCE
	$(call flow_hash,place,$(FLOW_PLACE_INPUTS),$(FLOW_SETTINGS))

# STAGES
# Synthesis proper runs again for the RTL and the settings, and reading the SDC into the netlist for the
# constraints alone.
$(FLOW_STAMPS)/yosys.done: $(FLOW_STAMPS)/yosys.hash
	rm -f $@
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $< $@

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	rm -f $@
	cp flow/constraints/synth.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $< $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash
	rm -f $@
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	cp $< $@

$(FLOW_STAMPS)/global_place.done: $(FLOW_STAMPS)/global_place.hash
	rm -f $@
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory flow-check FLOW_CHECK_DB=$(FLOW_GLOBAL_PLACED) FLOW_CHECK_LEGAL=0
	cp $< $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash
	rm -f $@
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory flow-check
	cp $< $@

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
global-place: $(FLOW_STAMPS)/global_place.done
place: $(FLOW_STAMPS)/place.done

# CHECKS
# flow-check fails on an unconstrained endpoint or a constraint that matches nothing in any mode, and on an
# illegal macro or an unconnected supply. The cells themselves are held to legal sites only after detailed
# placement.
FLOW_CHECK_DB ?= $(FLOW_PLACED)
FLOW_CHECK_LEGAL ?= 1

flow-check:
	for mode in flow func shift; do \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/check_constraints.tcl) RUN_LOG_NAME_STEM=check_$$mode \
			FLOW_CHECK_MODE=$$mode FLOW_CHECK_DB=$(FLOW_CHECK_DB) || exit 1; \
	done
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/check_layout.tcl) RUN_LOG_NAME_STEM=check_layout \
		FLOW_CHECK_DB=$(FLOW_CHECK_DB) FLOW_CHECK_LEGAL=$(FLOW_CHECK_LEGAL)

check-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py $(if $(filter 0,$(FLOW_CHECK_LEGAL)),--global-placement) \
		--floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_CHECK_DB) --settings flow/config.mk

# The same check must fail on settings that break the targets, and for the reasons planted in them.
check-floorplan-bad:
	openroad -python -no_splash -exit scripts/check_floorplan.py $(if $(filter 0,$(FLOW_CHECK_LEGAL)),--global-placement) \
		--floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_CHECK_DB) \
		--settings tests/cases/floorplan_bad.mk > $(FLOW_WORK)/check_floorplan_bad.log; test $$? -eq 1
	grep '^FAIL  routing layers M2 to M9' $(FLOW_WORK)/check_floorplan_bad.log
	grep '^FAIL  FLOORPLAN_UTILIZATION 60' $(FLOW_WORK)/check_floorplan_bad.log

# CI: the flow through global placement without timing, and the floorplan check on its database.
flow-ci:
	$(MAKE) --no-print-directory global-place GPL_TIMING_DRIVEN=0 SKIP_REPORT_METRICS=1
	$(MAKE) --no-print-directory check-floorplan FLOW_CHECK_DB=$(FLOW_GLOBAL_PLACED) FLOW_CHECK_LEGAL=0
	$(MAKE) --no-print-directory check-floorplan-bad FLOW_CHECK_DB=$(FLOW_GLOBAL_PLACED) FLOW_CHECK_LEGAL=0

# Timing, paths and cell counts of the placed design.
flow-report:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_timing.tcl) RUN_LOG_NAME_STEM=report_place \
		FLOW_REPORT_DB=$(FLOW_PLACED) FLOW_REPORT_SDC=$(FLOW_RESULTS)/3_place.sdc
