# Checks that sign-off does not run, and the bad inputs that each must reject
# The root Makefile must include this file after the levels' flow rules,
# because the rules here name the levels' databases as prerequisites.

.PHONY: check-reset-x check-reset-x-top check-scan-bank check-scan-top clock-report-bank clock-report-top \
  check-clock-hookup-bank check-clock-hookup-top flat-timing faults-own

CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= $(FLOW_THREADS)
CHECKS_SEED ?= 1
POPPY ?= poppy

MEMORY_MODELS = models/fakeram_256x128.sv models/fakeregfile_128x64.sv
CHECKS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
checks_libs = $(foreach vt,R L SL,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Cell models for gate-level runs
CELL_MODELS = $(CHECKS_BUILD)/cells/asap7_cells.v
KIT_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v

$(CELL_MODELS): scripts/cell_models.tcl
	mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $@ $(KIT_CELL_MODELS)

# simulate RUN, TOP, FILES, OPTIONS
# Compiles and runs in four states, with the log in CHECKS_BUILD/RUN.log and
# the simulator's exit code in CHECKS_BUILD/RUN.status.
define simulate
mkdir -p $(dir $(CHECKS_BUILD)/$(1)); \
printf '%s\n' $(3) > $(CHECKS_BUILD)/$(1).f; \
$(POPPY) sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) -nospecify \
  --seed $(CHECKS_SEED) -f $(CHECKS_BUILD)/$(1).f --top $(2) $(4) > $(CHECKS_BUILD)/$(1).log 2>&1; \
  echo $$? > $(CHECKS_BUILD)/$(1).status
endef

# expect_pass RUN, WORD and expect_fail RUN, WORD
# A run passes on exit 0 with its WORD PASS line, and fails as expected on a
# nonzero exit with its WORD FAIL line, so that a crash never counts as either.
define expect_pass
grep -E '^(ERROR|PASS|FAIL|SCAN chain|SCAN bank|sinks|$(2) )' $(CHECKS_BUILD)/$(1).log || tail -20 $(CHECKS_BUILD)/$(1).log
test "$$(cat $(CHECKS_BUILD)/$(1).status)" = 0 && grep -q '^$(2) PASS' $(CHECKS_BUILD)/$(1).log
endef

define expect_fail
grep -E '^(FAIL|$(2) )' $(CHECKS_BUILD)/$(1).log || tail -20 $(CHECKS_BUILD)/$(1).log
test "$$(cat $(CHECKS_BUILD)/$(1).status)" != 0 && grep -q '^$(2) FAIL' $(CHECKS_BUILD)/$(1).log
endef

# Four-state reset check
# The RTL always runs. RESET_X_BANK_NETLIST runs a bank netlist under the top
# RTL, and RESET_X_TOP_NETLIST a top netlist with that bank netlist or, if
# none is given, the bank RTL.
RESET_X_BANK_NETLIST ?=
RESET_X_TOP_NETLIST ?=
RESET_X_BENCH ?= $(MEMORY_MODELS) tb/reset_x_tb.sv
RESET_X_SOURCES ?= $(meter_bank_SOURCES) $(policer_SOURCES)

check-reset-x: $(CELL_MODELS) $(RESET_X_BANK_NETLIST) $(RESET_X_TOP_NETLIST)
	$(call simulate,reset_x/rtl,reset_x_tb,$(CELL_MODELS) $(RESET_X_SOURCES) $(RESET_X_BENCH))
	$(call expect_pass,reset_x/rtl,RESET-X)
ifneq ($(RESET_X_BANK_NETLIST),)
	$(call simulate,reset_x/bank_netlist,reset_x_tb,$(CELL_MODELS) $(RESET_X_BANK_NETLIST) \
	  $(policer_SOURCES) $(RESET_X_BENCH))
	$(call expect_pass,reset_x/bank_netlist,RESET-X)
endif
ifneq ($(RESET_X_TOP_NETLIST),)
	$(call simulate,reset_x/top_netlist,reset_x_tb,$(CELL_MODELS) $(RESET_X_TOP_NETLIST) \
	  $(or $(RESET_X_BANK_NETLIST),$(meter_bank_SOURCES)) $(RESET_X_BENCH))
	$(call expect_pass,reset_x/top_netlist,RESET-X)
endif

# The routed top, with the bank's routed netlist in every bank instance
check-reset-x-top: $(CELL_MODELS) $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST)
	$(call simulate,reset_x/routed_top,reset_x_tb,$(CELL_MODELS) $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) $(RESET_X_BENCH))
	$(call expect_pass,reset_x/routed_top,RESET-X)

# The grade whose constraints the own checks use: _1g25 for 0.8 ns, empty
# for the 1.0 GHz set. The layouts are the same.
CHECKS_GRADE ?= _1g25

# ECC bench of the top: one- and two-bit inject masks in every bank, read
# back and met by a lane request, at 0.8 ns, on the RTL
.PHONY: check-ecc-bench
check-ecc-bench: $(CELL_MODELS)
	$(call simulate,ecc/rtl,ecc_double_error_tb,$(CELL_MODELS) $(meter_bank_SOURCES) $(policer_SOURCES) $(MEMORY_MODELS) \
	  tests/ecc_double_error_tb.sv,+period_ns=0.8)
	$(call expect_pass,ecc/rtl,BENCH)

# Sweep pace of bank 0 under lane traffic that keeps the memory of its next
# visit busy, on the RTL. The wrap case holds the sweep back from 32 idle
# meters for as long as their time can wait, and a full-burst request on each
# must then be green. The bad input is the sweep without its slot request at
# six waiting visits, and the short case must fail at TICK 0 and at TICK 1.
SWEEP_LATE = $(CHECKS_BUILD)/sweep/late

.PHONY: check-sweep-wrap check-sweep-pace-reject
check-sweep-wrap: $(CELL_MODELS)
	$(call simulate,sweep/wrap,sweep_pace_tb,$(CELL_MODELS) $(meter_bank_SOURCES) $(policer_SOURCES) $(MEMORY_MODELS) \
	  tests/sweep_pace_tb.sv,+case=wrap +seed=1)
	$(call expect_pass,sweep/wrap,BENCH)

check-sweep-pace-reject: tests/faults/sweep_late_request.patch $(CELL_MODELS)
	rm -rf $(SWEEP_LATE)
	mkdir -p $(SWEEP_LATE)
	cp -r rtl $(SWEEP_LATE)/rtl
	patch -s -p1 -d $(SWEEP_LATE) < $<
	$(call simulate,sweep/late/tick0,sweep_pace_tb,$(CELL_MODELS) $(addprefix $(SWEEP_LATE)/,\
	  $(meter_bank_SOURCES) $(policer_SOURCES)) $(MEMORY_MODELS) tests/sweep_pace_tb.sv,+seed=1)
	$(call expect_fail,sweep/late/tick0,BENCH)
	$(call simulate,sweep/late/tick1,sweep_pace_tb,$(CELL_MODELS) $(addprefix $(SWEEP_LATE)/,\
	  $(meter_bank_SOURCES) $(policer_SOURCES)) $(MEMORY_MODELS) tests/sweep_pace_tb.sv,+seed=1 +tick=1)
	$(call expect_fail,sweep/late/tick1,BENCH)

# Sign-off outputs of both levels: final netlists without physical cells,
# and parasitics by corner
SIGNOFF_TOP_OUT ?= build/signoff/policer$(CHECKS_GRADE)
SIGNOFF_BANK_OUT ?= build/signoff/meter_bank$(CHECKS_GRADE)
FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP_OUT)/layout/final.v
FLAT_BANK_NETLIST ?= $(SIGNOFF_BANK_OUT)/layout/final.v
FLAT_BANK_INSTANCES = u_bank0 u_bank1 u_bank2 u_bank3
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_SDC ?= policer$(CHECKS_GRADE)

# Flat timing of the same layouts and extraction at the 1.0 GHz constraints
.PHONY: flat-timing-1g0
flat-timing-1g0:
	$(MAKE) flat-timing CHECKS_BUILD=$(CHECKS_BUILD)/1g0 FLAT_SDC=policer

# Flat timing after the top's clock tree
# The top's wires are estimated from its placement and the bank takes its
# routed netlist and the flow's extraction, at the 1.25 GHz grade's
# constraints, so the boundary is judged before the top is routed.
FLAT_CTS_BUILD = $(CHECKS_BUILD)/flat_cts
$(FLAT_CTS_BUILD)/top/parasitics/SS.spef: $(policer_CTS) flow/scripts/estimate_spef.tcl
	mkdir -p $(@D)
	STAGE_DB=$(policer_CTS) STAGE_SDC=$(policer_RESULTS)/4_cts.sdc SPEF_OUT=$@ NETLIST_OUT=$(FLAT_CTS_BUILD)/top/policer.v \
	  SLOW_LIBS="$(policer_LIBS)" LEF_FILES="$(policer_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -exit -threads $(CHECKS_THREADS) flow/scripts/estimate_spef.tcl > $(FLAT_CTS_BUILD)/top/estimate.log 2>&1 \
	  || (tail -20 $(FLAT_CTS_BUILD)/top/estimate.log; exit 1)
	cp $@ $(@D)/FF.spef

$(FLAT_CTS_BUILD)/bank/parasitics/SS.spef: $(meter_bank_HANDOFF)
	mkdir -p $(@D)
	cp $(meter_bank_BUILD)/final/meter_bank.spef $@
	cp $(meter_bank_BUILD)/final/meter_bank.spef $(@D)/FF.spef

.PHONY: flat-timing-cts
flat-timing-cts: $(FLAT_CTS_BUILD)/top/parasitics/SS.spef $(FLAT_CTS_BUILD)/bank/parasitics/SS.spef
	$(MAKE) flat-timing CHECKS_BUILD=$(FLAT_CTS_BUILD) FLAT_SDC=policer_1g25 \
	  SIGNOFF_TOP_OUT=$(FLAT_CTS_BUILD)/top SIGNOFF_BANK_OUT=$(FLAT_CTS_BUILD)/bank \
	  FLAT_TOP_NETLIST=$(FLAT_CTS_BUILD)/top/policer.v FLAT_BANK_NETLIST=$(meter_bank_BUILD)/final/meter_bank.v

# The strip after its clock tree: flat timing and the clock report, with the
# top's wires estimated from its placement and each bank's routed netlist
# and extraction, at the 1.25 GHz grade's constraints
STRIP_CTS_BUILD = $(CHECKS_BUILD)/strip_cts
$(STRIP_CTS_BUILD)/top/parasitics/SS.spef: $(policer_strip_CTS) flow/scripts/estimate_spef.tcl
	mkdir -p $(@D)
	STAGE_DB=$(policer_strip_CTS) STAGE_SDC=$(policer_strip_RESULTS)/4_cts.sdc SPEF_OUT=$@ \
	  NETLIST_OUT=$(STRIP_CTS_BUILD)/top/policer.v \
	  SLOW_LIBS="$(policer_strip_LIBS)" LEF_FILES="$(policer_strip_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -exit -threads $(CHECKS_THREADS) flow/scripts/estimate_spef.tcl > $(STRIP_CTS_BUILD)/top/estimate.log 2>&1 \
	  || (tail -20 $(STRIP_CTS_BUILD)/top/estimate.log; exit 1)
	cp $@ $(@D)/FF.spef

.PHONY: flat-timing-strip-cts clock-report-strip-cts
flat-timing-strip-cts: $(STRIP_CTS_BUILD)/top/parasitics/SS.spef $(FLAT_CTS_BUILD)/bank/parasitics/SS.spef
	$(MAKE) flat-timing CHECKS_BUILD=$(STRIP_CTS_BUILD) FLAT_SDC=policer_1g25 \
	  SIGNOFF_TOP_OUT=$(STRIP_CTS_BUILD)/top SIGNOFF_BANK_OUT=$(FLAT_CTS_BUILD)/bank \
	  FLAT_TOP_NETLIST=$(STRIP_CTS_BUILD)/top/policer.v FLAT_BANK_NETLIST=$(meter_bank_BUILD)/final/meter_bank.v

clock-report-strip-cts: $(STRIP_CTS_BUILD)/top/parasitics/SS.spef $(FLAT_CTS_BUILD)/bank/parasitics/SS.spef \
  scripts/clock_report.tcl scripts/annotation.tcl
	$(call clock_report,DESIGN=policer TOP_NETLIST=$(STRIP_CTS_BUILD)/top/policer.v \
	  BANK_NETLIST=$(meter_bank_BUILD)/final/meter_bank.v SPEF_FILE=$(STRIP_CTS_BUILD)/top/parasitics/SS.spef \
	  BANK_SPEF_FILE=$(FLAT_CTS_BUILD)/bank/parasitics/SS.spef BANK_INSTANCES="$(FLAT_BANK_INSTANCES)" \
	  SDC_FILE=constraints/policer_1g25_func.sdc,strip_cts/clock)
	$(call expect_pass,strip_cts/clock,CLOCK REPORT)

# Scan shift check
# Both levels run on their final routed netlists, with the clock tree, the
# hold buffers and the scan_en tree. A netlist written from a database, as
# with SCAN_BANK_NETLIST=$(CHECKS_BUILD)/layout/meter_bank.v, leaves out the
# cells without signal pins (tap, fill and decap). The top's expected flop
# count is its own scan flops plus those of every bank instance. After the
# flush and pattern each run captures once with scan_en low and unloads.
SCAN_BANK_NETLIST ?= $(FLAT_BANK_NETLIST)
SCAN_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
LAYOUT_BANK_DB ?= $(meter_bank_RESULTS)/6_final.odb
LAYOUT_TOP_DB ?= $(policer_RESULTS)/6_final.odb
count_scan_flops = grep -cE '^\s*SDFH' $(1)
count_banks = grep -cE '^\s*meter_bank\s' $(1)

define layout_netlist
mkdir -p $(@D)
LAYOUT_DB=$(1) NETLIST_OUT=$@ $(LAYPNR) -exit -threads $(CHECKS_THREADS) \
  scripts/layout_netlist.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
endef

$(CHECKS_BUILD)/layout/meter_bank.v: $(LAYOUT_BANK_DB) scripts/layout_netlist.tcl
	$(call layout_netlist,$(LAYOUT_BANK_DB))

$(CHECKS_BUILD)/layout/policer.v: $(LAYOUT_TOP_DB) scripts/layout_netlist.tcl
	$(call layout_netlist,$(LAYOUT_TOP_DB))

# The bench probes the last flop of each chain at the capture. scan_ends
# RUN, NETLIST, BANK_NETLIST finds them in the netlist and writes their
# probes into CHECKS_BUILD/RUN, where the bench's include is sought.
define scan_ends
mkdir -p $(CHECKS_BUILD)/$(1)
tclsh scripts/scan_ends.tcl $(CHECKS_BUILD)/$(1)/scan_ends.svh $(2) $(3)
endef

check-scan-bank: $(CELL_MODELS) $(SCAN_BANK_NETLIST) scripts/scan_ends.tcl
	$(call scan_ends,scan/bank,$(SCAN_BANK_NETLIST))
	flops=$$($(call count_scan_flops,$(SCAN_BANK_NETLIST))); \
	$(call simulate,scan/bank,scan_flush_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(SCAN_BANK_NETLIST) \
	  scripts/scan_flush_tb.sv,+incdir+$(CHECKS_BUILD)/scan/bank +scan_flops=$$flops)
	$(call expect_pass,scan/bank,SCAN)

check-scan-top: $(CELL_MODELS) $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST) scripts/scan_ends.tcl
	$(call scan_ends,scan/top,$(SCAN_TOP_NETLIST),$(SCAN_BANK_NETLIST))
	top=$$($(call count_scan_flops,$(SCAN_TOP_NETLIST))); \
	bank=$$($(call count_scan_flops,$(SCAN_BANK_NETLIST))); \
	banks=$$($(call count_banks,$(SCAN_TOP_NETLIST))); \
	flops=$$((top + banks * bank)); \
	$(call simulate,scan/top,scan_flush_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(SCAN_BANK_NETLIST) \
	  $(SCAN_TOP_NETLIST) scripts/scan_flush_tb.sv,+incdir+$(CHECKS_BUILD)/scan/top -D SCAN_TOP \
	  +scan_flops=$$flops +bank_flops=$$bank +banks=$$banks)
	$(call expect_pass,scan/top,SCAN)

# Clock report
# Each level is reported from its own final netlist and SS parasitics, the
# top flat with the bank's netlist and parasitics in every bank instance.
define clock_report
mkdir -p $(dir $(CHECKS_BUILD)/$(2))
$(1) LEF_FILES="$(CHECKS_LEFS)" LIB_FILES="$(call checks_libs,SS)" \
  $(LAYPNR) -exit -threads $(CHECKS_THREADS) scripts/clock_report.tcl \
  > $(CHECKS_BUILD)/$(2).log 2>&1; echo $$? > $(CHECKS_BUILD)/$(2).status
endef

clock-report-bank: $(FLAT_BANK_NETLIST) $(SIGNOFF_BANK_OUT)/parasitics/SS.spef \
  scripts/clock_report.tcl scripts/annotation.tcl
	$(call clock_report,DESIGN=meter_bank TOP_NETLIST=$(FLAT_BANK_NETLIST) \
	  SPEF_FILE=$(SIGNOFF_BANK_OUT)/parasitics/SS.spef SDC_FILE=constraints/meter_bank$(CHECKS_GRADE)_func.sdc,clock/meter_bank)
	$(call expect_pass,clock/meter_bank,CLOCK REPORT)

clock-report-top: $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) $(SIGNOFF_TOP_OUT)/parasitics/SS.spef \
  $(SIGNOFF_BANK_OUT)/parasitics/SS.spef scripts/clock_report.tcl scripts/annotation.tcl
	$(call clock_report,DESIGN=policer TOP_NETLIST=$(FLAT_TOP_NETLIST) BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  SPEF_FILE=$(SIGNOFF_TOP_OUT)/parasitics/SS.spef BANK_SPEF_FILE=$(SIGNOFF_BANK_OUT)/parasitics/SS.spef \
	  BANK_INSTANCES="$(FLAT_BANK_INSTANCES)" SDC_FILE=constraints/policer$(CHECKS_GRADE)_func.sdc,clock/policer)
	$(call expect_pass,clock/policer,CLOCK REPORT)

# Macro clock hookup
# The clock tree hooks stop the flow when a macro clock pin is open or off
# its tree. The same check runs here on a database after the clock tree.
HOOKUP_BANK_DB ?= $(meter_bank_CTS)
HOOKUP_TOP_DB ?= $(policer_CTS)
HOOKUP_BANK_LIB ?= $(BANK_LIB_SLOW)
HOOKUP_BANK_PINS = 16
# Masters whose clock pins take one clock gate each
HOOKUP_GATED = fakeregfile_128x64
HOOKUP_TOP_PINS = 8

define clock_hookup
mkdir -p $(dir $(CHECKS_BUILD)/$(2))
$(1) LIB_FILES="$(call checks_libs,SS) $(HOOKUP_BANK_LIB)" \
  $(LAYPNR) -exit -threads $(CHECKS_THREADS) scripts/check_macro_clocks.tcl \
  > $(CHECKS_BUILD)/$(2).log 2>&1; echo $$? > $(CHECKS_BUILD)/$(2).status
endef

check-clock-hookup-bank: $(HOOKUP_BANK_DB) scripts/check_macro_clocks.tcl scripts/macro_clocks.tcl
	$(call clock_hookup,LAYOUT_DB=$(HOOKUP_BANK_DB) SDC_FILE=constraints/meter_bank$(CHECKS_GRADE)_func.sdc \
	  MACRO_CLOCK_PINS=$(HOOKUP_BANK_PINS) GATED_MACROS=$(HOOKUP_GATED),hookup/meter_bank)
	$(call expect_pass,hookup/meter_bank,MACRO CLOCKS)

check-clock-hookup-top: $(HOOKUP_TOP_DB) $(HOOKUP_BANK_LIB) scripts/check_macro_clocks.tcl scripts/macro_clocks.tcl
	$(call clock_hookup,LAYOUT_DB=$(HOOKUP_TOP_DB) SDC_FILE=constraints/policer$(CHECKS_GRADE)_func.sdc \
	  BRANCH_MASTERS=meter_bank BRANCH_NET=bank_clock MACRO_CLOCK_PINS=$(HOOKUP_TOP_PINS),hookup/policer)
	$(call expect_pass,hookup/policer,MACRO CLOCKS)

# Flat timing
# One session for each mode and corner. Every run goes ahead after a miss,
# and the target fails at the end if any missed.
flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) scripts/flat_timing.tcl \
  $(foreach corner,$(FLAT_CORNERS),$(SIGNOFF_TOP_OUT)/parasitics/$(corner).spef $(SIGNOFF_BANK_OUT)/parasitics/$(corner).spef)
	mkdir -p $(CHECKS_BUILD)/flat
	failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    case $$corner in SS) libs="$(call checks_libs,SS)";; *) libs="$(call checks_libs,FF)";; esac; \
	    log=$(CHECKS_BUILD)/flat/$$mode-$$corner.log; \
	    MODE=$$mode CORNER=$$corner DESIGN=policer LEF_FILES="$(CHECKS_LEFS)" LIB_FILES="$$libs" \
	      TOP_NETLIST=$(FLAT_TOP_NETLIST) BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	      TOP_SPEF=$(SIGNOFF_TOP_OUT)/parasitics/$$corner.spef BANK_SPEF=$(SIGNOFF_BANK_OUT)/parasitics/$$corner.spef \
	      BANK_INSTANCES="$(FLAT_BANK_INSTANCES)" SDC_FILE=constraints/$(FLAT_SDC)_$$mode.sdc \
	      $(LAYPNR) -exit -threads $(CHECKS_THREADS) scripts/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(PASS|FAIL|FLAT TIMING)' $$log || tail -20 $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^FLAT TIMING PASS' $$log; then failed=1; fi; \
	  done; \
	done; \
	test $$failed = 0

# Via names shared by the levels
# The GDS merge keeps one cell for each via name, so a via that both levels
# name must have one definition.
VIA_NAME_DEFS ?= $(meter_bank_BUILD)/final/meter_bank.def $(policer_BUILD)/final/policer.def

.PHONY: check-via-names fault-via-names
check-via-names: $(VIA_NAME_DEFS) scripts/check_via_names.py
	mkdir -p $(CHECKS_BUILD)/vias
	python3 scripts/check_via_names.py $(VIA_NAME_DEFS) > $(CHECKS_BUILD)/vias/levels.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|VIA NAMES)' $(CHECKS_BUILD)/vias/levels.log; \
	  test $$status = 0 && grep -q '^VIA NAMES PASS' $(CHECKS_BUILD)/vias/levels.log

# Bad inputs that each check must reject
RESET_X_FAULTS = $(basename $(notdir $(wildcard tests/faults/reset_x_*.patch)))

# faults-early needs no sign-off outputs, so the landing check runs it too.
.PHONY: faults-early
faults-early: $(addprefix fault-,$(RESET_X_FAULTS)) fault-narrow-gate fault-scan-cut fault-scan-cut-top \
  fault-clock-hookup-open fault-clock-hookup-port fault-clock-hookup-ungated fault-via-names fault-spare-map
faults-own: faults-early fault-clock-report-leaf fault-scan-balance fault-reset-x-gate fault-scan-gate-drop \
  fault-scan-gate-late

$(addprefix fault-,$(RESET_X_FAULTS)): fault-%: tests/faults/%.patch $(CELL_MODELS)
	rm -rf $(CHECKS_BUILD)/faults/$*
	mkdir -p $(CHECKS_BUILD)/faults/$*
	cp -r rtl $(CHECKS_BUILD)/faults/$*/rtl
	patch -s -p1 -d $(CHECKS_BUILD)/faults/$* < $<
	$(call simulate,faults/$*/run,reset_x_tb,$(CELL_MODELS) $(addprefix $(CHECKS_BUILD)/faults/$*/,\
	  $(meter_bank_SOURCES) $(policer_SOURCES)) $(RESET_X_BENCH))
	$(call expect_fail,faults/$*/run,RESET-X)

# The clock gate checks in bank_store: the write gate of one register file
# leaves out the reset-time initialization, and the reset bench must stop on
# the check, with a nonzero exit
fault-narrow-gate: tests/faults/narrow_write_gate.patch $(CELL_MODELS)
	rm -rf $(CHECKS_BUILD)/faults/narrow_gate
	mkdir -p $(CHECKS_BUILD)/faults/narrow_gate
	cp -r rtl $(CHECKS_BUILD)/faults/narrow_gate/rtl
	patch -s -p1 -d $(CHECKS_BUILD)/faults/narrow_gate < $<
	$(call simulate,faults/narrow_gate/run,reset_x_tb,$(CELL_MODELS) $(addprefix $(CHECKS_BUILD)/faults/narrow_gate/,\
	  $(meter_bank_SOURCES) $(policer_SOURCES)) $(RESET_X_BENCH))
	grep -m 3 'clock gate held back' $(CHECKS_BUILD)/faults/narrow_gate/run.log || tail -20 $(CHECKS_BUILD)/faults/narrow_gate/run.log
	test "$$(cat $(CHECKS_BUILD)/faults/narrow_gate/run.status)" != 0 && \
	  grep -q 'u_store3: wen_in was high at an edge that its clock gate held back' $(CHECKS_BUILD)/faults/narrow_gate/run.log

fault-scan-cut: $(CELL_MODELS) $(SCAN_BANK_NETLIST) tests/faults/cut_scan_in.tcl scripts/scan_ends.tcl
	mkdir -p $(CHECKS_BUILD)/faults/scan_cut
	tclsh tests/faults/cut_scan_in.tcl $(SCAN_BANK_NETLIST) $(CHECKS_BUILD)/faults/scan_cut/meter_bank.v
	$(call scan_ends,faults/scan_cut,$(CHECKS_BUILD)/faults/scan_cut/meter_bank.v)
	flops=$$($(call count_scan_flops,$(CHECKS_BUILD)/faults/scan_cut/meter_bank.v)); \
	$(call simulate,faults/scan_cut/run,scan_flush_tb,$(CELL_MODELS) $(MEMORY_MODELS) \
	  $(CHECKS_BUILD)/faults/scan_cut/meter_bank.v scripts/scan_flush_tb.sv,+incdir+$(CHECKS_BUILD)/faults/scan_cut \
	  +scan_flops=$$flops)
	$(call expect_fail,faults/scan_cut/run,SCAN)

# One scan input inside the bank is cut, and the top's chain through each
# bank instance breaks.
fault-scan-cut-top: $(CELL_MODELS) $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST) tests/faults/cut_scan_in.tcl \
  scripts/scan_ends.tcl
	mkdir -p $(CHECKS_BUILD)/faults/scan_cut_top
	tclsh tests/faults/cut_scan_in.tcl $(SCAN_BANK_NETLIST) $(CHECKS_BUILD)/faults/scan_cut_top/meter_bank.v
	$(call scan_ends,faults/scan_cut_top,$(SCAN_TOP_NETLIST),$(CHECKS_BUILD)/faults/scan_cut_top/meter_bank.v)
	top=$$($(call count_scan_flops,$(SCAN_TOP_NETLIST))); \
	bank=$$($(call count_scan_flops,$(CHECKS_BUILD)/faults/scan_cut_top/meter_bank.v)); \
	banks=$$($(call count_banks,$(SCAN_TOP_NETLIST))); \
	flops=$$((top + banks * bank)); \
	$(call simulate,faults/scan_cut_top/run,scan_flush_tb,$(CELL_MODELS) $(MEMORY_MODELS) \
	  $(CHECKS_BUILD)/faults/scan_cut_top/meter_bank.v $(SCAN_TOP_NETLIST) scripts/scan_flush_tb.sv,\
	  +incdir+$(CHECKS_BUILD)/faults/scan_cut_top -D SCAN_TOP +scan_flops=$$flops +bank_flops=$$bank +banks=$$banks)
	$(call expect_fail,faults/scan_cut_top/run,SCAN)

# u_bank1's short chain moved from chain 5 onto chain 4 of the top's final
# database. Chain 4 grows by one bank chain and must fail the balance rule,
# with no other error.
.PHONY: fault-scan-balance
SCAN_BALANCE_FAULT = $(CHECKS_BUILD)/faults/scan_balance

$(SCAN_BALANCE_FAULT)/policer.v: $(LAYOUT_TOP_DB) tests/faults/unbalance_scan.tcl scripts/layout_netlist.tcl
	mkdir -p $(@D)
	FAULT_DB=$(LAYOUT_TOP_DB) FAULT_OUT=$(@D)/policer.odb $(LAYPNR) -exit -threads $(CHECKS_THREADS) \
	  tests/faults/unbalance_scan.tcl > $(@D)/fault.log 2>&1 || (tail -20 $(@D)/fault.log; exit 1)
	$(call layout_netlist,$(@D)/policer.odb)

fault-scan-balance: $(CELL_MODELS) $(SCAN_BALANCE_FAULT)/policer.v $(SCAN_BANK_NETLIST) scripts/scan_ends.tcl
	$(call scan_ends,faults/scan_balance,$(SCAN_BALANCE_FAULT)/policer.v,$(SCAN_BANK_NETLIST))
	top=$$($(call count_scan_flops,$(SCAN_BALANCE_FAULT)/policer.v)); \
	bank=$$($(call count_scan_flops,$(SCAN_BANK_NETLIST))); \
	banks=$$($(call count_banks,$(SCAN_BALANCE_FAULT)/policer.v)); \
	flops=$$((top + banks * bank)); \
	$(call simulate,faults/scan_balance/run,scan_flush_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(SCAN_BANK_NETLIST) \
	  $(SCAN_BALANCE_FAULT)/policer.v scripts/scan_flush_tb.sv,+incdir+$(SCAN_BALANCE_FAULT) -D SCAN_TOP \
	  +scan_flops=$$flops +bank_flops=$$bank +banks=$$banks)
	$(call expect_fail,faults/scan_balance/run,SCAN)
	grep '^ERROR' $(SCAN_BALANCE_FAULT)/run.log
	grep -q '^ERROR .*scan balance: chain 4 holds' $(SCAN_BALANCE_FAULT)/run.log
	test "$$(grep -c '^ERROR' $(SCAN_BALANCE_FAULT)/run.log)" = 1

# The scan_out gates of the routed top
# With chain 0's gate left out, its port shows the bank's last flop, which is
# unknown after reset. The reset check must fail on scan_out bit 0 alone.
.PHONY: fault-reset-x-gate fault-scan-gate-drop fault-scan-gate-late
SCAN_GATE_FAULT = $(CHECKS_BUILD)/faults/scan_gate

fault-reset-x-gate: $(CELL_MODELS) $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) tests/faults/scan_out_gate.tcl
	mkdir -p $(SCAN_GATE_FAULT)
	tclsh tests/faults/scan_out_gate.tcl drop 0 $(FLAT_TOP_NETLIST) $(SCAN_GATE_FAULT)/reset_x.v
	$(call simulate,faults/scan_gate/reset_x,reset_x_tb,$(CELL_MODELS) $(SCAN_GATE_FAULT)/reset_x.v \
	  $(FLAT_BANK_NETLIST) $(RESET_X_BENCH))
	$(call expect_fail,faults/scan_gate/reset_x,RESET-X)
	grep -m 3 '^ERROR' $(SCAN_GATE_FAULT)/reset_x.log
	! grep '^ERROR' $(SCAN_GATE_FAULT)/reset_x.log | grep -v ': scan_out is 0000000x$$'

# The capture must find chain 0's gate left out: the port follows the chain's
# end while scan_en is low. With every gate's enable one clock late, the
# first unload bit of each chain that captured a 1 reads 0. The flush and
# pattern pass on both, so each run must fail on these lines alone.
SCAN_GATE_CHAINS_drop = 0
SCAN_GATE_CHAINS_late = all
SCAN_GATE_ERROR_drop = chain 0: scan_out is 1 with scan_en low
SCAN_GATE_ERROR_late = chain [0-7]: first unload bit 0, the last flop captured 1

fault-scan-gate-drop fault-scan-gate-late: fault-scan-gate-%: $(CELL_MODELS) $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST) \
  tests/faults/scan_out_gate.tcl scripts/scan_ends.tcl
	mkdir -p $(SCAN_GATE_FAULT)/$*
	tclsh tests/faults/scan_out_gate.tcl $* $(SCAN_GATE_CHAINS_$*) $(SCAN_TOP_NETLIST) $(SCAN_GATE_FAULT)/$*/policer.v
	$(call scan_ends,faults/scan_gate/$*,$(SCAN_GATE_FAULT)/$*/policer.v,$(SCAN_BANK_NETLIST))
	top=$$($(call count_scan_flops,$(SCAN_GATE_FAULT)/$*/policer.v)); \
	bank=$$($(call count_scan_flops,$(SCAN_BANK_NETLIST))); \
	banks=$$($(call count_banks,$(SCAN_GATE_FAULT)/$*/policer.v)); \
	flops=$$((top + banks * bank)); \
	$(call simulate,faults/scan_gate/$*/run,scan_flush_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(SCAN_BANK_NETLIST) \
	  $(SCAN_GATE_FAULT)/$*/policer.v scripts/scan_flush_tb.sv,+incdir+$(SCAN_GATE_FAULT)/$* -D SCAN_TOP \
	  +scan_flops=$$flops +bank_flops=$$bank +banks=$$banks)
	$(call expect_fail,faults/scan_gate/$*/run,SCAN)
	grep '^ERROR' $(SCAN_GATE_FAULT)/$*/run.log
	grep -q '^ERROR shift .*: $(SCAN_GATE_ERROR_$*)' $(SCAN_GATE_FAULT)/$*/run.log
	! grep '^ERROR' $(SCAN_GATE_FAULT)/$*/run.log | grep -v ': $(SCAN_GATE_ERROR_$*)'

# The bank's floorplan, saved before the spares, must get no spare map
.PHONY: fault-spare-map
fault-spare-map: $(meter_bank_RESULTS)/2_floorplan.odb flow/scripts/spare_map.tcl
	mkdir -p $(CHECKS_BUILD)/faults/spare_map
	rm -f $(CHECKS_BUILD)/faults/spare_map/spares.csv
	SPARE_MAP_DB=$< SPARE_MAP_OUT=$(CHECKS_BUILD)/faults/spare_map/spares.csv \
	  $(LAYPNR) -exit flow/scripts/spare_map.tcl > $(CHECKS_BUILD)/faults/spare_map/run.log 2>&1; \
	  status=$$?; grep 'spare_map:' $(CHECKS_BUILD)/faults/spare_map/run.log; \
	  test $$status != 0 && grep -q 'holds no spare cell' $(CHECKS_BUILD)/faults/spare_map/run.log \
	  && test ! -e $(CHECKS_BUILD)/faults/spare_map/spares.csv

# A second definition of the bank's first via, with one size changed
fault-via-names: $(meter_bank_BUILD)/final/meter_bank.def scripts/check_via_names.py tests/faults/clash_via.py
	mkdir -p $(CHECKS_BUILD)/faults/via_names
	python3 tests/faults/clash_via.py $< $(CHECKS_BUILD)/faults/via_names/clash.def
	python3 scripts/check_via_names.py $< $(CHECKS_BUILD)/faults/via_names/clash.def \
	  > $(CHECKS_BUILD)/faults/via_names/run.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|VIA NAMES)' $(CHECKS_BUILD)/faults/via_names/run.log; \
	  test $$status != 0 && grep -q '^VIA NAMES FAIL' $(CHECKS_BUILD)/faults/via_names/run.log

# A register file clock pin of the bank, after the clock tree, left open,
# moved onto the clock port's net, or moved onto the ungated net that feeds
# its clock gate
HOOKUP_FAULT_PIN = u_store4.u_ram/rclk

fault-clock-hookup-open fault-clock-hookup-port fault-clock-hookup-ungated: fault-clock-hookup-%: $(HOOKUP_BANK_DB) \
  tests/faults/macro_clock_pin.tcl scripts/check_macro_clocks.tcl scripts/macro_clocks.tcl
	mkdir -p $(CHECKS_BUILD)/faults/hookup_$*
	FAULT_DB=$(HOOKUP_BANK_DB) FAULT_PIN=$(HOOKUP_FAULT_PIN) FAULT_KIND=$* FAULT_PORT=core_clk \
	  FAULT_OUT=$(CHECKS_BUILD)/faults/hookup_$*/4_cts.odb $(LAYPNR) -exit -threads $(CHECKS_THREADS) \
	  tests/faults/macro_clock_pin.tcl \
	  > $(CHECKS_BUILD)/faults/hookup_$*/fault.log 2>&1 || (tail -20 $(CHECKS_BUILD)/faults/hookup_$*/fault.log; exit 1)
	$(call clock_hookup,LAYOUT_DB=$(CHECKS_BUILD)/faults/hookup_$*/4_cts.odb \
	  SDC_FILE=constraints/meter_bank$(CHECKS_GRADE)_func.sdc MACRO_CLOCK_PINS=$(HOOKUP_BANK_PINS) \
	  GATED_MACROS=$(HOOKUP_GATED),faults/hookup_$*/run)
	$(call expect_fail,faults/hookup_$*/run,MACRO CLOCKS)
	grep -q '^FAIL macro clock $(HOOKUP_FAULT_PIN) ' $(CHECKS_BUILD)/faults/hookup_$*/run.log

# The buffer of one register file in the bank's final netlist takes its
# input from the clock port, as when the hookup was lost, so that the
# register file sees the clock far ahead of the registers.
fault-clock-report-leaf: $(FLAT_BANK_NETLIST) $(SIGNOFF_BANK_OUT)/parasitics/SS.spef \
  tests/faults/move_macro_clock.tcl scripts/clock_report.tcl
	mkdir -p $(CHECKS_BUILD)/faults/clock_leaf
	tclsh tests/faults/move_macro_clock.tcl $(FLAT_BANK_NETLIST) $(CHECKS_BUILD)/faults/clock_leaf/meter_bank.v \
	  u_store4.u_ram rclk core_clk
	$(call clock_report,DESIGN=meter_bank TOP_NETLIST=$(CHECKS_BUILD)/faults/clock_leaf/meter_bank.v \
	  SPEF_FILE=$(SIGNOFF_BANK_OUT)/parasitics/SS.spef SDC_FILE=constraints/meter_bank$(CHECKS_GRADE)_func.sdc,faults/clock_leaf/run)
	$(call expect_fail,faults/clock_leaf/run,CLOCK REPORT)
	grep -q '^FAIL core_clk arrival window' $(CHECKS_BUILD)/faults/clock_leaf/run.log

# Floorplan and scan rules of each placed level
# The rules run in the layout tool, which reads its own databases. The bad
# input raises the bank's routing to M6 and must fail on that rule alone.
.PHONY: check-floorplan-bank check-floorplan-top check-floorplan-reject check-floorplan-strip check-floorplan-strip-reject
.PHONY: check-floorplan-strip-output-reject check-floorplan-strip-spares-reject check-floorplan-top-spares-reject \
  check-floorplan-top-scan-gate-reject check-floorplan-strip-scan-gate-reject

define floorplan_rules
mkdir -p $(CHECKS_BUILD)/floorplan
$(1) $(LAYPNR) -exit -no_init scripts/check_floorplan.tcl > $(CHECKS_BUILD)/floorplan/$(2).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|Error)|rules failed' $(CHECKS_BUILD)/floorplan/$(2).log; exit $$status
endef

check-floorplan-bank: $(meter_bank_RESULTS)/2_floorplan.odb $(meter_bank_RESULTS)/3_place.odb scripts/check_floorplan.tcl
	$(call floorplan_rules,STAGE=floorplan LAYOUT_DB=$(meter_bank_RESULTS)/2_floorplan.odb LEVEL_CONFIG=flow/meter_bank/config.mk,bank_floorplan)
	$(call floorplan_rules,STAGE=place LAYOUT_DB=$(meter_bank_RESULTS)/3_place.odb LEVEL_CONFIG=flow/meter_bank/config.mk,bank_place)

check-floorplan-top: $(policer_RESULTS)/3_place.odb scripts/check_floorplan.tcl doc/ingress_pin_order.csv
	$(call floorplan_rules,STAGE=place LAYOUT_DB=$(policer_RESULTS)/3_place.odb LEVEL_CONFIG=flow/policer/config.mk PIN_ORDER=doc/ingress_pin_order.csv,top_place)

check-floorplan-strip: $(policer_strip_RESULTS)/3_place.odb scripts/check_floorplan.tcl doc/strip_pin_order.csv
	$(call floorplan_rules,STAGE=place LAYOUT_DB=$(policer_strip_RESULTS)/3_place.odb LEVEL_CONFIG=flow/policer_strip/config.mk PIN_ORDER=doc/strip_pin_order.csv,strip_place)

# The strip's rules on a copy of its placed layout with one lane pin moved
# out of its quarter: the pin order and that lane's quarter fail, and
# nothing else.
check-floorplan-strip-reject: $(policer_strip_RESULTS)/3_place.odb scripts/check_floorplan.tcl tests/faults/strip_pin_moved.tcl
	mkdir -p $(CHECKS_BUILD)/floorplan/strip_reject
	FAULT_DB=$(policer_strip_RESULTS)/3_place.odb FAULT_OUT=$(CHECKS_BUILD)/floorplan/strip_reject/policer.odb \
	  $(LAYPNR) -exit tests/faults/strip_pin_moved.tcl > $(CHECKS_BUILD)/floorplan/strip_reject/fault.log 2>&1 \
	  || (tail -20 $(CHECKS_BUILD)/floorplan/strip_reject/fault.log; exit 1)
	STAGE=place LAYOUT_DB=$(CHECKS_BUILD)/floorplan/strip_reject/policer.odb LEVEL_CONFIG=flow/policer_strip/config.mk \
	  PIN_ORDER=doc/strip_pin_order.csv $(LAYPNR) -exit -no_init scripts/check_floorplan.tcl \
	  > $(CHECKS_BUILD)/floorplan/strip_reject/rules.log 2>&1; \
	  status=$$?; grep -E '^FAIL|rules failed' $(CHECKS_BUILD)/floorplan/strip_reject/rules.log; \
	  test $$status -ne 0 && grep -q '^FAIL pin order' $(CHECKS_BUILD)/floorplan/strip_reject/rules.log \
	  && grep -q '^FAIL lane 3 pins' $(CHECKS_BUILD)/floorplan/strip_reject/rules.log \
	  && test "$$(grep -c '^FAIL' $(CHECKS_BUILD)/floorplan/strip_reject/rules.log)" = 2

# A top's rules on a faulty copy of its placed layout, where exactly one rule
# must fail: $(1) fault script, $(2) placed database, $(3) layout settings,
# $(4) pin order file, $(5) folder, $(6) the rule
define floorplan_reject
mkdir -p $(CHECKS_BUILD)/floorplan/$(5)
FAULT_DB=$(2) FAULT_OUT=$(CHECKS_BUILD)/floorplan/$(5)/policer.odb \
  $(LAYPNR) -exit $(1) > $(CHECKS_BUILD)/floorplan/$(5)/fault.log 2>&1 \
  || (tail -20 $(CHECKS_BUILD)/floorplan/$(5)/fault.log; exit 1)
STAGE=place LAYOUT_DB=$(CHECKS_BUILD)/floorplan/$(5)/policer.odb LEVEL_CONFIG=$(3) PIN_ORDER=$(4) \
  $(LAYPNR) -exit -no_init scripts/check_floorplan.tcl > $(CHECKS_BUILD)/floorplan/$(5)/rules.log 2>&1; \
  status=$$?; grep -E '^FAIL|rules failed' $(CHECKS_BUILD)/floorplan/$(5)/rules.log; \
  test $$status -ne 0 && grep -q '^FAIL $(6):' $(CHECKS_BUILD)/floorplan/$(5)/rules.log \
  && test "$$(grep -c '^FAIL' $(CHECKS_BUILD)/floorplan/$(5)/rules.log)" = 1
endef

# Lane 0's output valid register moved into lane 3's quarter
check-floorplan-strip-output-reject: $(policer_strip_RESULTS)/3_place.odb scripts/check_floorplan.tcl tests/faults/strip_output_moved.tcl
	$(call floorplan_reject,tests/faults/strip_output_moved.tcl,$(policer_strip_RESULTS)/3_place.odb,flow/policer_strip/config.mk,doc/strip_pin_order.csv,strip_output_reject,lane 0 output registers)

# The spare groups of the south half moved into the top row
check-floorplan-strip-spares-reject: $(policer_strip_RESULTS)/3_place.odb scripts/check_floorplan.tcl tests/faults/spares_moved_north.tcl
	$(call floorplan_reject,tests/faults/spares_moved_north.tcl,$(policer_strip_RESULTS)/3_place.odb,flow/policer_strip/config.mk,doc/strip_pin_order.csv,strip_spares_reject,spare reach)

check-floorplan-top-spares-reject: $(policer_RESULTS)/3_place.odb scripts/check_floorplan.tcl tests/faults/spares_moved_north.tcl
	$(call floorplan_reject,tests/faults/spares_moved_north.tcl,$(policer_RESULTS)/3_place.odb,flow/policer/config.mk,doc/ingress_pin_order.csv,top_spares_reject,spare reach)

# Chain 0's scan_out gate moved 30 um along the pin's edge
check-floorplan-top-scan-gate-reject: $(policer_RESULTS)/3_place.odb scripts/check_floorplan.tcl tests/faults/scan_gate_moved.tcl
	$(call floorplan_reject,tests/faults/scan_gate_moved.tcl,$(policer_RESULTS)/3_place.odb,flow/policer/config.mk,doc/ingress_pin_order.csv,top_scan_gate_reject,scan_out gates)

check-floorplan-strip-scan-gate-reject: $(policer_strip_RESULTS)/3_place.odb scripts/check_floorplan.tcl tests/faults/scan_gate_moved.tcl
	$(call floorplan_reject,tests/faults/scan_gate_moved.tcl,$(policer_strip_RESULTS)/3_place.odb,flow/policer_strip/config.mk,doc/strip_pin_order.csv,strip_scan_gate_reject,scan_out gates)

check-floorplan-reject: $(meter_bank_RESULTS)/3_place.odb scripts/check_floorplan.tcl tests/cases/bank_config_routing_m6.mk
	mkdir -p $(CHECKS_BUILD)/floorplan
	STAGE=place LAYOUT_DB=$(meter_bank_RESULTS)/3_place.odb LEVEL_CONFIG=tests/cases/bank_config_routing_m6.mk \
	  $(LAYPNR) -exit -no_init scripts/check_floorplan.tcl > $(CHECKS_BUILD)/floorplan/reject.log 2>&1; \
	  status=$$?; grep -E '^FAIL|rules failed' $(CHECKS_BUILD)/floorplan/reject.log; \
	  test $$status -ne 0 && grep -q '^FAIL routing layers' $(CHECKS_BUILD)/floorplan/reject.log \
	  && test "$$(grep -c '^FAIL' $(CHECKS_BUILD)/floorplan/reject.log)" = 1

# Own checks of the strip top
# The compact top's checks, run on the strip's layout and sign-off outputs in
# a folder of their own; CHECKS_GRADE picks the grade's constraints as above.
STRIP_CHECKS_BUILD ?= build/checks/strip
STRIP_SIGNOFF_OUT ?= build/signoff/policer_strip$(CHECKS_GRADE)
STRIP_NETLIST = $(STRIP_SIGNOFF_OUT)/layout/final.v
STRIP_CHECKS = $(MAKE) --no-print-directory CHECKS_BUILD=$(STRIP_CHECKS_BUILD) \
  SIGNOFF_TOP_OUT=$(STRIP_SIGNOFF_OUT) FLAT_TOP_NETLIST=$(STRIP_NETLIST) SCAN_TOP_NETLIST=$(STRIP_NETLIST) \
  HOOKUP_TOP_DB=$(policer_strip_CTS) LAYOUT_TOP_DB=$(policer_strip_RESULTS)/6_final.odb \
  VIA_NAME_DEFS="$(meter_bank_BUILD)/final/meter_bank.def $(policer_strip_BUILD)/final/policer_strip.def"

.PHONY: check-scan-strip check-clock-hookup-strip clock-report-strip flat-timing-strip flat-timing-strip-1g0 \
  check-via-names-strip check-reset-x-strip faults-strip fault-flat-timing-strip fault-clock-hookup-strip \
  fault-clock-report-strip fault-via-names-strip
check-scan-strip:
	$(STRIP_CHECKS) check-scan-top
check-clock-hookup-strip:
	$(STRIP_CHECKS) check-clock-hookup-top
clock-report-strip:
	$(STRIP_CHECKS) clock-report-top
flat-timing-strip:
	$(STRIP_CHECKS) flat-timing
flat-timing-strip-1g0:
	$(STRIP_CHECKS) flat-timing-1g0
check-via-names-strip:
	$(STRIP_CHECKS) check-via-names

# The four-state reset check on the strip's routed netlist
check-reset-x-strip:
	$(STRIP_CHECKS) check-reset-x-top

# Bad inputs on the strip: a bank chain's scan input cut and a short chain
# moved (scan flush), a scan_out gate left out or enabled late (reset check
# and scan capture), one bank instance's extraction left out (flat timing),
# a profile memory's clock pin on the clock port (macro clock hookup, and the
# clock report on the routed netlist), and a via of the strip defined again
# with another size (via names). The reset check's bad inputs are RTL changes,
# which both tops share (faults-early).
faults-strip: fault-flat-timing-strip fault-clock-hookup-strip fault-clock-report-strip fault-via-names-strip
	$(STRIP_CHECKS) -k fault-scan-cut-top fault-scan-balance fault-reset-x-gate fault-scan-gate-drop fault-scan-gate-late

fault-flat-timing-strip:
	if $(STRIP_CHECKS) flat-timing CHECKS_BUILD=$(STRIP_CHECKS_BUILD)/faults/flat_bank3 FLAT_MODES=func \
	  FLAT_CORNERS=SS FLAT_BANK_INSTANCES="u_bank0 u_bank1 u_bank2"; then \
	  echo "FAIL flat timing passed with u_bank3's extraction left out"; exit 1; fi
	grep -q '^FAIL func SS parasitics' $(STRIP_CHECKS_BUILD)/faults/flat_bank3/flat/func-SS.log

fault-clock-hookup-strip: $(policer_strip_CTS) $(HOOKUP_BANK_LIB) tests/faults/macro_clock_pin.tcl scripts/check_macro_clocks.tcl
	mkdir -p $(STRIP_CHECKS_BUILD)/faults/hookup_port
	FAULT_DB=$(policer_strip_CTS) FAULT_PIN=u_profile0.u_ram/clk FAULT_KIND=port FAULT_PORT=core_clk \
	  FAULT_OUT=$(STRIP_CHECKS_BUILD)/faults/hookup_port/4_cts.odb $(LAYPNR) -exit -threads $(CHECKS_THREADS) \
	  tests/faults/macro_clock_pin.tcl > $(STRIP_CHECKS_BUILD)/faults/hookup_port/fault.log 2>&1 \
	  || (tail -20 $(STRIP_CHECKS_BUILD)/faults/hookup_port/fault.log; exit 1)
	$(MAKE) --no-print-directory CHECKS_BUILD=$(STRIP_CHECKS_BUILD) strip-hookup-fault-run

.PHONY: strip-hookup-fault-run
strip-hookup-fault-run:
	$(call clock_hookup,LAYOUT_DB=$(CHECKS_BUILD)/faults/hookup_port/4_cts.odb SDC_FILE=constraints/policer$(CHECKS_GRADE)_func.sdc \
	  BRANCH_MASTERS=meter_bank BRANCH_NET=bank_clock MACRO_CLOCK_PINS=$(HOOKUP_TOP_PINS),faults/hookup_port/run)
	$(call expect_fail,faults/hookup_port/run,MACRO CLOCKS)

fault-clock-report-strip: $(STRIP_NETLIST) $(FLAT_BANK_NETLIST) $(STRIP_SIGNOFF_OUT)/parasitics/SS.spef \
  $(SIGNOFF_BANK_OUT)/parasitics/SS.spef tests/faults/move_macro_clock.tcl scripts/clock_report.tcl
	mkdir -p $(STRIP_CHECKS_BUILD)/faults/clock_leaf
	tclsh tests/faults/move_macro_clock.tcl $(STRIP_NETLIST) $(STRIP_CHECKS_BUILD)/faults/clock_leaf/policer.v \
	  u_profile0.u_ram clk core_clk
	$(MAKE) --no-print-directory CHECKS_BUILD=$(STRIP_CHECKS_BUILD) strip-clock-fault-run

.PHONY: strip-clock-fault-run
strip-clock-fault-run:
	$(call clock_report,DESIGN=policer TOP_NETLIST=$(CHECKS_BUILD)/faults/clock_leaf/policer.v BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  SPEF_FILE=$(STRIP_SIGNOFF_OUT)/parasitics/SS.spef BANK_SPEF_FILE=$(SIGNOFF_BANK_OUT)/parasitics/SS.spef \
	  BANK_INSTANCES="$(FLAT_BANK_INSTANCES)" SDC_FILE=constraints/policer$(CHECKS_GRADE)_func.sdc,faults/clock_leaf/run)
	$(call expect_fail,faults/clock_leaf/run,CLOCK REPORT)
	grep -q '^FAIL core_clk arrival window' $(CHECKS_BUILD)/faults/clock_leaf/run.log

fault-via-names-strip: $(policer_strip_BUILD)/final/policer_strip.def $(meter_bank_BUILD)/final/meter_bank.def \
  scripts/check_via_names.py tests/faults/clash_via.py
	mkdir -p $(STRIP_CHECKS_BUILD)/faults/via_names
	python3 tests/faults/clash_via.py $(policer_strip_BUILD)/final/policer_strip.def $(STRIP_CHECKS_BUILD)/faults/via_names/clash.def
	python3 scripts/check_via_names.py $(meter_bank_BUILD)/final/meter_bank.def $(policer_strip_BUILD)/final/policer_strip.def \
	  $(STRIP_CHECKS_BUILD)/faults/via_names/clash.def \
	  > $(STRIP_CHECKS_BUILD)/faults/via_names/run.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|VIA NAMES)' $(STRIP_CHECKS_BUILD)/faults/via_names/run.log; \
	  test $$status != 0 && grep -q '^VIA NAMES FAIL' $(STRIP_CHECKS_BUILD)/faults/via_names/run.log
