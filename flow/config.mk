# DESIGN
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
read_design = python3 -c 'import json, os, sys; root = os.path.dirname(sys.argv[1]); print(" ".join(os.path.join(root, f) for f in json.load(open(sys.argv[1]))[sys.argv[2]]))'

export DESIGN_NAME = langkawi_pdcch
export DESIGN_NICKNAME = langkawi_pdcch
export PLATFORM = asap7
export VERILOG_FILES := $(shell $(read_design) $(DESIGN_JSON) files)
export VERILOG_INCLUDE_DIRS := $(shell $(read_design) $(DESIGN_JSON) inc)
export FLOW_DIR = $(PROJECT_ROOT)/flow
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow
export NUM_CORES ?= 8

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# SYNTHESIS
# Without the stock adder map and Yosys's own ABC pass, the ABC speed script maps the arithmetic for
# delay. The area script is left off because it pushes the SLVT share past the specification's.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 904.2
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export SYNTH_OPT_HIER = 1

# CONSTRAINTS
# Synthesis takes only the clock period, so the constraints first count at the floorplan. SDC_FILE is
# gone by the clock tree stage, which reads the constraints again under FLOW_SDC.
export SDC_FILE = $(PROJECT_ROOT)/flow/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export FUNC_SDC = $(PROJECT_ROOT)/constraints/func.sdc

# FLOORPLAN
export FLOORPLAN_PLAN = $(WORK_HOME)/floorplan.json
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT = 1.6

# Sizes are in um. The outline was derived from 52% utilization of the scan netlist's cells and the
# macros, and fixed here at RTL freeze. LANE_SHARE is the part of the width beside the macros that goes
# to the lanes.
export CORE_WIDTH = 340.74
export CORE_HEIGHT = 214.92
export MACRO_CHANNEL = 14
export CENTRAL_CHANNEL = 20
export LANE_SHARE = 0.4
export MACRO_STACK_GAP = 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/constraints_check.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock nets route on M6 and M7. On the platform's M4 and up, global routing read a tree 88 ps later
# than its estimate. The floorplan stage sets the routing layers for every later stage.
export MIN_CLK_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = $(WORK_HOME)/scan_chains.json
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# Repair aims 20% under the Liberty slew limit, because 28 pins that met it with placement parasitics
# ended up to 10% over it once routed.
export SLEW_MARGIN = 20

# CLOCK TREE
# The trees are built by flow/pre_cts.tcl from the floorplan. Every cluster of at most CTS_LEAF_SIZE
# registers within CTS_LEAF_DIAMETER um (width plus height) gets its own leaf cell, a copy of its
# clock gate or a leaf buffer. Above the leaves the tree splits by count into groups of
# CTS_TREE_FANOUT with the same number of levels on every path, down to about CTS_TREE_BOTTOM leaves
# a buffer, and a bottom buffer whose legs add up to more than CTS_TREE_WIDE_LENGTH um is the wide
# cell. BUFx12f in SLVT is the fastest stage of the kit's clock buffers here (BUFx16f and BUFx24
# throughout were 7 to 17 ps slower over the tree). Early leaves are then padded with delay cells of
# about CTS_DELAY_STEP ps each, balanced with the clock wires on MIN_CLK_ROUTING_LAYER, where they
# route, and the root is delayed until the latest leaf is close to CTS_INSERTION_TARGET ps, 20 ps
# under the chip tree's 350 ps. The tree builder is left with nothing to build.
export CTS_TREE_CELL = BUFx12f_ASAP7_75t_SL
export CTS_LEAF_CELL = BUFx8_ASAP7_75t_SL
export CTS_GATE_CELL = ICGx4_ASAP7_75t_SL
export CTS_LEAF_SIZE = 16
export CTS_LEAF_DIAMETER = 30
export CTS_TREE_FANOUT = 4
export CTS_TREE_BOTTOM = 16
export CTS_TREE_WIDE_CELL = BUFx16f_ASAP7_75t_SL
export CTS_TREE_WIDE_LENGTH = 400
export CTS_DELAY_CELL = BUFx2_ASAP7_75t_SL
export CTS_DELAY_STEP = 17
export CTS_INSERTION_TARGET = 330
export CTS_ARGS = -sink_clustering_enable -buf_list BUFx12f_ASAP7_75t_SL -dont_use_dummy_load
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
# Setup repair after global routing runs with the routed parasitics, and the slow corner leads.
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
