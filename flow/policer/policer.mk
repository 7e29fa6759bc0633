# Top level: sources, the bank's views and the targets; included by the root Makefile

.PHONY: synth-top place-top route-top policer-top

policer_SOURCES = $(filter-out $(meter_bank_SOURCES),$(sort $(wildcard rtl/*.sv)))
policer_SDC = constraints/policer_flow.sdc
policer_MACROS = fakeram_256x128
$(eval $(call flow_level,policer))

# bank views
# At the top the bank is a hard macro: synthesis and layout take its abstract
# in place of its RTL, and the bank's flow builds it when it is missing.
BANK_VIEWS ?= $(meter_bank_BUILD)/views
BANK_LEF = $(BANK_VIEWS)/meter_bank.lef
BANK_LIB_SLOW = $(BANK_VIEWS)/meter_bank_slow.lib
BANK_LIB_FAST = $(BANK_VIEWS)/meter_bank_fast.lib
BANK_GDS = $(meter_bank_BUILD)/final/meter_bank.gds
policer_LIBS += $(abspath $(BANK_LIB_SLOW))
policer_FAST_LIBS += $(abspath $(BANK_LIB_FAST))
policer_LEFS += $(abspath $(BANK_LEF))
policer_ORFS += BANK_LEF=$(abspath $(BANK_LEF)) BANK_LIB_SLOW=$(abspath $(BANK_LIB_SLOW)) \
  BANK_LIB_FAST=$(abspath $(BANK_LIB_FAST)) BANK_GDS=$(abspath $(BANK_GDS))
$(policer_NETLIST): $(BANK_LIB_SLOW)
$(policer_RESULTS)/2_floorplan.odb: $(BANK_LEF) $(BANK_LIB_SLOW) $(BANK_LIB_FAST) doc/ingress_pin_order.csv flow/scripts/regions.tcl

# router settings, clock tree, routing and GDS
$(policer_PLACED): tools/hooks/router_top.tcl
$(policer_CTS): flow/scripts/clock_pre_top.tcl flow/scripts/clock_post_top.tcl scripts/macro_clocks.tcl
$(policer_FINAL): $(BANK_GDS) flow/scripts/upper_layer_rc.tcl

synth-top: $(policer_NETLIST)
place-top: $(policer_PLACE_CHECK)
route-top: $(policer_HANDOFF) $(policer_REPORTS)
policer-top: place-top route-top

# placed and routed pictures
# The routed one shows the signal layers without the supply straps on M8 and M9.
policer_PICTURE = $(policer_BUILD)/pictures/placed.png
$(policer_PICTURE): $(policer_BUILD)/pictures/3_place.def flow/policer/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(policer_LEFS)" PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/policer/picture.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
place-top: $(policer_PICTURE)

policer_ROUTED_PICTURE = $(policer_BUILD)/pictures/routed.png
$(policer_ROUTED_PICTURE): $(policer_BUILD)/pictures/6_final.def flow/policer/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(policer_LEFS)" PICTURE_RESOLUTION=0.4 \
	  PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/policer/picture.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
route-top: $(policer_ROUTED_PICTURE)

# sign-off of both levels on the hand-off views
# Both levels give their verdict even when the bank's fails. SIGNOFF_ARGS
# passes options such as --record.
.PHONY: policer-signoff
SIGNOFF_ARGS ?=
# The same layouts are signed at 0.8 ns and at 1.0 GHz, and the strip top
# (flow/policer_strip) beside the compact one at each. A top's levels check
# reads its bank's verdict from the bank's finished run, so each bank runs
# ahead of its tops: the 0.8 ns bank first, then the 1.0 GHz bank beside the
# two 0.8 ns tops, then the two 1.0 GHz tops. Each run writes its figures
# into runs/signoff.csv when it ends.
policer-signoff: $(meter_bank_HANDOFF) $(meter_bank_ABSTRACT) $(policer_HANDOFF) $(policer_strip_HANDOFF)
	$(MAKE) --no-print-directory handoff-strip-view-files
	signoff run signoff/meter_bank_1g25.toml $(SIGNOFF_ARGS); bank=$$?; \
	signoff run signoff/meter_bank.toml $(SIGNOFF_ARGS) > build/signoff-meter_bank.log 2>&1 & bank_job=$$!; \
	signoff run signoff/policer_strip_1g25.toml $(SIGNOFF_ARGS) > build/signoff-policer_strip_1g25.log 2>&1 & strip_job=$$!; \
	signoff run signoff/policer_1g25.toml $(SIGNOFF_ARGS); top=$$?; \
	wait $$bank_job; bank_1g0=$$?; tail -1 build/signoff-meter_bank.log; \
	wait $$strip_job; strip=$$?; tail -1 build/signoff-policer_strip_1g25.log; \
	signoff run signoff/policer_strip.toml $(SIGNOFF_ARGS) > build/signoff-policer_strip.log 2>&1 & strip_job=$$!; \
	signoff run signoff/policer.toml $(SIGNOFF_ARGS); top_1g0=$$?; \
	wait $$strip_job; strip_1g0=$$?; tail -1 build/signoff-policer_strip.log; \
	echo "meter_bank_1g25 $$bank, policer_1g25 $$top, policer_strip_1g25 $$strip, meter_bank $$bank_1g0, policer $$top_1g0, policer_strip $$strip_1g0"; \
	test $$bank = 0 && test $$top = 0 && test $$bank_1g0 = 0 && test $$top_1g0 = 0 && test $$strip = 0 && test $$strip_1g0 = 0
