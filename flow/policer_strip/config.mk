# Strip top, layout settings by stage
#
# The same top as flow/policer (module policer, the same netlist, bank views
# and constraints) in the 128 x 400 um slot beside the ingress pipelines'
# column. Its results go to their own folder under the nickname
# policer_strip. Hooks that do the same as the compact top's are that top's.

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
STRIP_DIR := $(PROJECT_ROOT)/flow/policer_strip
POLICER_DIR := $(PROJECT_ROOT)/flow/policer
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = policer
export DESIGN_NICKNAME = policer_strip
export PLATFORM = asap7

# Design inputs
# The banks are hard macros, passed in by the make include as BANK_LEF,
# BANK_LIB_SLOW and BANK_LIB_FAST, from the one bank build of both tops.
export SDC_FILE = $(PROJECT_ROOT)/constraints/policer_strip_flow.sdc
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
# The height is four banks, three plain channels and a band at each end; the
# width is a bank and the spine (outline.tcl). The spine takes the profile
# memory column on the west edge, its halo and the rows of the top's logic.
export POLICER_STRIP_SPINE_WIDTH = 44.8
export POLICER_STRIP_CHANNEL_HEIGHT = 2.16
export POLICER_STRIP_NORTH_BAND = 2.16
export POLICER_STRIP_SOUTH_BAND = 2.16
export DIE_AREA := $(shell tclsh $(STRIP_DIR)/outline.tcl $(BANK_LEF) $(POLICER_STRIP_SPINE_WIDTH) \
  $(POLICER_STRIP_CHANNEL_HEIGHT) $(POLICER_STRIP_NORTH_BAND) $(POLICER_STRIP_SOUTH_BAND))
export CORE_AREA := $(DIE_AREA)
export MACRO_PLACEMENT_TCL = $(STRIP_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Regions (floorplan.tcl): the crossbar strips along the banks, the middle
# region of queues and arbiters, and the management block's north end
export POLICER_STRIP_CROSSBAR_WIDTH = 4
export POLICER_STRIP_MIDDLE_HEIGHT = 170
export POLICER_STRIP_MIDDLE_UNITS = u_queue* u_arbiter* u_time.* u_mgmt_regs.* u_ecc.* u_init.*
export POLICER_STRIP_MEMORY_FRONT = 0
export POLICER_STRIP_MANAGEMENT_HEIGHT = 20
# Lane output registers: a box 4 um wide at the west end of the rows, over
# the lane's result pins and four rows more either side
export POLICER_STRIP_OUTPUT_WIDTH = 4
export POLICER_STRIP_OUTPUT_MARGIN = 1.08

# Pins, all on the west edge (pins.tcl)
export POLICER_PIN_ORDER = $(PROJECT_ROOT)/doc/strip_pin_order.csv
export POLICER_STRIP_PIN_PITCH = 0.6
export POLICER_STRIP_PIN_MARGIN = 1.0
export FOOTPRINT_TCL = $(STRIP_DIR)/pins.tcl
export PDN_TCL = $(POLICER_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/tools/hooks/router_top.tcl
export POST_RESIZE_TCL = $(STRIP_DIR)/place_repair.tcl

# Spare cells and scan chains, after global placement, as in the compact top
# The groups go at an even pitch over the height (about 15 um), since the
# cuts by area left the strip's south quarter two groups at one end of it.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares_scan.tcl
export SPARE_GROUPS = core_clk 23 mgmt_clk 1
export SPARE_SPREAD = height
export SCAN_STITCH_TCL = $(POLICER_DIR)/scan_stitch.tcl
export BANK_SCAN_LENGTHS = 1701 301

# Timing repair
export HOLD_SLACK_MARGIN = 15

# Clock tree
# As in the compact top: the banks' branch and the offset of the top's flops
# behind the bank pins by the banks' median register arrival at SS.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_pre_top.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_post_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -max_skew 20
export POLICER_BANK_CLOCK_OFFSET = 165

# Finishing
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/upper_layer_rc.tcl
export SKIP_REPORT_METRICS = 1
