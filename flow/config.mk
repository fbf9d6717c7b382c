FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = match_slice
export DESIGN_NICKNAME = match_slice
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SYNTH_HDL_FRONTEND = slang

export FLOW_CONSTRAINTS = $(FLOW_DIR)/constraints
export SDC_FILE = $(FLOW_CONSTRAINTS)/synth.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# SYNTHESIS
# DONT_USE_CELLS comes from make's command line, because the platform assigns it after this file.
# Without the adder map, Yosys keeps its Kogge-Stone carry logic in place of ripple chains of FA and HA cells, and
# LVT next to RVT (RVT first, so flops and clock buffers stay RVT) closes the rest: placed WNS -375 ps with the
# stock map, -94 ps without it, -16 ps with LVT (17% of cells LVT, none SLVT).
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export ADDER_MAP_FILE =
export ASAP7_USE_VT = RVT LVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_names.tcl
export POST_SYNTH_TCL = $(FLOW_DIR)/scripts/scan_flops.tcl

# FLOORPLAN
# The outline was fixed at RTL freeze, from the frozen netlist at 52% utilization and an aspect of 4 (see RTL freeze
# in the plan). Its height is a multiple of 2.16 um, the common multiple of the rows and the macros' M4 pin pitch.
export DIE_AREA = 0 0 316.224 82.08
export CORE_AREA = 2.16 2.16 314.064 79.92
export FLOORPLAN_UTILIZATION = 52
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_tie.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_CHANNEL = 12
export MACRO_CHANNEL_MAX = 14
export MACRO_CONTEXT_CHANNEL = 8
export MACRO_CONTEXT_CHANNEL_MAX = 12
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08

export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_chains.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_pins.tcl
export SCAN_CHAINS_CORE = 13
export SCAN_CHAINS_PKT = 3
export SCAN_CHAIN_LIMIT = 800

export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/scan_enable_tree.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/global_connect.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
