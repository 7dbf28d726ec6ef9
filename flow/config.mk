# dmap flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = dmap
export DESIGN_NICKNAME = dmap
export PLATFORM = asap7

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_ROOT)/constraints/dmap_func.sdc
export SYNTH_HDL_FRONTEND = slang

# libraries: LVT gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 892.857
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl
export ABC_AREA = 1

# floorplan
export DMAP_ASPECT = 3.3
export DMAP_UTILIZATION = 52
export DMAP_CORE_MARGIN = 1.08

# outline kept from RTL freeze
export DMAP_CORE_WIDTH = 132.408
export DMAP_CORE_HEIGHT = 436.860

export DMAP_MACRO_HALO = 4.32
export DMAP_PIN_ORDER = $(PROJECT_ROOT)/flow/pin_order.cfg
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export SETUP_SLACK_MARGIN = 0

export DMAP_REPAIR_TNS = 10
export DMAP_REPAIR_ITERATIONS = 1000

# pass-through repeaters, spaced at the optimum of runs/passthrough.rst
export DMAP_PASSTHROUGH_REPEATER = BUFx12f_ASAP7_75t_SL
export DMAP_PASSTHROUGH_BRANCH = BUFx4f_ASAP7_75t_SL
export DMAP_PASSTHROUGH_SPACING = 140

# clock trees: clk_core by script, clk_fab by the tree builder
export DMAP_CTS_INPUT ?= 3_4_place_dp.odb
export DMAP_CLOCK_WIRE_DELAY ?= 8
# The clk_core cells are SLVT, which took 48 ps off the insertion at the slow corner against LVT.
export DMAP_CLOCK_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_SL
export DMAP_CLOCK_TRUNK_BUFFER ?= BUFx16f_ASAP7_75t_SL
export DMAP_CLOCK_TAP_BUFFER ?= BUFx24_ASAP7_75t_SL
export DMAP_CLOCK_TAP_FANOUT ?= 6
export DMAP_CLOCK_BRANCH_BUFFER ?= BUFx12f_ASAP7_75t_SL
export DMAP_CLOCK_BRANCH_FANOUT ?= 12
export DMAP_CLOCK_LEAF_BUFFER ?= BUFx12_ASAP7_75t_SL
export DMAP_CLOCK_LEAF_SINKS ?= 24
export DMAP_CLOCK_LEAF_SPAN ?= 30
export DMAP_GATE_CELL ?= ICGx5_ASAP7_75t_SL
export DMAP_MACRO_GATE_CELL ?= ICGx8DC_ASAP7_75t_SL
export DMAP_GATE_SINKS ?= 16
export DMAP_CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export DMAP_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export DMAP_CTS_CLUSTER_SIZE ?= 24
export DMAP_CTS_CLUSTER_DIAMETER ?= 40
export DMAP_CTS_OPTIONS ?= -balance_levels
export DMAP_MAX_WIRE_LENGTH = 150
export HOLD_SLACK_MARGIN = 10
export DMAP_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# scan-control and reset trees
export DMAP_TREE_LEAF_FANOUT = 24
export DMAP_TREE_BRANCH_FANOUT = 12
export DMAP_TREE_SLEW = 150
export DMAP_TREE_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
	BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# global route
export DMAP_LAYER_ADJUSTMENT = 0.25
export DMAP_GRT_ELECTRICAL_MARGIN = 25
export DMAP_GRT_SETUP_MARGIN = 30
export DMAP_CRITICAL_NETS = 10
export DMAP_SCAN_INPUT ?= 4_1_cts.odb
export DMAP_SCAN_OUTPUT ?= 4_1_scan.odb
export DMAP_REPAIR_INPUT ?= 4_1_scan.odb
export DMAP_SHIFT_INPUT ?= 4_2_cts_repair.odb

# detailed route: M6 and M7 adjustment while the pass-through nets are routed alone on them
export DMAP_PASSTHROUGH_ADJUSTMENT = 0.5
export DMAP_ROUTE_ITERATIONS = 12

# post-route repair
export DMAP_ECO_ITERATIONS = 600
