TOP_WORK ?= $(abspath build/top)
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/results
TOP_REPORTS := $(TOP_WORK)/reports
TOP_LOGS := $(TOP_WORK)/logs
TOP_THREADS ?= 4

# BLOCK VIEWS
# The top reads the ECO revision's abstract and GDS by default. Both can be set on the command line.
TOP_VIEWS ?= $(abspath build/views/match_slice_eco)
TOP_LEF ?= $(TOP_VIEWS)/match_slice.lef
TOP_GDS ?= $(TOP_VIEWS)/match_slice.gds
TOP_BLOCK := match_slice
TOP_DESIGN := trial_top
TOP_MACROS := 13

# FLOORPLAN
# Margin and channel in um. The channel keeps the lower slice's north edge 4.32 um off the upper one's south edge,
# which puts both slice origins on the 8.64 um grid.
TOP_GRID := 8.64
TOP_MARGIN ?= 8.64
TOP_CHANNEL ?= 4.32

TOP_ENV = TOP_RESULTS=$(TOP_RESULTS) TOP_REPORTS=$(TOP_REPORTS) TOP_SCRIPTS=$(abspath flow/top) \
	TOP_LEF=$(TOP_LEF) TOP_NETLIST=$(TOP_RESULTS)/$(TOP_DESIGN).v TOP_DESIGN=$(TOP_DESIGN) TOP_BLOCK=$(TOP_BLOCK) \
	TOP_GRID=$(TOP_GRID) TOP_MARGIN=$(TOP_MARGIN) TOP_CHANNEL=$(TOP_CHANNEL) TOP_THREADS=$(TOP_THREADS)
TOP_SETTINGS = $(shell openroad -version) $(shell klayout -v) $(TOP_GRID) $(TOP_MARGIN) $(TOP_CHANNEL)
TOP_TEMPLATE := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
TOP_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# $(1) stage, $(2) script, $(3) tool
define top_run
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS) $(TOP_RESULTS)
	start=$$(date +%s); \
	env $(TOP_ENV) $(3) -no_splash -exit $(2) > $(TOP_LOGS)/$(1).log 2>&1 || \
		{ tail -20 $(TOP_LOGS)/$(1).log; echo "FAIL  $(1), see $(TOP_LOGS)/$(1).log"; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(TOP_LOGS)/$(1).log
endef

define top_hash
	@mkdir -p $(TOP_STAMPS)
	$(call flow_hash,$(1),$(2),$(3))
endef

.PHONY: top top-check-power top-check-power-bad top-check-gds-bad top-picture

# STAGE INPUTS
$(TOP_STAMPS)/netlist.hash: $(TOP_LEF) FORCE
	$(call top_hash,top netlist,$(TOP_LEF) flow/top/netlist.py,)

$(TOP_STAMPS)/floorplan.hash: $(TOP_STAMPS)/netlist.done FORCE
	$(call top_hash,top floorplan,$(TOP_STAMPS)/netlist.hash flow/top/floorplan.tcl flow/top/pdn.tcl \
		flow/top/check_power.py,$(TOP_SETTINGS))

$(TOP_STAMPS)/pins.hash: $(TOP_STAMPS)/floorplan.done FORCE
	$(call top_hash,top pins,$(TOP_STAMPS)/floorplan.hash flow/top/pins.tcl,$(TOP_SETTINGS))

$(TOP_STAMPS)/global_route.hash: $(TOP_STAMPS)/pins.done FORCE
	$(call top_hash,top global route,$(TOP_STAMPS)/pins.hash flow/top/global_route.tcl,$(TOP_SETTINGS))

$(TOP_STAMPS)/route.hash: $(TOP_STAMPS)/global_route.done FORCE
	$(call top_hash,top route,$(TOP_STAMPS)/global_route.hash flow/top/detail_route.tcl,$(TOP_SETTINGS))

$(TOP_STAMPS)/gds.hash: $(TOP_STAMPS)/route.done $(TOP_GDS) FORCE
	$(call top_hash,top gds,$(TOP_STAMPS)/route.hash $(TOP_GDS) $(TOP_TEMPLATE) $(FLOW_HOME)/util/def2stream.py \
		flow/top/read_gds.py,$(TOP_SETTINGS))

# STAGES
$(TOP_STAMPS)/netlist.done: $(TOP_STAMPS)/netlist.hash
	rm -f $@
	@mkdir -p $(TOP_RESULTS)
	python3 flow/top/netlist.py --lef $(TOP_LEF) --cell $(TOP_BLOCK) --top $(TOP_DESIGN) \
		--out $(TOP_RESULTS)/$(TOP_DESIGN).v
	cp $< $@

# The power grid is built with the floorplan, and every supply pin shape of both slices must have vias from it.
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash
	rm -f $@
	$(call top_run,1_floorplan,flow/top/floorplan.tcl,openroad)
	$(MAKE) --no-print-directory top-check-power
	cp $< $@

$(TOP_STAMPS)/pins.done: $(TOP_STAMPS)/pins.hash
	rm -f $@
	$(call top_run,2_pins,flow/top/pins.tcl,openroad)
	cp $< $@

$(TOP_STAMPS)/global_route.done: $(TOP_STAMPS)/global_route.hash
	rm -f $@
	$(call top_run,3_global_route,flow/top/global_route.tcl,openroad)
	cp $< $@

# The route passes with no violation left, an access point on every pin and no antenna violation.
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash
	rm -f $@
	$(call top_run,4_route,flow/top/detail_route.tcl,openroad)
	grep -E '^#macroNoAp += 0$$' $(TOP_LOGS)/4_route.log
	grep -E '^#stdCellPinNoAp += 0$$' $(TOP_LOGS)/4_route.log
	tail -1 <(grep 'Number of violations' $(TOP_LOGS)/4_route.log) | grep -E 'Number of violations = 0\.$$'
	grep -E 'ANT-0002\] Found 0 net violations' $(TOP_LOGS)/4_route.log
	grep -E 'ANT-0001\] Found 0 pin violations' $(TOP_LOGS)/4_route.log
	grep -E '^signal nets without wires: 0$$' $(TOP_LOGS)/4_route.log
	cp $< $@

# def2stream fails on any cell without layout other than the fakeram stubs, which the kit ships empty.
$(TOP_STAMPS)/gds.done: $(TOP_STAMPS)/gds.hash
	rm -f $@
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_TEMPLATE) \
		--output $(TOP_RESULTS)/klayout.lyt --lef-files $(TOP_TECH_LEF) $(TOP_LEF) --reference-dir $(TOP_RESULTS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP_DESIGN) -rd in_def=$(TOP_RESULTS)/4_route.def \
		-rd in_files=$(TOP_GDS) -rd seal_file= -rd layer_map= -rd tech_file=$(TOP_RESULTS)/klayout.lyt \
		-rd out_file=$(TOP_RESULTS)/$(TOP_DESIGN).gds -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/5_gds.log 2>&1 || \
		{ tail -20 $(TOP_LOGS)/5_gds.log; exit 1; }
	klayout -b -r flow/top/read_gds.py -rd gds=$(TOP_RESULTS)/$(TOP_DESIGN).gds -rd top=$(TOP_DESIGN) \
		-rd block=$(TOP_BLOCK) -rd expected_slices=2 -rd expected_macros=$(TOP_MACROS) | tee $(TOP_LOGS)/read_gds.log; \
		test $${PIPESTATUS[0]} -eq 0
	cp $< $@

top: $(TOP_STAMPS)/gds.done

# CHECKS
top-check-power:
	openroad -python -no_splash -exit flow/top/check_power.py $(TOP_RESULTS)/1_floorplan.odb \
		| tee $(TOP_REPORTS)/power.rpt; test $${PIPESTATUS[0]} -eq 0

# The supply check must fail on a grid that leaves out u1, and name u1's pins.
top-check-power-bad: $(TOP_STAMPS)/netlist.done
	rm -rf $(TOP_WORK)/bad/power
	mkdir -p $(TOP_WORK)/bad/power
	env $(TOP_ENV) TOP_RESULTS=$(TOP_WORK)/bad/power TOP_GRID_INSTANCES=u0 \
		openroad -no_splash -exit flow/top/floorplan.tcl > $(TOP_WORK)/bad/power/floorplan.log 2>&1
	openroad -python -no_splash -exit flow/top/check_power.py $(TOP_WORK)/bad/power/1_floorplan.odb \
		> $(TOP_WORK)/bad/power/check.log; test $$? -eq 1
	grep '^FAIL  u1/VDD M6' $(TOP_WORK)/bad/power/check.log
	grep '^FAIL  u1/VSS M6' $(TOP_WORK)/bad/power/check.log
	! grep '^FAIL  u0/' $(TOP_WORK)/bad/power/check.log

# The read-back must fail on the top's GDS streamed without the block's.
top-check-gds-bad: $(TOP_STAMPS)/route.done
	rm -rf $(TOP_WORK)/bad/gds
	mkdir -p $(TOP_WORK)/bad/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_TEMPLATE) \
		--output $(TOP_RESULTS)/klayout.lyt --lef-files $(TOP_TECH_LEF) $(TOP_LEF) --reference-dir $(TOP_RESULTS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP_DESIGN) -rd in_def=$(TOP_RESULTS)/4_route.def \
		-rd in_files= -rd seal_file= -rd layer_map= -rd tech_file=$(TOP_RESULTS)/klayout.lyt \
		-rd out_file=$(TOP_WORK)/bad/gds/$(TOP_DESIGN).gds -r $(FLOW_HOME)/util/def2stream.py \
		> $(TOP_WORK)/bad/gds/stream.log 2>&1; test $$? -ne 0
	klayout -b -r flow/top/read_gds.py -rd gds=$(TOP_WORK)/bad/gds/$(TOP_DESIGN).gds -rd top=$(TOP_DESIGN) \
		-rd block=$(TOP_BLOCK) -rd expected_slices=2 -rd expected_macros=$(TOP_MACROS) \
		> $(TOP_WORK)/bad/gds/check.log; test $$? -eq 1
	grep '^FAIL  .*cell $(TOP_BLOCK) has no layout' $(TOP_WORK)/bad/gds/check.log
	grep '^FAIL  .*0 fakeram instances in $(TOP_BLOCK), expected $(TOP_MACROS)' $(TOP_WORK)/bad/gds/check.log

# PICTURE
# The merged GDS drawn with the kit's layer properties, routing layers only.
top-picture: $(TOP_STAMPS)/gds.done
	klayout -zz -r flow/top/picture.py -rd gds=$(TOP_RESULTS)/$(TOP_DESIGN).gds \
		-rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(TOP_RESULTS)/$(TOP_DESIGN).png
	test -s $(TOP_RESULTS)/$(TOP_DESIGN).png
