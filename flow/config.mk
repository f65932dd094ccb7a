# ORFS design configuration for h2dp_top on IHP SG13G2

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = h2dp_top
export DESIGN_NICKNAME = h2dp
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/ihp-sg13g2

# Sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/constraints/h2dp_func.sdc
export H2DP_SDC = $(PROJECT_DIR)/constraints/h2dp_flow.sdc

# SRAM views from the kit
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Corners
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export SYNTH_MEMORY_MAX_BITS = 16384

# Floorplan
FLOORPLAN_MK ?= $(PROJECT_DIR)/build/h2dp/floorplan.mk
-include $(FLOORPLAN_MK)
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/channels.tcl
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/channel_keepout.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl
export TNS_END_PERCENT = 100

# Electrical margins for every repair_design: 20% under the Liberty
# capacitance and slew limits, since run 4's routed wires detoured round the
# SRAM rows and sign-off found 197 pins over 300 fF and 256 over the slew
# limit where the estimates had met them
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Placement margin; the hooks of later stages lower it
export SETUP_SLACK_MARGIN = 0.5
export HOLD_SLACK_MARGIN = 0.1

# Clock tree
# Buffers every 600 um. The fitted clock wire has 0.45 ohm and, at the slow
# corner, 0.19 fF per um, and a buf_16 stage costs 0.13 ns before any wire,
# so the Elmore optimum spacing is about 1.7 mm. 600 um keeps each trunk
# net near 130 fF and its slew low. The 250 um of runs 4 to 12 was chosen
# for the platform's wire of 2.49 ohm per um; on run 13's trial placement
# 600 um took clk_link from 2.955 to 2.896 ns after the tree, the rest being
# the depth of the tree and of its balancing buffers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 600 -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -apply_ndr none
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_gate_split.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

export NUM_CORES = 12
