# Hand-off of the subsystem to chip integration; the root Makefile includes
# this file after the levels' flow rules and names the target handoff.

.PHONY: handoff-views handoff-picture handoff-read-reject

HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS ?= build/handoff-logs
HANDOFF_THREADS ?= 4
HANDOFF_RUN ?= the working tree
KLAYOUT ?= klayout
STA ?= sta

# Inputs, from the normal build locations unless overridden
HANDOFF_TOP_RESULTS ?= $(policer_RESULTS)
HANDOFF_BANK_RESULTS ?= $(meter_bank_RESULTS)
HANDOFF_BANK_VIEWS ?= $(BANK_VIEWS)
HANDOFF_TOP_SIGNOFF ?= build/signoff/policer_1g25
HANDOFF_BANK_SIGNOFF ?= build/signoff/meter_bank_1g25
HANDOFF_PIN_ORDER_SOURCE ?= doc/ingress_pin_order.csv
HANDOFF_VIEWS_DIR ?= views
# With HANDOFF_LIB_1G0 = 1 the top's timing views are also written at the
# 1.0 GHz constraints, as policer_1g0_CORNER.lib (the strip's hand-off).
HANDOFF_LIB_1G0 ?=

HANDOFF_CORNERS = slow typical fast
handoff_signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
handoff_std_libs = $(if $(filter slow,$(1)),$(SLOW_STD_LIBS),$(if $(filter typical,$(1)),$(TYPICAL_STD_LIBS),$(FAST_STD_LIBS)))
handoff_top_libs = $(call handoff_std_libs,$(1)) $(LIB_DIR)/fakeram_256x128.lib $(HANDOFF_BANK_VIEWS)/meter_bank_$(1).lib
handoff_bank_libs = $(call handoff_std_libs,$(1)) $(LIB_DIR)/fakeregfile_128x64.lib
HANDOFF_TOP_LEFS = $(STD_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(HANDOFF_BANK_VIEWS)/meter_bank.lef
HANDOFF_BANK_LEFS = $(STD_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
HANDOFF_TOP_LAYOUT = $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.spef \
  $(HANDOFF_BANK_VIEWS)/meter_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_VIEWS)/meter_bank_$(corner).lib)
HANDOFF_BANK_LAYOUT = $(HANDOFF_BANK_RESULTS)/6_final.odb $(HANDOFF_BANK_RESULTS)/6_final.spef

# Files handed off
# Constraints of both grades are handed off, and the timing views are written
# at the 1.25 GHz grade's.
HANDOFF_GRADES = _1g25 _1g0
handoff_grade = $(subst _1g0,,$(1))
HANDOFF_GDS = $(HANDOFF_DIR)/gds/policer.gds
HANDOFF_LEF = $(HANDOFF_DIR)/lef/policer.lef
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/policer_$(corner).lib)
HANDOFF_LIBS_1G0 = $(if $(HANDOFF_LIB_1G0),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/policer_1g0_$(corner).lib))
HANDOFF_SHIFT_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/policer_shift_$(corner).lib)
HANDOFF_SDCS = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,func shift,$(HANDOFF_DIR)/sdc/policer$(call handoff_grade,$(grade))_$(mode).sdc))
HANDOFF_NETLISTS = $(HANDOFF_DIR)/verilog/policer.v $(HANDOFF_DIR)/verilog/meter_bank.v
HANDOFF_SPEFS = $(foreach level,policer meter_bank,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef))
HANDOFF_PARTITION_VIEWS = $(addprefix $(HANDOFF_DIR)/partition/meter_bank,.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
HANDOFF_PARTITION_SDCS = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,func shift,$(HANDOFF_DIR)/partition/meter_bank$(call handoff_grade,$(grade))_$(mode).sdc))
HANDOFF_PIN_ORDER = $(HANDOFF_DIR)/ingress_pin_order.csv
HANDOFF_PICTURE = $(HANDOFF_DIR)/policer_overview.png
HANDOFF_TOP_SPARES = $(HANDOFF_DIR)/spares/policer_spares.csv
HANDOFF_BANK_SPARES = $(HANDOFF_DIR)/spares/meter_bank_spares.csv
HANDOFF_MANIFEST = $(HANDOFF_DIR)/MANIFEST

# Merged GDS
$(HANDOFF_GDS): $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_BANK_RESULTS)/6_final.gds $(HANDOFF_BANK_VIEWS)/meter_bank.lef \
  flow/scripts/handoff_gds.py
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(KLAYOUT) -zz -r flow/scripts/handoff_gds.py -rd top_gds=$< -rd bank_gds=$(word 2,$^) -rd bank_lef=$(word 3,$^) \
	  -rd out=$@ -rd report=$(HANDOFF_LOGS)/gds_cells.txt > $(HANDOFF_LOGS)/gds.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/gds.log; exit 1)
	cat $(HANDOFF_LOGS)/gds_cells.txt

# Abstract
$(HANDOFF_LEF): $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_BANK_VIEWS)/meter_bank.lef flow/scripts/handoff_lef.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" HANDOFF_DB=$< HANDOFF_LEF_OUT=$@ \
	  $(LAYPNR) -exit -threads $(HANDOFF_THREADS) flow/scripts/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/lef.log; exit 1)
	grep '^# ' $@ | tail -n +2

# Constraints of each mode, resolved on the routed layout of their level
# handoff_resolve DB, SPEF, LEFS, LIBS FUNCTION, MEMORY NOTE
define handoff_resolve
mkdir -p $(@D) $(HANDOFF_LOGS)
HANDOFF_LIBS_SLOW="$(call $(4),slow)" HANDOFF_LIBS_TYPICAL="$(call $(4),typical)" HANDOFF_LIBS_FAST="$(call $(4),fast)" \
  HANDOFF_LEFS="$(3)" HANDOFF_DB=$(1) HANDOFF_SPEF=$(2) HANDOFF_SDC_IN=$< HANDOFF_SDC_NAME=$< HANDOFF_SDC_OUT=$@ \
  HANDOFF_SDC_NOTE="$(5)" $(LAYPNR) -exit -threads $(HANDOFF_THREADS) flow/scripts/handoff_sdc.tcl \
  > $(HANDOFF_LOGS)/$(notdir $@).log 2>&1 || (tail -20 $(HANDOFF_LOGS)/$(notdir $@).log; exit 1)
grep -E '^worst slack' $(HANDOFF_LOGS)/$(notdir $@).log
endef

$(HANDOFF_SDCS): $(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc $(HANDOFF_TOP_LAYOUT) flow/scripts/handoff_sdc.tcl
	$(call handoff_resolve,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP_RESULTS)/6_final.spef,$(HANDOFF_TOP_LEFS),handoff_top_libs,\
	  Estimates: fakeram_256x128 has one typical Liberty view used at every corner$(comma) so its cells carry a 10% derate and paths through the profile memories are estimates.)

$(HANDOFF_PARTITION_SDCS): $(HANDOFF_DIR)/partition/%.sdc: constraints/%.sdc $(HANDOFF_BANK_LAYOUT) flow/scripts/handoff_sdc.tcl
	$(call handoff_resolve,$(HANDOFF_BANK_RESULTS)/6_final.odb,$(HANDOFF_BANK_RESULTS)/6_final.spef,$(HANDOFF_BANK_LEFS),handoff_bank_libs,\
	  Estimates: fakeregfile_128x64 has one typical Liberty view used at every corner$(comma) so its cells carry a 10% derate and paths through the register files are estimates.)

# Timing views, one session a corner
$(HANDOFF_LOGS)/policer_func_timing.sdc: $(HANDOFF_DIR)/sdc/policer_1g25_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_LIBS): $(HANDOFF_DIR)/lib/policer_%.lib: $(HANDOFF_LOGS)/policer_func_timing.sdc $(HANDOFF_TOP_LAYOUT) flow/scripts/handoff_lib.tcl
	mkdir -p $(@D)
	HANDOFF_LIBS="$(call handoff_top_libs,$*)" HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" HANDOFF_CORNER=$* \
	  HANDOFF_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	  HANDOFF_TIMING_SDC=$< HANDOFF_LIB_OUT=$@ $(LAYPNR) -exit -threads $(HANDOFF_THREADS) flow/scripts/handoff_lib.tcl \
	  > $(HANDOFF_LOGS)/policer_$*.lib.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/policer_$*.lib.log; exit 1)

$(HANDOFF_LOGS)/policer_1g0_func_timing.sdc: $(HANDOFF_DIR)/sdc/policer_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_LIBS_1G0): $(HANDOFF_DIR)/lib/policer_1g0_%.lib: $(HANDOFF_LOGS)/policer_1g0_func_timing.sdc $(HANDOFF_TOP_LAYOUT) flow/scripts/handoff_lib.tcl
	mkdir -p $(@D)
	HANDOFF_LIBS="$(call handoff_top_libs,$*)" HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" HANDOFF_CORNER=$* \
	  HANDOFF_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	  HANDOFF_TIMING_SDC=$< HANDOFF_LIB_OUT=$@ $(LAYPNR) -exit -threads $(HANDOFF_THREADS) flow/scripts/handoff_lib.tcl \
	  > $(HANDOFF_LOGS)/policer_1g0_$*.lib.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/policer_1g0_$*.lib.log; exit 1)

# Shift-mode views: 100 MHz, scan-enable buffering held at 1 and the scan_en
# pin live, with the arcs to scan_out that the functional views lack
$(HANDOFF_LOGS)/policer_shift_timing.sdc: $(HANDOFF_DIR)/sdc/policer_1g25_shift.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_SHIFT_LIBS): $(HANDOFF_DIR)/lib/policer_shift_%.lib: $(HANDOFF_LOGS)/policer_shift_timing.sdc $(HANDOFF_TOP_LAYOUT) flow/scripts/handoff_lib.tcl
	mkdir -p $(@D)
	HANDOFF_LIBS="$(call handoff_top_libs,$*)" HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" HANDOFF_CORNER=$* HANDOFF_MODE=shift \
	  HANDOFF_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	  HANDOFF_TIMING_SDC=$< HANDOFF_LIB_OUT=$@ $(LAYPNR) -exit -threads $(HANDOFF_THREADS) flow/scripts/handoff_lib.tcl \
	  > $(HANDOFF_LOGS)/policer_shift_$*.lib.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/policer_shift_$*.lib.log; exit 1)

# Netlists and parasitics from the sign-off runs of both levels
$(HANDOFF_DIR)/verilog/policer.v: $(HANDOFF_TOP_SIGNOFF)/layout/final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/verilog/meter_bank.v: $(HANDOFF_BANK_SIGNOFF)/layout/final.v
	mkdir -p $(@D)
	cp $< $@

define handoff_spef
$(HANDOFF_DIR)/spef/$(1)_$(2).spef: $(3)/parasitics/$(call handoff_signoff_corner,$(2)).spef
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,policer,$(corner),$(HANDOFF_TOP_SIGNOFF))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,meter_bank,$(corner),$(HANDOFF_BANK_SIGNOFF))))

# Partition abstract and pin order
$(HANDOFF_PARTITION_VIEWS): $(HANDOFF_DIR)/partition/%: $(HANDOFF_BANK_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PIN_ORDER): $(HANDOFF_PIN_ORDER_SOURCE)
	mkdir -p $(@D)
	cp $< $@

# Spare cell maps of both levels
$(HANDOFF_TOP_SPARES): $(HANDOFF_TOP_RESULTS)/6_final.odb flow/scripts/spare_map.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	SPARE_MAP_DB=$< SPARE_MAP_OUT=$@ $(LAYPNR) -exit flow/scripts/spare_map.tcl > $(HANDOFF_LOGS)/spares.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/spares.log; exit 1)
	tail -1 $(HANDOFF_LOGS)/spares.log

$(HANDOFF_BANK_SPARES): $(HANDOFF_BANK_VIEWS)/meter_bank_spares.csv
	mkdir -p $(@D)
	cp $< $@

# Overview picture
$(HANDOFF_PICTURE): $(HANDOFF_TOP_RESULTS)/6_final.def $(HANDOFF_BANK_VIEWS)/meter_bank.lef flow/scripts/handoff_overview.py
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(KLAYOUT) -zz -r flow/scripts/handoff_overview.py -rd def_file=$< -rd lefs="$(HANDOFF_TOP_LEFS)" \
	  -rd label="$(HANDOFF_RUN)" -rd out=$@ > $(HANDOFF_LOGS)/overview.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/overview.log; exit 1)

handoff-picture: $(HANDOFF_PICTURE)
	cp $< doc/policer_overview.png

# Reading the constraints in a clean session
# Each file must read with no warning of its own in a timer that has only
# the hand-off files, with the sign-off installation hidden by a private
# mount. The kit's libraries warn of their own accord, so those are passed.
# handoff_read TOP, NETLISTS, LIBS, SPEF, SDC, LOG
define handoff_read
mkdir -p $(dir $(6)); \
CHECK_TOP=$(1) CHECK_NETLISTS="$(2)" CHECK_LIBS="$(3)" CHECK_SPEF=$(4) CHECK_SDC=$(5) \
  unshare -m --propagation private sh -c 'mount -t tmpfs tmpfs /opt/signoff && exec $(STA) -no_init -exit flow/scripts/handoff_read_sdc.tcl' \
  > $(6) 2>&1; status=$$?; \
  problems=$$(grep -E '^(Warning|Error)' $(6) | grep -v -E '\.lib(\.gz)? line [0-9]+'); \
  grep -E '^(worst slack|Error)' $(6); test -z "$$problems" || echo "$$problems"; \
  test $$status = 0 && grep -q '^read $(5)$$' $(6) && test -z "$$problems"
endef

HANDOFF_READ_TOP_LIBS = $(SLOW_STD_LIBS) $(LIB_DIR)/fakeram_256x128.lib $(HANDOFF_DIR)/partition/meter_bank_slow.lib
HANDOFF_READ_BANK_LIBS = $(call handoff_bank_libs,slow)
HANDOFF_READ_CHECKS = $(patsubst $(HANDOFF_DIR)/%.sdc,$(HANDOFF_LOGS)/read/%.passed,$(HANDOFF_SDCS) $(HANDOFF_PARTITION_SDCS))

$(HANDOFF_LOGS)/read/sdc/%.passed: $(HANDOFF_DIR)/sdc/%.sdc $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/spef/policer_slow.spef \
  $(HANDOFF_DIR)/partition/meter_bank_slow.lib flow/scripts/handoff_read_sdc.tcl
	$(call handoff_read,policer,$(HANDOFF_DIR)/verilog/policer.v,$(HANDOFF_READ_TOP_LIBS),$(HANDOFF_DIR)/spef/policer_slow.spef,$<,$(@:.passed=.log))
	touch $@

$(HANDOFF_LOGS)/read/partition/%.passed: $(HANDOFF_DIR)/partition/%.sdc $(HANDOFF_DIR)/verilog/meter_bank.v \
  $(HANDOFF_DIR)/spef/meter_bank_slow.spef flow/scripts/handoff_read_sdc.tcl
	$(call handoff_read,meter_bank,$(HANDOFF_DIR)/verilog/meter_bank.v,$(HANDOFF_READ_BANK_LIBS),$(HANDOFF_DIR)/spef/meter_bank_slow.spef,$<,$(@:.passed=.log))
	touch $@

# The source constraints call a helper of the sign-off installation, so they
# must fail this check.
handoff-read-reject: $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/spef/policer_slow.spef $(HANDOFF_DIR)/partition/meter_bank_slow.lib
	if ( $(call handoff_read,policer,$(HANDOFF_DIR)/verilog/policer.v,$(HANDOFF_READ_TOP_LIBS),$(HANDOFF_DIR)/spef/policer_slow.spef,constraints/policer_func.sdc,$(HANDOFF_LOGS)/read/reject.log) ); \
	  then echo "FAIL constraints/policer_func.sdc read on its own"; exit 1; \
	  else echo "PASS constraints/policer_func.sdc refused"; fi

# Committed text views
# Sign-off compares views/ with HANDOFF_VIEW_FILES, which need no sign-off
# output, so they can be built ahead of its run. The bank's spare map is
# compared with the one in the bank's own views, which its flow builds. This
# target refreshes the committed copies after a new layout.
HANDOFF_VIEW_FILES = $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_LIBS_1G0) $(HANDOFF_SHIFT_LIBS) $(HANDOFF_SDCS) $(HANDOFF_TOP_SPARES)
handoff-views: $(HANDOFF_VIEW_FILES) $(HANDOFF_BANK_SPARES)
	mkdir -p $(HANDOFF_VIEWS_DIR)
	cp $^ $(HANDOFF_VIEWS_DIR)/

.PHONY: handoff-view-files
handoff-view-files: $(HANDOFF_VIEW_FILES)

# Manifest
comma := ,
handoff_entry = "$(patsubst $(HANDOFF_DIR)/%,%,$(1))|$(2)|$(3)"
HANDOFF_FILES = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_LIBS_1G0) $(HANDOFF_SHIFT_LIBS) $(HANDOFF_SDCS) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) \
  $(HANDOFF_PARTITION_VIEWS) $(HANDOFF_PARTITION_SDCS) $(HANDOFF_PIN_ORDER) $(HANDOFF_PICTURE) \
  $(HANDOFF_TOP_SPARES) $(HANDOFF_BANK_SPARES)
LAYOUT_TOOL = $(notdir $(LAYPNR))

$(HANDOFF_MANIFEST): $(HANDOFF_FILES) $(HANDOFF_READ_CHECKS) flow/scripts/handoff_manifest.tcl
	tclsh flow/scripts/handoff_manifest.tcl $(HANDOFF_DIR) $(HANDOFF_LOGS)/gds_cells.txt \
	  $(call handoff_entry,$(HANDOFF_GDS),merged by KLayout with flow/scripts/handoff_gds.py,$(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_BANK_RESULTS)/6_final.gds) \
	  $(call handoff_entry,$(HANDOFF_LEF),written by $(LAYOUT_TOOL) with flow/scripts/handoff_lef.tcl,$(HANDOFF_TOP_RESULTS)/6_final.odb) \
	  $(foreach lib,$(HANDOFF_LIBS),$(call handoff_entry,$(lib),written by $(LAYOUT_TOOL) with flow/scripts/handoff_lib.tcl in a session of its own$(comma) functional mode,\
	    $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/sdc/policer_1g25_func.sdc)) \
	  $(foreach lib,$(HANDOFF_LIBS_1G0),$(call handoff_entry,$(lib),written by $(LAYOUT_TOOL) with flow/scripts/handoff_lib.tcl in a session of its own$(comma) functional mode at 1.0 GHz,\
	    $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/sdc/policer_func.sdc)) \
	  $(foreach lib,$(HANDOFF_SHIFT_LIBS),$(call handoff_entry,$(lib),written by $(LAYOUT_TOOL) with flow/scripts/handoff_lib.tcl in a session of its own$(comma) scan shift mode at 100 MHz,\
	    $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/sdc/policer_1g25_shift.sdc)) \
	  $(foreach sdc,$(HANDOFF_SDCS),$(call handoff_entry,$(sdc),written by $(LAYOUT_TOOL) with flow/scripts/handoff_sdc.tcl$(comma) read back by $(STA) in a clean session,\
	    constraints/$(notdir $(sdc)) $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.spef)) \
	  $(call handoff_entry,$(HANDOFF_DIR)/verilog/policer.v,copied from the sign-off netlist,$(HANDOFF_TOP_SIGNOFF)/layout/final.v) \
	  $(call handoff_entry,$(HANDOFF_DIR)/verilog/meter_bank.v,copied from the sign-off netlist,$(HANDOFF_BANK_SIGNOFF)/layout/final.v) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,$(HANDOFF_DIR)/spef/policer_$(corner).spef,copied from the sign-off extraction,\
	    $(HANDOFF_TOP_SIGNOFF)/parasitics/$(call handoff_signoff_corner,$(corner)).spef)) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,$(HANDOFF_DIR)/spef/meter_bank_$(corner).spef,copied from the sign-off extraction,\
	    $(HANDOFF_BANK_SIGNOFF)/parasitics/$(call handoff_signoff_corner,$(corner)).spef)) \
	  $(foreach view,$(HANDOFF_PARTITION_VIEWS),$(call handoff_entry,$(view),copied from the bank's abstract,$(HANDOFF_BANK_VIEWS)/$(notdir $(view)))) \
	  $(foreach sdc,$(HANDOFF_PARTITION_SDCS),$(call handoff_entry,$(sdc),written by $(LAYOUT_TOOL) with flow/scripts/handoff_sdc.tcl$(comma) read back by $(STA) in a clean session,\
	    constraints/$(notdir $(sdc)) $(HANDOFF_BANK_RESULTS)/6_final.odb $(HANDOFF_BANK_RESULTS)/6_final.spef)) \
	  $(call handoff_entry,$(HANDOFF_PIN_ORDER),copied,$(HANDOFF_PIN_ORDER_SOURCE)) \
	  $(call handoff_entry,$(HANDOFF_PICTURE),drawn by KLayout with flow/scripts/handoff_overview.py$(comma) labelled $(HANDOFF_RUN),$(HANDOFF_TOP_RESULTS)/6_final.def) \
	  $(call handoff_entry,$(HANDOFF_TOP_SPARES),written by $(LAYOUT_TOOL) with flow/scripts/spare_map.tcl,$(HANDOFF_TOP_RESULTS)/6_final.odb) \
	  $(call handoff_entry,$(HANDOFF_BANK_SPARES),copied from the bank's views$(comma) written by $(LAYOUT_TOOL) with flow/scripts/spare_map.tcl,\
	    $(HANDOFF_BANK_VIEWS)/meter_bank_spares.csv $(HANDOFF_BANK_RESULTS)/6_final.odb)
	ls -l $(HANDOFF_DIR) $(addprefix $(HANDOFF_DIR)/,gds lef lib sdc verilog spef partition spares)

# Hand-off of the strip top: the same rules on the strip's layout and its
# sign-off run, into a folder of its own, with the timing views at both
# clocks and the strip's pin order
HANDOFF_STRIP = $(MAKE) --no-print-directory HANDOFF_DIR=build/handoff-strip HANDOFF_LOGS=build/handoff-strip-logs \
  HANDOFF_TOP_RESULTS=$(policer_strip_RESULTS) HANDOFF_TOP_SIGNOFF=build/signoff/policer_strip_1g25 \
  HANDOFF_PIN_ORDER_SOURCE=doc/strip_pin_order.csv HANDOFF_VIEWS_DIR=views/strip HANDOFF_LIB_1G0=1
.PHONY: handoff-strip handoff-strip-view-files handoff-strip-views
handoff-strip:
	$(HANDOFF_STRIP) handoff-release
handoff-strip-view-files:
	$(HANDOFF_STRIP) handoff-view-files
handoff-strip-views:
	$(HANDOFF_STRIP) handoff-views

# The README's picture of both tops at one scale, from their routed DEFs
PRODUCTS_LABEL ?= $(HANDOFF_RUN)
PRODUCTS_PICTURE = doc/policer_products.png
.PHONY: products-picture
products-picture: $(policer_RESULTS)/6_final.def $(policer_strip_RESULTS)/6_final.def $(HANDOFF_BANK_VIEWS)/meter_bank.lef \
  flow/scripts/handoff_overview.py flow/scripts/products_picture.py
	mkdir -p $(HANDOFF_LOGS)/products
	for top in policer policer_strip; do \
	  $(KLAYOUT) -zz -r flow/scripts/handoff_overview.py -rd def_file=build/$$top/orfs/results/asap7/$$top/base/6_final.def \
	    -rd lefs="$(HANDOFF_TOP_LEFS)" -rd label="$(PRODUCTS_LABEL)" -rd px_per_um=1.6 \
	    -rd out=$(HANDOFF_LOGS)/products/$$top.png > $(HANDOFF_LOGS)/products/$$top.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/products/$$top.log; exit 1; }; \
	done
	$(KLAYOUT) -zz -r flow/scripts/products_picture.py -rd compact=$(HANDOFF_LOGS)/products/policer.png \
	  -rd strip=$(HANDOFF_LOGS)/products/policer_strip.png -rd out=$(PRODUCTS_PICTURE)
