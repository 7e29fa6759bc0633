# Meter bank partition, layout settings

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
BANK_DIR := $(PROJECT_ROOT)/flow/meter_bank
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME = meter_bank
export DESIGN_NICKNAME = meter_bank
export PLATFORM = asap7

# Design inputs
export SDC_FILE = $(PROJECT_ROOT)/constraints/meter_bank_flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Corners and threshold flavours
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Outline derived in flow/meter_bank/README.rst
export CORE_AREA = 1.026 1.08 82.134 86.67
export DIE_AREA = 0 0 83.160 87.75
export MACRO_PLACEMENT_TCL = $(BANK_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1
export IO_CONSTRAINTS = $(BANK_DIR)/pins.tcl
export PDN_TCL = $(BANK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BANK_DIR)/floorplan_post.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62

# Spare cells and scan chains, after global placement
# Chain 0 holds 1,701 flops, which is one seventh of the core_clk flops of
# the whole subsystem, so it fills a top chain alone; chain 1 takes the rest.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares_scan.tcl
export SPARE_GROUPS = core_clk 16
export SCAN_STITCH_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 2
export SCAN_CHAIN_LENGTHS = 1701

# Timing repair
export HOLD_SLACK_MARGIN = 15

# Clock tree
# Each register-file clock pin has a clock gate of its own (bank_store). The
# read gates hang one buffer higher than the write gates, so that read data
# come early (B2) while the writes keep their later clock (B7, memory hold).
export GATED_MACROS = fakeregfile_128x64
export CLOCK_GATE_LEVELS = *.u_read_gate.* 2 *.u_write_gate.* 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40

# Finishing
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1
