# Strip top: the compact top's netlist and bank views in the strip slot; included by the root Makefile

.PHONY: place-strip cts-strip strip

policer_strip_DESIGN = policer
policer_strip_NETLIST = $(policer_NETLIST)
policer_strip_SOURCES = $(policer_SOURCES)
policer_strip_SDC = constraints/policer_strip_flow.sdc
policer_strip_SDC_1G0 = constraints/policer_func.sdc
policer_strip_MACROS = $(policer_MACROS)
$(eval $(call flow_level,policer_strip))

# bank views: the one bank build of both tops
policer_strip_LIBS += $(abspath $(BANK_LIB_SLOW))
policer_strip_FAST_LIBS += $(abspath $(BANK_LIB_FAST))
policer_strip_LEFS += $(abspath $(BANK_LEF))
policer_strip_ORFS += BANK_LEF=$(abspath $(BANK_LEF)) BANK_LIB_SLOW=$(abspath $(BANK_LIB_SLOW)) \
  BANK_LIB_FAST=$(abspath $(BANK_LIB_FAST)) BANK_GDS=$(abspath $(BANK_GDS))
$(policer_strip_RESULTS)/2_floorplan.odb: $(BANK_LEF) $(BANK_LIB_SLOW) $(BANK_LIB_FAST) doc/strip_pin_order.csv \
  flow/scripts/regions.tcl flow/policer/pdn.tcl

# the compact top's hooks
$(policer_strip_PLACED): tools/hooks/router_top.tcl flow/policer_strip/place_repair.tcl flow/policer/place_repair.tcl flow/policer/scan_stitch.tcl
$(policer_strip_CTS): flow/scripts/clock_pre_top.tcl flow/scripts/clock_post_top.tcl scripts/macro_clocks.tcl
$(policer_strip_FINAL): $(BANK_GDS) flow/scripts/upper_layer_rc.tcl

# placed picture
policer_strip_PICTURE = $(policer_strip_BUILD)/pictures/placed.png
$(policer_strip_PICTURE): $(policer_strip_BUILD)/pictures/3_place.def flow/policer/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(policer_strip_LEFS)" PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/policer/picture.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

place-strip: $(policer_strip_PLACE_CHECK) $(policer_strip_PICTURE) $(policer_strip_BUILD)/reports/3_place.rpt \
  $(policer_strip_BUILD)/reports/3_place.classes
cts-strip: place-strip $(policer_strip_BUILD)/reports/4_cts.rpt $(policer_strip_BUILD)/reports/4_cts.classes \
  $(policer_strip_BUILD)/reports/4_cts.classes_1g0
strip: cts-strip
