srch_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR ?= $(srch_root)/build
SRCH_LANES ?= 24
RTL_SG13G2 ?= $(sort $(wildcard $(srch_root)/rtl/*.sv $(srch_root)/rtl/ihp/*.sv))

export DESIGN_NAME = srch
export DESIGN_NICKNAME = srch
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(BUILD_DIR)/platform/ihp-sg13g2
export SRCH_SCRIPTS = $(srch_root)/flow/scripts
export SRCH_SDC = $(srch_root)/flow/constraints/srch_flow.sdc

# corners and macros
srch_macros = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(srch_macros),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(srch_macros),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(srch_macros),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(foreach macro,$(srch_macros),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_LEFS = $(foreach macro,$(srch_macros),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(srch_macros),$(PLATFORM_DIR)/gds/$(macro).gds)

# synthesis
# Mapping is done against the slow corner, where the block is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_SG13G2)
export VERILOG_DEFINES = -D SRCH_LANES=$(SRCH_LANES)
export SDC_FILE = $(SRCH_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 8477
# Hierarchical synthesis keeps each unit's path in the cell names, which the
# macro placement, the layout picture and the sign-off reports go by.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(SRCH_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SRCH_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(SRCH_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export POST_MACRO_PLACE_TCL = $(SRCH_SCRIPTS)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_PINS_ARGS = -min_distance 1 -corner_avoidance 20
export TAPCELL_TCL = $(SRCH_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(SRCH_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(SRCH_SCRIPTS)/pdn_check.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(PLATFORM_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SRCH_SCRIPTS)/scan_stitch.tcl
# Extracted wires load the result SRAM's pins and the peak-link ports well
# beyond the routing estimates, so repair_design works to limits 35% below
# Liberty's.
export SLEW_MARGIN = 35
export CAP_MARGIN = 35
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(SRCH_SCRIPTS)/place_repair.tcl
# Spare-cell islands and the SRAMs' antenna diodes go in after repair and
# before legalization, so that detailed placement legalizes the logic with
# them and repair never sees them.
export PRE_DETAIL_PLACE_TCL = $(SRCH_SCRIPTS)/pre_detail_place.tcl
# The platform keeps every resize within one cell footprint, which left
# the control fan-outs as chains of buf_1 about 1 ns a stage. Sizing is
# freed here, ahead of the platform's own setting.
override export MATCH_CELL_FOOTPRINT = 0
# The stock metrics report times every stage again and adds minutes.
export SKIP_REPORT_METRICS = 1

# clock tree
# Liberty's fanout limit of 8 binds the tree, leaves included, so the
# clusters hold 8 sinks. Left to itself the tree builder takes
# sg13g2_buf_16 at every level and adds dummy loads to balance the
# branches, which drew 45% of the block's power. A leaf drives 8 flops and
# about 50 um of wire, which sg13g2_buf_4 does within the clock-pin slew
# limit, and the upper levels need no more than sg13g2_buf_8.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load
export PRE_CTS_TCL = $(SRCH_SCRIPTS)/cts_macros.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SRCH_SCRIPTS)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.05
# The tree step repairs hold to 0.15 ns, so that the repair after global
# routing, which routes every move again, only has a few endpoints left.
export SRCH_CTS_HOLD_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.03

# routing and finish
export PRE_GLOBAL_ROUTE_TCL = $(SRCH_SCRIPTS)/global_route.tcl
# Decap cells break Metal1 spacing (M1.b) next to the rails.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
