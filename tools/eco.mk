# Metal-only ECO of both levels on their routed databases; the root Makefile includes this file at its end.

ECO_BANK_BASE ?= build/meter_bank
ECO_TOP_BASE ?= build/policer
ECO_BANK_BUILD ?= build/eco/meter_bank
ECO_TOP_BUILD ?= build/eco/policer
ECO_BANK_CHANGE ?= eco/rehearsal_bank.tcl
ECO_TOP_CHANGE ?= eco/rehearsal_top.tcl
ECO_VARIANT = eco
ECO_SCRIPTS = flow/scripts/eco.tcl flow/scripts/eco_spares.tcl

# ECO of one level, as a flow variant of its own:
#   $(1) level  $(2) release build  $(3) ECO build  $(4) change file
#   $(5) more variables for the stock flow  $(6) more prerequisites of the edit
# The router edits and routes the release 6_final.odb into the variant's
# 6_1_fill.odb, and the stock flow's final report and GDS merge finish it.
define eco_level
$(1)_ECO_BASE_RESULTS = $(2)/orfs/results/asap7/$(1)/base
$(1)_ECO_RESULTS = $(3)/orfs/results/asap7/$(1)/$(ECO_VARIANT)
$(1)_ECO_ORFS = $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$$(CURDIR)/$(3)/orfs FLOW_VARIANT=$(ECO_VARIANT) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(5)

$$($(1)_ECO_RESULTS)/6_1_fill.odb: $$($(1)_ECO_BASE_RESULTS)/6_final.odb $(4) $(ECO_SCRIPTS) $(6)
	mkdir -p $$(@D)
	ECO_BASE_RESULTS=$$(CURDIR)/$$($(1)_ECO_BASE_RESULTS) ECO_CHANGE=$$(CURDIR)/$(4) \
	  $$($(1)_ECO_ORFS) RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run

$$($(1)_ECO_RESULTS)/6_final.gds: $$($(1)_ECO_RESULTS)/6_1_fill.odb
	$$($(1)_ECO_ORFS) do-6_report do-gds

$(3)/final/$(1).%: $$($(1)_ECO_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$($(1)_ECO_RESULTS)/6_final.$$* $$@

$(3)/reports/eco_timing.rpt: $$($(1)_ECO_RESULTS)/6_final.gds flow/scripts/eco_timing.tcl
	mkdir -p $$(@D)
	ECO_TIMING_REPORT=$$(CURDIR)/$$@ \
	  $$($(1)_ECO_ORFS) RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco_timing run

$(1)_ECO = $$(foreach ext,def gds v sdc spef,$(3)/final/$(1).$$(ext)) $(3)/reports/eco_timing.rpt
endef

# Bank
$(eval $(call eco_level,meter_bank,$(ECO_BANK_BASE),$(ECO_BANK_BUILD),$(ECO_BANK_CHANGE)))

# Timing views and abstract of the ECO bank, each corner in a session of its own
ECO_BANK_VIEWS = $(addprefix $(ECO_BANK_BUILD)/views/meter_bank,.lef _slow.lib _typical.lib _fast.lib)
$(ECO_BANK_BUILD)/views/meter_bank.sdc: $(meter_bank_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# $(1) corner  $(2) its libraries  $(3) more variables for the abstract
define eco_bank_view
$(ECO_BANK_BUILD)/views/meter_bank_$(1).lib: $(meter_bank_ECO_RESULTS)/6_final.gds \
  $(ECO_BANK_BUILD)/views/meter_bank.sdc flow/scripts/abstract.tcl
	CORNER_NAME=$(1) CORNER_LIBS="$(2)" LEF_FILES="$(meter_bank_LEFS)" DESIGN_NAME=meter_bank \
	  RESULTS_DIR=$(meter_bank_ECO_RESULTS) ABSTRACT_SDC=$(ECO_BANK_BUILD)/views/meter_bank.sdc \
	  VIEW_OUT=$$@ $(3) $(LAYPNR) -exit flow/scripts/abstract.tcl > $(ECO_BANK_BUILD)/views/$(1).log 2>&1 \
	  || (tail -20 $(ECO_BANK_BUILD)/views/$(1).log; exit 1)
endef
$(eval $(call eco_bank_view,slow,$(meter_bank_LIBS),LEF_OUT=$(ECO_BANK_BUILD)/views/meter_bank.lef))
$(eval $(call eco_bank_view,typical,$(meter_bank_TYPICAL_LIBS)))
$(eval $(call eco_bank_view,fast,$(meter_bank_FAST_LIBS)))
$(ECO_BANK_BUILD)/views/meter_bank.lef: $(ECO_BANK_BUILD)/views/meter_bank_slow.lib

# Top, on the ECO bank
# The top's database holds the release abstract of the bank, and a metal-only
# change inside the bank must leave that abstract as it was. The release
# abstract is read, not made: the ECO never rebuilds the release.
ECO_TOP_BANK_CHECK = $(ECO_TOP_BUILD)/checks/bank_abstract.txt
$(ECO_TOP_BANK_CHECK): $(ECO_BANK_BUILD)/views/meter_bank.lef
	mkdir -p $(@D)
	cmp $< $(ECO_BANK_BASE)/views/meter_bank.lef
	echo "$< equals $(ECO_BANK_BASE)/views/meter_bank.lef" > $@

ECO_TOP_BANK = BANK_LEF=$(abspath $(ECO_BANK_BUILD)/views/meter_bank.lef) \
  BANK_LIB_SLOW=$(abspath $(ECO_BANK_BUILD)/views/meter_bank_slow.lib) \
  BANK_LIB_FAST=$(abspath $(ECO_BANK_BUILD)/views/meter_bank_fast.lib) \
  BANK_GDS=$(abspath $(ECO_BANK_BUILD)/final/meter_bank.gds)
$(eval $(call eco_level,policer,$(ECO_TOP_BASE),$(ECO_TOP_BUILD),$(ECO_TOP_CHANGE),$(ECO_TOP_BANK),\
  $(ECO_BANK_VIEWS) $(ECO_BANK_BUILD)/final/meter_bank.gds $(ECO_TOP_BANK_CHECK)))
$(policer_ECO_RESULTS)/6_final.gds: $(ECO_BANK_BUILD)/final/meter_bank.gds flow/scripts/upper_layer_rc.tcl

# Targets
.PHONY: eco-bank eco-top eco-signoff
eco-bank: $(meter_bank_ECO) $(ECO_BANK_VIEWS)
eco-top: $(policer_ECO)

# Sign-off of both ECO levels; the top gives its verdict even when the bank fails
eco-signoff: eco-bank eco-top
	signoff run signoff/meter_bank_1g25_eco.toml -D bank=$(ECO_BANK_BASE) -D eco_bank=$(ECO_BANK_BUILD) $(SIGNOFF_ARGS); bank=$$?; \
	signoff run signoff/policer_1g25_eco.toml -D top=$(ECO_TOP_BASE) -D eco_bank=$(ECO_BANK_BUILD) -D eco_top=$(ECO_TOP_BUILD) \
	  $(SIGNOFF_ARGS); top=$$?; \
	test $$bank = 0 && test $$top = 0

# Strip top, on the release bank
# The strip's rehearsal changes the top alone, so its database keeps the
# release bank's abstract, views and GDS.
ECO_STRIP_BASE ?= build/policer_strip
ECO_STRIP_BUILD ?= build/eco/policer_strip
ECO_STRIP_CHANGE ?= eco/rehearsal_strip.tcl
ECO_STRIP_BANK = BANK_LEF=$(abspath $(BANK_LEF)) BANK_LIB_SLOW=$(abspath $(BANK_LIB_SLOW)) \
  BANK_LIB_FAST=$(abspath $(BANK_LIB_FAST)) BANK_GDS=$(abspath $(BANK_GDS))
$(eval $(call eco_level,policer_strip,$(ECO_STRIP_BASE),$(ECO_STRIP_BUILD),$(ECO_STRIP_CHANGE),$(ECO_STRIP_BANK),\
  $(BANK_LEF) $(BANK_LIB_SLOW) $(BANK_LIB_FAST) $(BANK_GDS)))
$(policer_strip_ECO_RESULTS)/6_final.gds: $(BANK_GDS) flow/scripts/upper_layer_rc.tcl

.PHONY: eco-strip eco-strip-signoff
eco-strip: $(policer_strip_ECO)

# Sign-off of the strip's ECO; it reads the release bank's 0.8 ns verdict
eco-strip-signoff: eco-strip
	signoff run signoff/policer_strip_1g25_eco.toml -D strip=$(ECO_STRIP_BASE) -D bank=$(meter_bank_BUILD) \
	  -D eco_strip=$(ECO_STRIP_BUILD) $(SIGNOFF_ARGS)
