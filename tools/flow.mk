# Team tools and the rules that run them; the root Makefile includes this file.

FLOW_THREADS ?= 4
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Cells
# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan swap.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
SLOW_STD_LIBS := $(foreach vt,R L,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
FAST_STD_LIBS := $(subst _SS_,_FF_,$(SLOW_STD_LIBS))
TYPICAL_STD_LIBS := $(subst _SS_,_TT_,$(SLOW_STD_LIBS))
STD_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Layout flow of one level. The root Makefile names, for level L:
#   L_SOURCES  RTL files       L_SDC     constraints for synthesis and layout
#   L_MACROS   macro names     L_BUILD   build folder (default build/L)
#   L_CLOCK    clock port, for the equivalence check
#   L_DESIGN   the level's module, when its name differs (default L)
#   L_NETLIST  another level's netlist, for a second layout of the same
#              module; the level then has no synthesis of its own
# and gets the files L_NETLIST, L_PLACED, L_CTS, L_GRT, L_ROUTED, L_FINAL,
# L_PLACE_CHECK, L_REPORTS, L_HANDOFF, L_ABSTRACT and L_EQUIVALENCE.
define flow_level
$(1)_BUILD ?= build/$(1)
$(1)_DESIGN ?= $(1)
$(1)_RESULTS = $$($(1)_BUILD)/orfs/results/asap7/$(1)/base
$(1)_LOGS = $$($(1)_BUILD)/orfs/logs/asap7/$(1)/base
$(1)_NETLIST ?= $$($(1)_BUILD)/synth/$(1).v
$(1)_CONFIG = flow/$(1)/config.mk
$(1)_SETTINGS = $$($(1)_CONFIG) $$(wildcard flow/$(1)/*.tcl) flow/scripts/scan_swap.tcl $$($(1)_SDC)
$(1)_ORFS = $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/$$($(1)_CONFIG) \
  WORK_HOME=$$(CURDIR)/$$($(1)_BUILD)/orfs \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  SYNTH_NETLIST_FILES=$$(CURDIR)/$$($(1)_NETLIST) \
  -o $$(CURDIR)/$$($(1)_RESULTS)/1_2_yosys.v \
  -o $$(CURDIR)/$$($(1)_RESULTS)/1_2_yosys.sdc
$(1)_LIBS = $(SLOW_STD_LIBS) $$(foreach m,$$($(1)_MACROS),$(LIB_DIR)/$$(m).lib)
$(1)_FAST_LIBS = $(FAST_STD_LIBS) $$(foreach m,$$($(1)_MACROS),$(LIB_DIR)/$$(m).lib)
$(1)_TYPICAL_LIBS = $(TYPICAL_STD_LIBS) $$(foreach m,$$($(1)_MACROS),$(LIB_DIR)/$$(m).lib)
$(1)_LEFS = $(STD_LEFS) $$(foreach m,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(m).lef)

# Synthesis
ifeq ($$($(1)_NETLIST),$$($(1)_BUILD)/synth/$(1).v)
$$($(1)_NETLIST): $$($(1)_SOURCES) $$($(1)_SDC) tools/synth.tcl tools/flow.mk
	mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_EFFORT=$$(or $$($(1)_SYNTH_EFFORT),medium) \
	SYNTH_SOURCES="$$($(1)_SOURCES)" SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$$($(1)_LIBS)" SYNTH_LEFS="$$($(1)_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
	$(GATESYN) tools/synth.tcl > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $$(@D)/synth.log
endif

$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_NETLIST)
	mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_RESULTS)/1_2_yosys.sdc: $$($(1)_SDC)
	mkdir -p $$(@D)
	cp $$< $$@

# Floorplan, placement, clock tree and routing, each saved as a database
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc $$($(1)_SETTINGS)
	$$($(1)_ORFS) do-1_synth
	$$($(1)_ORFS) do-floorplan

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb flow/scripts/scan_stitch.tcl \
  flow/scripts/spares.tcl flow/scripts/spares_scan.tcl
	$$($(1)_ORFS) do-place

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb flow/scripts/clock_pre.tcl flow/scripts/clock_post.tcl scripts/macro_clocks.tcl
	$$($(1)_ORFS) do-cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb
	$$($(1)_ORFS) do-5_1_grt

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS) do-finish
	$$($(1)_ORFS) do-gds

$(1)_PLACED = $$($(1)_RESULTS)/3_place.odb
$(1)_CTS = $$($(1)_RESULTS)/4_cts.odb
$(1)_GRT = $$($(1)_RESULTS)/5_1_grt.odb
$(1)_ROUTED = $$($(1)_RESULTS)/5_route.odb
$(1)_FINAL = $$($(1)_RESULTS)/6_final.gds

# Stage reports and pictures
$(1)_REPORTS = $$(foreach stage,3_place 4_cts 5_1_grt 6_final,$$($(1)_BUILD)/reports/$$(stage).rpt)
$$($(1)_BUILD)/reports/%.rpt: $$($(1)_RESULTS)/%.odb flow/scripts/report_stage.tcl
	mkdir -p $$(@D)
	STAGE=$$* RESULTS_DIR=$$($(1)_RESULTS) STAGE_SPEF=$$($(1)_RESULTS)/$$*.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$$($(1)_LIBS)" FAST_LIBS="$$($(1)_FAST_LIBS)" LEF_FILES="$$($(1)_LEFS)" \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) flow/scripts/report_stage.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
	grep -v -e '^read ' -e '^generated-by' $$@.log > $$@

# Worst path of each class of flow/L/path_classes.txt at the slow corner
$$($(1)_BUILD)/reports/%.classes: $$($(1)_RESULTS)/%.odb flow/scripts/path_classes.tcl flow/$(1)/path_classes.txt
	mkdir -p $$(@D)
	STAGE=$$* RESULTS_DIR=$$($(1)_RESULTS) STAGE_SPEF=$$($(1)_RESULTS)/$$*.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$$($(1)_LIBS)" LEF_FILES="$$($(1)_LEFS)" PATH_CLASSES=flow/$(1)/path_classes.txt \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) flow/scripts/path_classes.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
	sed -n '/^class /,/^period /p' $$@.log > $$@
	cat $$@

# The same classes at another grade's constraints, L_SDC_1G0 (1.0 GHz)
$$($(1)_BUILD)/reports/%.classes_1g0: $$($(1)_RESULTS)/%.odb flow/scripts/path_classes.tcl flow/$(1)/path_classes.txt $$($(1)_SDC_1G0)
	mkdir -p $$(@D)
	STAGE=$$* RESULTS_DIR=$$($(1)_RESULTS) STAGE_SPEF=$$($(1)_RESULTS)/$$*.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$$($(1)_LIBS)" LEF_FILES="$$($(1)_LEFS)" PATH_CLASSES=flow/$(1)/path_classes.txt \
	  CLASSES_SDC=$$($(1)_SDC_1G0) \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) flow/scripts/path_classes.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
	sed -n '/^class /,/^period /p' $$@.log > $$@
	cat $$@

$$($(1)_BUILD)/pictures/%.def: $$($(1)_RESULTS)/%.odb flow/scripts/write_def.tcl
	mkdir -p $$(@D)
	STAGE_DB=$$< DEF_OUT=$$@ LEF_FILES="$$($(1)_LEFS)" $(LAYPNR) -exit flow/scripts/write_def.tcl > $$@.log 2>&1 \
	  || (tail -20 $$@.log; exit 1)

$$($(1)_BUILD)/pictures/%.png: $$($(1)_BUILD)/pictures/%.def flow/scripts/save_image.tcl
	DEF_IN=$$< IMAGE_OUT=$$@ IMAGE_WIDTH=800 LEF_FILES="$$($(1)_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/save_image.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)

# Hand-off views of the routed level
$(1)_HANDOFF = $$(foreach ext,def gds v sdc spef,$$($(1)_BUILD)/final/$(1).$$(ext))
$$($(1)_BUILD)/final/$(1).%: $$($(1)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.$$* $$@

# Partition abstract for the parent level
$(1)_ABSTRACT = $$(addprefix $$($(1)_BUILD)/views/$(1),.lef _slow.lib _typical.lib _fast.lib)
$$($(1)_BUILD)/views/$(1).sdc: $$($(1)_SDC)
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$$($(1)_BUILD)/views/$(1)_slow.lib $$($(1)_BUILD)/views/$(1).lef: $$($(1)_RESULTS)/6_final.gds $$($(1)_BUILD)/views/$(1).sdc flow/scripts/abstract.tcl
	CORNER_NAME=slow CORNER_LIBS="$$($(1)_LIBS)" LEF_FILES="$$($(1)_LEFS)" DESIGN_NAME=$$($(1)_DESIGN) \
	  RESULTS_DIR=$$($(1)_RESULTS) ABSTRACT_SDC=$$($(1)_BUILD)/views/$(1).sdc \
	  VIEW_OUT=$$($(1)_BUILD)/views/$(1)_slow.lib LEF_OUT=$$($(1)_BUILD)/views/$(1).lef \
	  $(LAYPNR) -exit flow/scripts/abstract.tcl > $$($(1)_BUILD)/views/slow.log 2>&1 \
	  || (tail -20 $$($(1)_BUILD)/views/slow.log; exit 1)

$$($(1)_BUILD)/views/$(1)_typical.lib: $$($(1)_RESULTS)/6_final.gds $$($(1)_BUILD)/views/$(1).sdc flow/scripts/abstract.tcl
	CORNER_NAME=typical CORNER_LIBS="$$($(1)_TYPICAL_LIBS)" LEF_FILES="$$($(1)_LEFS)" DESIGN_NAME=$$($(1)_DESIGN) \
	  RESULTS_DIR=$$($(1)_RESULTS) ABSTRACT_SDC=$$($(1)_BUILD)/views/$(1).sdc \
	  VIEW_OUT=$$@ $(LAYPNR) -exit flow/scripts/abstract.tcl > $$($(1)_BUILD)/views/typical.log 2>&1 \
	  || (tail -20 $$($(1)_BUILD)/views/typical.log; exit 1)

$$($(1)_BUILD)/views/$(1)_fast.lib: $$($(1)_RESULTS)/6_final.gds $$($(1)_BUILD)/views/$(1).sdc flow/scripts/abstract.tcl
	CORNER_NAME=fast CORNER_LIBS="$$($(1)_FAST_LIBS)" LEF_FILES="$$($(1)_LEFS)" DESIGN_NAME=$$($(1)_DESIGN) \
	  RESULTS_DIR=$$($(1)_RESULTS) ABSTRACT_SDC=$$($(1)_BUILD)/views/$(1).sdc \
	  VIEW_OUT=$$@ $(LAYPNR) -exit flow/scripts/abstract.tcl > $$($(1)_BUILD)/views/fast.log 2>&1 \
	  || (tail -20 $$($(1)_BUILD)/views/fast.log; exit 1)

# Spare cell map, which fails on a level without spares
$(1)_SPARE_MAP = $$($(1)_BUILD)/views/$(1)_spares.csv
$(1)_ABSTRACT += $$($(1)_SPARE_MAP)
$$($(1)_SPARE_MAP): $$($(1)_RESULTS)/6_final.gds flow/scripts/spare_map.tcl
	mkdir -p $$(@D)
	SPARE_MAP_DB=$$($(1)_RESULTS)/6_final.odb SPARE_MAP_OUT=$$@ \
	  $(LAYPNR) -exit flow/scripts/spare_map.tcl > $$($(1)_BUILD)/views/spares.log 2>&1 \
	  || (tail -20 $$($(1)_BUILD)/views/spares.log; exit 1)
	tail -1 $$($(1)_BUILD)/views/spares.log

# Reach of the spare groups over the regions of logic that
# flow/LEVEL/spare_regions.txt names
$(1)_SPARE_REACH = $$($(1)_BUILD)/reports/spare_reach.rpt
$(1)_REPORTS += $$($(1)_SPARE_REACH)
$$($(1)_SPARE_REACH): $$($(1)_RESULTS)/6_final.gds flow/scripts/spare_reach.tcl flow/$(1)/spare_regions.txt
	mkdir -p $$(@D)
	SPARE_REACH_DB=$$($(1)_RESULTS)/6_final.odb SPARE_REACH_OUT=$$@ \
	  SPARE_REACH_REGIONS="$$$$(grep -v '^#' flow/$(1)/spare_regions.txt)" \
	  $(LAYPNR) -exit flow/scripts/spare_reach.tcl > $$($(1)_BUILD)/reports/spare_reach.log 2>&1 \
	  || (tail -20 $$($(1)_BUILD)/reports/spare_reach.log; exit 1)
	cat $$@

# Placement check
$(1)_PLACE_CHECK = $$($(1)_BUILD)/checks/place.rpt
$$($(1)_PLACE_CHECK): $$($(1)_PLACED) flow/scripts/check_place.tcl
	mkdir -p $$(@D)
	cd $$(@D) && RESULTS_DIR=$$(CURDIR)/$$($(1)_RESULTS) FLOW_SDC=$$(CURDIR)/$$($(1)_SDC) \
	  LIB_FILES="$$($(1)_LIBS)" LEF_FILES="$$($(1)_LEFS)" DESIGN_NAME=$$($(1)_DESIGN) \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) $$(CURDIR)/flow/scripts/check_place.tcl > place.log 2>&1 \
	  || (tail -30 place.log; exit 1)
	cp $$(@D)/place.log $$@
endef

# Equivalence of the last netlist of a level's check flow with its RTL
define flow_equivalence
$(1)_EQUIVALENCE_STAGE ?= 3_place
$(1)_EQUIVALENCE = $$($(1)_BUILD)/equivalence/$$($(1)_EQUIVALENCE_STAGE)/passed
$$($(1)_EQUIVALENCE): $$($(1)_RESULTS)/$$($(1)_EQUIVALENCE_STAGE).odb $$($(1)_SOURCES) flow/scripts/write_netlist.tcl tools/eqcheck.yaml.in
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	cp -r $$($(1)_BUILD)/synth/hints $$(@D)/in/hints
	STAGE_DB=$$< NETLIST_OUT=$$(@D)/in/netlist.v LEF_FILES="$$($(1)_LEFS)" \
	  $(LAYPNR) -exit flow/scripts/write_netlist.tcl > $$(@D)/netlist.log 2>&1 || (tail -20 $$(@D)/netlist.log; exit 1)
	$(GATESYN) ref --top $(1) $$(foreach lib,$$($(1)_LIBS),--lib $$(lib)) --remove-port scan_out \
	  --findings $$(@D)/in/findings.txt -o $$(@D)/in/reference.v $$($(1)_SOURCES) > $$(@D)/reference.log 2>&1 \
	  || (tail -20 $$(@D)/reference.log; exit 1)
	sed -e 's|@TOP@|$(1)|' -e 's|@CLOCK@|$$($(1)_CLOCK)|' -e 's|@THREADS@|$(FLOW_THREADS)|' \
	  -e "s|@LIBS@|$$(foreach lib,$$($(1)_LIBS),'$$(lib)',)|" -e 's|,]|]|' tools/eqcheck.yaml.in > $$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || (tail -30 run.log; exit 1)
	tail -5 $$(@D)/run.log
	touch $$@
endef
