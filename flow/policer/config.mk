# Top level, layout settings by stage

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
POLICER_DIR := $(PROJECT_ROOT)/flow/policer
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = policer
export DESIGN_NICKNAME = policer
export PLATFORM = asap7

# Design inputs
# The banks are hard macros. Their views come from the bank's flow and are
# passed in by the make include as BANK_LEF, BANK_LIB_SLOW and BANK_LIB_FAST.
export SDC_FILE = $(PROJECT_ROOT)/constraints/policer_flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(BANK_LEF) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners and threshold flavours
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_LIB_FAST)

# Floorplan
# The height is two banks, their channel and the north band, the width
# follows from the 1.3 aspect ratio, and the spine takes the rest
# (outline.tcl).
export POLICER_BAND_HEIGHT = 16.2
export POLICER_CHANNEL_HEIGHT = 2.16
export POLICER_ASPECT = 1.3
export DIE_AREA := $(shell tclsh $(POLICER_DIR)/outline.tcl $(BANK_LEF) $(POLICER_BAND_HEIGHT) $(POLICER_CHANNEL_HEIGHT) $(POLICER_ASPECT))
export CORE_AREA := $(DIE_AREA)
export MACRO_PLACEMENT_TCL = $(POLICER_DIR)/floorplan.tcl
export POLICER_MANAGEMENT_WIDTH = 30
export POLICER_CROSSBAR_WIDTH = 16
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POLICER_PIN_ORDER = $(PROJECT_ROOT)/doc/ingress_pin_order.csv
export FOOTPRINT_TCL = $(POLICER_DIR)/pins.tcl
export PDN_TCL = $(POLICER_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
# All pins are fixed at the floorplan, so the flow skips its placement
# without pins, and the chains are stitched after the main global placement.
# The router's own settings from here on stand in tools/hooks.
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/tools/hooks/router_top.tcl
export POST_RESIZE_TCL = $(POLICER_DIR)/place_repair.tcl

# Spare cells and scan chains, after global placement
# The bank's chains hold 1,701 and 301 flops (flow/meter_bank/config.mk).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares_scan.tcl
export SPARE_GROUPS = core_clk 23 mgmt_clk 1
# The cuts by area left the spine's south end, next to the south banks'
# pins, up to 79 um from a group, and in top run 41 the next farthest cells
# 80.5 um from one; three groups move there.
export SPARE_REACH_GROUPS = 3
export SCAN_STITCH_TCL = $(POLICER_DIR)/scan_stitch.tcl
export BANK_SCAN_LENGTHS = 1701 301

# Timing repair
export HOLD_SLACK_MARGIN = 15

# Clock tree
# The bank pins lead the top's flops by about the bank's own insertion delay
# at SS (ps), which puts the sinks of both levels in one window.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_pre_top.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_post_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The band is a strip 252 um long, and at 40 ps the tree left its lanes'
# queues up to 33 ps apart on the paths between them (top run 15).
export CTS_ARGS = -max_skew 20
# The top's flops trail the bank pins by the bank's own median register
# arrival at SS: 163 ps in bank run 17, whose registers see the clock 150 to
# 173 ps after the pin (5th to 95th percentile 154 to 173) and its register
# files at 233 ps. At 200 ps, with a 63 ps delay stage that overshot to
# 225 ps, the top's profile memories arrived 117 ps after the bank's earliest
# register and the lane inputs, timed flat from the mean arrival, kept 1.8 ps
# of hold (top run 22).
export POLICER_BANK_CLOCK_OFFSET = 165

# Finishing
# The banks are merged from their own GDS, and the profile memories have none.
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/upper_layer_rc.tcl
export SKIP_REPORT_METRICS = 1
