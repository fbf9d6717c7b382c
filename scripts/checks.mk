FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

CHECKS_WORK := build/checks
CHECKS_RESULTS := build/flow/results/asap7/match_slice/base
CHECKS_PNR_RESULTS := build/pnr/results/asap7/match_slice/base
CHECKS_CASES := tests/cases/checks
CHECKS_OPENROAD := openroad -no_splash -exit
CHECKS_PYTHON := openroad -python -no_splash -exit

# INPUTS
# The latest stage database, and the final netlist once there is one, else a netlist written from that database.
CHECKS_STAGES := $(wildcard $(foreach stage,2_floorplan 3_place,$(CHECKS_RESULTS)/$(stage).odb) \
	$(foreach stage,4_cts 5_route 6_final,$(CHECKS_PNR_RESULTS)/$(stage).odb))
CHECKS_DB ?= $(lastword $(CHECKS_STAGES))
CHECKS_DB_NETLIST := $(CHECKS_WORK)/netlists/$(subst /,_,$(CHECKS_DB:.odb=.v))
CHECKS_NETLIST ?= $(if $(filter %/6_final.odb,$(CHECKS_DB)),$(CHECKS_DB:.odb=.v),$(CHECKS_DB_NETLIST))
CHECKS_SPEF ?= $(wildcard $(CHECKS_PNR_RESULTS)/6_final.spef)
CHECKS_STIMULUS ?= $(foreach case,basic span workload,tests/cases/$(case)/stimulus.hex)

.PHONY: checks checks-bad check-four-state check-latency check-slvt check-hold check-utilization check-scan \
	check-clocks check-clock-slew

checks: check-four-state check-latency check-slvt check-hold check-utilization check-scan check-clocks check-clock-slew

$(CHECKS_DB_NETLIST): $(CHECKS_DB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $@.tcl
	$(CHECKS_OPENROAD) $@.tcl

# CHECKS
check-four-state: $(CHECKS_NETLIST)
	cd scripts && python3 check_four_state.py --out ../$(CHECKS_WORK)/four_state/rtl
	cd scripts && python3 check_four_state.py --netlist $(abspath $(CHECKS_NETLIST)) \
		--out ../$(CHECKS_WORK)/four_state/netlist

check-latency:
	for stimulus in $(CHECKS_STIMULUS); do \
		(cd scripts && python3 check_latency.py --stimulus ../$$stimulus --out ../$(CHECKS_WORK)/latency) || exit 1; \
	done

check-slvt:
	$(CHECKS_PYTHON) scripts/check_cells.py slvt $(CHECKS_DB)

check-hold:
	$(CHECKS_PYTHON) scripts/check_cells.py hold $(CHECKS_DB)

# The figure at every stage so far; the floorplan's own target is held by check_floorplan.py.
check-utilization:
	test -n "$(CHECKS_DB)"
	for database in $(CHECKS_STAGES) $(filter-out $(CHECKS_STAGES),$(CHECKS_DB)); do \
		$(CHECKS_PYTHON) scripts/check_cells.py utilization $$database || exit 1; \
	done

check-scan: $(CHECKS_NETLIST)
	$(CHECKS_PYTHON) scripts/check_scan_chains.py $(CHECKS_DB) --netlist $(CHECKS_NETLIST) --out $(CHECKS_WORK)/scan

check-clocks:
	CHECK_DB=$(CHECKS_DB) CHECK_SPEF=$(CHECKS_SPEF) $(CHECKS_OPENROAD) scripts/check_clock_groups.tcl

# The specification's 100 ps on clock nets at SS and FF, on every register, clock gate and macro clock pin. Sign-off
# judges clock slew at TT against its own bar and clock pins of macros against the data limit.
CHECKS_CLOCK_SLEW := 100

check-clock-slew:
	for corner in SS FF; do \
		CHECK_DB=$(CHECKS_DB) CHECK_SPEF=$(CHECKS_SPEF) CHECK_CORNER=$$corner CHECK_LIMIT=$(CHECKS_CLOCK_SLEW) \
			$(CHECKS_OPENROAD) scripts/check_clock_slew.tcl || exit 1; \
	done

# BAD INPUTS
# Each check must fail on its bad input, and for the reason planted there.
CHECKS_BAD := $(CHECKS_WORK)/bad

define checks_expect_fail
	( $(1) ) > $(CHECKS_BAD)/$(2).log 2>&1; test $$? -eq 1 || { cat $(CHECKS_BAD)/$(2).log; exit 1; }
	grep '$(3)' $(CHECKS_BAD)/$(2).log
endef

checks-bad: $(CHECKS_DB)
	@mkdir -p $(CHECKS_BAD)
	$(call checks_expect_fail,cd scripts && python3 check_four_state.py \
		--patch ../$(CHECKS_CASES)/reset_never_asserted.patch --out ../$(CHECKS_BAD)/four_state,four_state,^FAIL .* X or Z)
	$(call checks_expect_fail,cd scripts && python3 check_latency.py --stimulus ../tests/cases/basic/stimulus.hex \
		--patch ../$(CHECKS_CASES)/queue_pops_every_other_cycle.patch --out ../$(CHECKS_BAD)/latency,latency,^FAIL  latency)
	$(CHECKS_PYTHON) $(CHECKS_CASES)/make_bad_databases.py $(CHECKS_DB) $(CHECKS_BAD)
	$(call checks_expect_fail,$(CHECKS_PYTHON) scripts/check_cells.py slvt $(CHECKS_BAD)/slvt.odb,slvt,^FAIL  SLVT share)
	$(call checks_expect_fail,$(CHECKS_PYTHON) scripts/check_cells.py hold \
		$(CHECKS_BAD)/hold.odb,hold,^FAIL  hold buffer area)
	$(call checks_expect_fail,$(CHECKS_PYTHON) scripts/check_cells.py utilization \
		$(CHECKS_CASES)/not_a_database.odb,utilization,^FAIL .* is not an OpenROAD database)
	$(CHECKS_PYTHON) $(CHECKS_CASES)/swap_scan_flops.py $(CHECKS_DB) $(CHECKS_BAD)/scan_swap.odb
	printf 'read_db %s\nwrite_verilog %s\n' $(CHECKS_BAD)/scan_swap.odb $(CHECKS_BAD)/scan_swap.v \
		> $(CHECKS_BAD)/scan_swap.tcl
	$(CHECKS_OPENROAD) $(CHECKS_BAD)/scan_swap.tcl
	$(call checks_expect_fail,$(CHECKS_PYTHON) scripts/check_scan_chains.py $(CHECKS_DB) \
		--netlist $(CHECKS_BAD)/scan_swap.v --out $(CHECKS_BAD)/scan,scan,^FAIL  compared .* [1-9][0-9]* flop values wrong)
	$(call checks_expect_fail,CHECK_DB=$(CHECKS_CASES)/not_a_database.odb $(CHECKS_OPENROAD) \
		scripts/check_clock_groups.tcl,clocks,^FAIL .* is not an OpenROAD database)
	$(CHECKS_PYTHON) $(CHECKS_CASES)/weak_macro_clock_drivers.py $(CHECKS_DB) $(CHECKS_BAD)/weak_clock.odb
	$(call checks_expect_fail,CHECK_DB=$(CHECKS_BAD)/weak_clock.odb CHECK_SPEF=$(CHECKS_SPEF) CHECK_CORNER=FF \
		CHECK_LIMIT=$(CHECKS_CLOCK_SLEW) $(CHECKS_OPENROAD) scripts/check_clock_slew.tcl,clock_slew,^FAIL  clock transition at FF)
	$(CHECKS_PYTHON) $(CHECKS_CASES)/weak_clock_buffer_drivers.py $(CHECKS_DB) $(CHECKS_BAD)/weak_clock_buffers.odb
	$(call checks_expect_fail,CHECK_DB=$(CHECKS_BAD)/weak_clock_buffers.odb CHECK_SPEF=$(CHECKS_SPEF) CHECK_CORNER=FF \
		CHECK_LIMIT=$(CHECKS_CLOCK_SLEW) $(CHECKS_OPENROAD) scripts/check_clock_slew.tcl,clock_slew_buffers,^FAIL  clock transition at FF)
	@echo "every check failed on its bad input"

# ECO
# The ECO's own targets: hold buffers at most 10% of the cell area, at most 3% of the start database's placed
# instances moved, and the macros where they were. The SLVT share keeps the base's limit; the ECO's second round
# may use SLVT cells.
CHECKS_ECO_START ?= $(CHECKS_PNR_RESULTS)/6_final.odb
CHECKS_ECO_DB ?= build/pnr/results/asap7/match_slice/eco/6_final.odb
CHECKS_ECO_HOLD_LIMIT := 10

.PHONY: checks-eco checks-eco-bad check-eco-hold check-eco-moved check-eco-macros check-eco-clock-slew check-eco-slvt \
	check-eco-wires

checks-eco: check-eco-hold check-eco-moved check-eco-macros check-eco-clock-slew check-eco-slvt check-eco-wires

check-eco-hold:
	$(CHECKS_PYTHON) scripts/check_cells.py hold $(CHECKS_ECO_DB) --limit $(CHECKS_ECO_HOLD_LIMIT)

check-eco-moved:
	$(CHECKS_PYTHON) scripts/check_cells.py moved $(CHECKS_ECO_DB) --start $(CHECKS_ECO_START)

check-eco-macros:
	$(CHECKS_PYTHON) scripts/check_cells.py macros $(CHECKS_ECO_DB) --start $(CHECKS_ECO_START)

check-eco-clock-slew:
	$(MAKE) --no-print-directory check-clock-slew CHECKS_DB=$(CHECKS_ECO_DB) CHECKS_SPEF=$(CHECKS_ECO_DB:.odb=.spef)

check-eco-slvt:
	$(CHECKS_PYTHON) scripts/check_cells.py slvt $(CHECKS_ECO_DB)

# Every signal net that the ECO left alone keeps its wires shape for shape, clock nets included.
check-eco-wires:
	$(CHECKS_PYTHON) scripts/check_eco_wires.py $(CHECKS_ECO_DB) --start $(CHECKS_ECO_START)

checks-eco-bad: $(CHECKS_ECO_DB)
	@mkdir -p $(CHECKS_BAD)
	$(CHECKS_PYTHON) $(CHECKS_CASES)/make_bad_eco_databases.py $(CHECKS_ECO_DB) $(CHECKS_ECO_START) $(CHECKS_BAD)
	$(call checks_expect_fail,$(CHECKS_PYTHON) scripts/check_cells.py hold $(CHECKS_BAD)/eco_hold.odb \
		--limit $(CHECKS_ECO_HOLD_LIMIT),eco_hold,^FAIL  hold buffer area .* limit 10%)
	$(call checks_expect_fail,$(CHECKS_PYTHON) scripts/check_cells.py moved $(CHECKS_BAD)/eco_moved.odb \
		--start $(CHECKS_ECO_START),eco_moved,^FAIL  moved and removed instances)
	$(call checks_expect_fail,$(CHECKS_PYTHON) scripts/check_cells.py macros $(CHECKS_BAD)/eco_macro.odb \
		--start $(CHECKS_ECO_START),eco_macro,^FAIL  12 of 13 macros unchanged)
	$(call checks_expect_fail,$(CHECKS_PYTHON) scripts/check_cells.py moved $(CHECKS_ECO_DB) \
		--start $(CHECKS_CASES)/not_a_database.odb,eco_start,^FAIL .* is not an OpenROAD database)
	# The moved segment is judged against the ECO's own database, so that it is the only difference there
	# whatever the ECO's route did to the other nets.
	$(call checks_expect_fail,$(CHECKS_PYTHON) scripts/check_eco_wires.py $(CHECKS_BAD)/eco_wire.odb \
		--start $(CHECKS_ECO_DB),eco_wire,^FAIL  1 of [0-9]* untouched nets changed their wires .0 of [0-9]* clock nets)
	$(call checks_expect_fail,$(CHECKS_PYTHON) scripts/check_eco_wires.py $(CHECKS_ECO_DB) \
		--start $(CHECKS_CASES)/not_a_database.odb,eco_wire_start,^FAIL .* is not an OpenROAD database)
	@echo "every ECO check failed on its bad input"
