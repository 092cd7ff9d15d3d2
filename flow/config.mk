export DESIGN_NAME = epdcch_bd
export DESIGN_NICKNAME = epdcch_bd
export PLATFORM = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
MACRO_NAMES = fakeram_256x128 fakeram_32x46 fakeram7_128x64

# sources
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
ifeq ($(origin VERILOG_FILES), undefined)
export VERILOG_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join("$(PROJECT_DIR)/" + name for name in json.load(open("$(DESIGN_JSON)"))["files"]))')
export VERILOG_INCLUDE_DIRS := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join("$(PROJECT_DIR)/" + name for name in json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
endif
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonical.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# The flow reads the functional constraints with scan_en and test_mode left free, so that hold repair sees the shift paths.
export FLOW_TEST_PINS_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 1017

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# the stock adder map and the ABC area script both leave the adders and compares too slow for the core clock
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export POST_SYNTH_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_EXCLUDE = u_rst_clk/* u_rst_pclk/*
export SYNC_FIRST_STAGES = *_sync/first_stage*

# floorplan
# Release 1.0's outline, which its floorplan took from 46% utilization at 3:2 with a 2 um margin. It is frozen, since
# a synthesis that gives more cells would otherwise widen the die.
export DIE_AREA = 0 0 253.342 170.236
export CORE_AREA = 2.052 2.160 251.316 168.210
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# M1 carries only the cells' own pins and rails, so signal routing starts on M2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# At 0.55 the cells filled three quarters of the free area and left the top-left quarter of the core empty. At 0.45
# they cover it, and global route had 4.5 ps more setup slack with no overflow (runs/closure.rst, Placement density).
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# spare cells, fixed before resizing and legalisation
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
# The tree builder chooses each net's cluster size and diameter itself. A fixed diameter of 30 um (run clean6) made
# it take clusters of 30 sinks and left a 57 x 102 um leaf at 209.7 ps of slew; long leaves are split after the tree
# instead (flow/post_cts.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
# Timing is repaired after the tree, in POST_CTS_TCL, once the port budgets have been measured against it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# The specification's 8 ps hold uncertainty is in every check already; the margin covers the step from placement
# estimates to extracted parasitics. At 15 ps it was as large as a same-leaf shift step's whole slack (15.2 ps at the
# fast corner), so every scan input took a buffer string (runs/detailed_route.rst).
export HOLD_SLACK_MARGIN = 5
# Electrical repair aims inside the slew and capacitance limits, since a net repaired to its limit on estimated
# parasitics can leave it once extracted (a scan input at 0.3239 ns against 0.32, run clean2). Repair reads the slow
# corner, and a heavily loaded net slews about 8% more at the fast one: the baseline's 80-load net in u_gather read
# 0.301 ns at SS and 0.325 ns at FF against 0.32, so the slew margin is 20%.
# Port inputs get 15 ps more hold margin in the flow's constraints (constraints/func.sdc), for the step to extracted
# parasitics (18 ps on tone_data[9] in run clean2). Repair_timing alone left 1,791 endpoints at 20 ps (RSZ-0064), so
# delay cells finish the port and SRAM inputs after the tree and after global route (flow/hold_cells.tcl).
export FLOW_PORT_HOLD_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
# The stock reports can hang once the port budgets refer to a register behind a clock gate that an input (scan_en)
# enables, so each stage from the tree on writes its own summary instead.
export SKIP_REPORT_METRICS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
# threshold-voltage ECO on extracted parasitics, after the router and before fill
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco.tcl

# finishing
# M8 and M9 carry the grid's top straps and have no resistance in the platform, which stops the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
