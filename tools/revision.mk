# Revision 1: a functional metal-only change of release 1.2; the root
# Makefile includes this file after tools/eco.mk, tools/checks.mk and
# tools/handoff.mk.

.PHONY: rev1-sources rev1-synth rev1-layout rev1-views rev1-signoff rev1-checks rev1-handoff \
  rev1-function rev1-bench-reject rev1-mutants

REV1_DIR = eco/revision1
REV1_BUILD ?= build/rev1
REV1_SRC = $(REV1_BUILD)/src
REV1_PATCHES = $(addprefix $(REV1_DIR)/,rtl.patch model.patch bench.patch reset_bench.patch)
REV1_BANK_SOURCES = $(addprefix $(REV1_SRC)/,$(meter_bank_SOURCES))
REV1_TOP_SOURCES = $(addprefix $(REV1_SRC)/,$(policer_SOURCES))
REV1_BANK_SIGNOFF ?= build/signoff/meter_bank_rev1
REV1_TOP_SIGNOFF ?= build/signoff/policer_rev1

# Patched copies of the RTL, the reference model and both benches
REV1_APPLIED = $(REV1_SRC)/applied
$(REV1_APPLIED): $(REV1_PATCHES) $(wildcard rtl/*.sv tb/*.sv) tb/policer_tb.f
	rm -rf $(REV1_SRC)
	mkdir -p $(REV1_SRC)
	cp -r rtl tb models $(REV1_SRC)/
	for patch in $(REV1_PATCHES); do \
	  echo "applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(REV1_SRC) < $$patch || exit 1; \
	done
	test -z "$$(find $(REV1_SRC) -name '*.rej' -o -name '*.orig')"
	touch $@
$(REV1_BANK_SOURCES) $(REV1_TOP_SOURCES) $(REV1_SRC)/tb/policer_tb.sv $(REV1_SRC)/tb/reset_x_tb.sv: $(REV1_APPLIED)
rev1-sources: $(REV1_APPLIED)

# Synthesis of the patched RTL, the reference of the change's equivalence
# check. The top reads the release bank's view, as the release did.
# rev1_synth LEVEL, SOURCES
define rev1_synth
$(REV1_BUILD)/synth/$(1).v: $(REV1_APPLIED) $$($(1)_SDC) tools/synth.tcl tools/revision.mk $(3)
	mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_EFFORT=$$(or $$($(1)_SYNTH_EFFORT),medium) \
	SYNTH_SOURCES="$(2)" SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$$($(1)_LIBS)" SYNTH_LEFS="$$($(1)_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
	$(GATESYN) tools/synth.tcl > $$(@D)/$(1).log 2>&1 || (tail -20 $$(@D)/$(1).log; exit 1)
	grep -h "FLOW-040" $$(@D)/$(1).log
endef
$(eval $(call rev1_synth,meter_bank,$(REV1_BANK_SOURCES)))
$(eval $(call rev1_synth,policer,$(REV1_TOP_SOURCES),$(BANK_LIB_SLOW)))
rev1-synth: $(REV1_BUILD)/synth/meter_bank.v $(REV1_BUILD)/synth/policer.v

# Metal-only change of both levels, on the release databases
REV1_ECO = ECO_BANK_BUILD=$(REV1_BUILD)/meter_bank ECO_TOP_BUILD=$(REV1_BUILD)/policer \
  ECO_BANK_CHANGE=$(REV1_DIR)/bank.tcl ECO_TOP_CHANGE=$(REV1_DIR)/top.tcl
REV1_BANK_RESULTS = $(REV1_BUILD)/meter_bank/orfs/results/asap7/meter_bank/$(ECO_VARIANT)
REV1_TOP_RESULTS = $(REV1_BUILD)/policer/orfs/results/asap7/policer/$(ECO_VARIANT)
rev1-layout:
	$(MAKE) $(REV1_ECO) eco-bank eco-top

# The bank's spare map, with the spares that the change uses
$(REV1_BUILD)/meter_bank/views/meter_bank_spares.csv: $(REV1_BANK_RESULTS)/6_final.gds flow/scripts/spare_map.tcl
	mkdir -p $(@D)
	SPARE_MAP_DB=$(REV1_BANK_RESULTS)/6_final.odb SPARE_MAP_OUT=$@ \
	  $(LAYPNR) -exit flow/scripts/spare_map.tcl > $(@D)/spares.log 2>&1 || (tail -20 $(@D)/spares.log; exit 1)
	tail -1 $(@D)/spares.log

# Hand-off of the change, from its databases and its sign-off outputs
REV1_HANDOFF = HANDOFF_DIR=$(REV1_BUILD)/handoff HANDOFF_LOGS=$(REV1_BUILD)/handoff-logs \
  HANDOFF_TOP_RESULTS=$(REV1_TOP_RESULTS) HANDOFF_BANK_RESULTS=$(REV1_BANK_RESULTS) \
  HANDOFF_BANK_VIEWS=$(REV1_BUILD)/meter_bank/views \
  HANDOFF_TOP_SIGNOFF=$(REV1_TOP_SIGNOFF) HANDOFF_BANK_SIGNOFF=$(REV1_BANK_SIGNOFF) \
  HANDOFF_RUN="$(REV1_HANDOFF_RUN)"
REV1_HANDOFF_RUN ?= revision 1 on release 1.2
REV1_VIEW_FILES = $(addprefix $(REV1_BUILD)/handoff/,lef/policer.lef \
  $(foreach corner,slow typical fast,lib/policer_$(corner).lib) $(foreach mode,func shift,sdc/policer_$(mode).sdc) \
  spares/policer_spares.csv spares/meter_bank_spares.csv)

# Views that the change's sign-off compares, which need no sign-off output
rev1-views: rev1-layout
	$(MAKE) $(REV1_HANDOFF) $(REV1_VIEW_FILES) $(REV1_BUILD)/meter_bank/views/meter_bank_spares.csv

# Refreshes the committed views of the change after a new layout
rev1-handoff-views: rev1-views
	mkdir -p $(REV1_DIR)/views
	cp $(REV1_VIEW_FILES) $(REV1_DIR)/views/

rev1-handoff: rev1-layout
	$(MAKE) $(REV1_HANDOFF) handoff-release

# Sign-off of the change at both levels; the top gives its verdict even when
# the bank fails
rev1-signoff: rev1-views rev1-synth
	signoff run signoff/meter_bank_rev1.toml $(SIGNOFF_ARGS); bank=$$?; \
	signoff run signoff/policer_rev1.toml $(SIGNOFF_ARGS); top=$$?; \
	test $$bank = 0 && test $$top = 0

# Own checks on the changed design: reset with the patched reset bench, scan
# flush of both changed levels, clock reports and flat timing with the
# change's netlists and parasitics
REV1_CHECKS = CHECKS_BUILD=$(REV1_BUILD)/checks SIGNOFF_TOP_OUT=$(REV1_TOP_SIGNOFF) SIGNOFF_BANK_OUT=$(REV1_BANK_SIGNOFF) \
  RESET_X_SOURCES="$(REV1_BANK_SOURCES) $(REV1_TOP_SOURCES)" \
  RESET_X_BENCH="$(MEMORY_MODELS) $(REV1_SRC)/tb/reset_x_tb.sv"
rev1-checks: rev1-sources
	$(MAKE) -k $(REV1_CHECKS) check-reset-x check-scan-bank check-scan-top clock-report-bank clock-report-top \
	  flat-timing rev1-bench-reject rev1-pin-slack

# The patched benches on release 1.2's RTL must fail at the pre-color 3 and
# revision checks. The bench reports through its BENCH line, and the
# simulator exits 0 either way.
REV1_REJECT = $(REV1_BUILD)/checks/reject
REV1_BENCH_FILES = $(filter rtl/%,$(shell cat tb/policer_tb.f)) $(MEMORY_MODELS) \
  $(REV1_SRC)/tb/policer_model_pkg.sv $(REV1_SRC)/tb/policer_tb.sv
rev1-bench-reject: $(REV1_APPLIED)
	mkdir -p $(REV1_REJECT)
	printf '%s\n' $(REV1_BENCH_FILES) > $(REV1_REJECT)/bench.f
	$(POPPY) sim --threads $(CHECKS_THREADS) --seed 1 -f $(REV1_REJECT)/bench.f --top policer_tb \
	  +test=precolor3 +period_ns=1 > $(REV1_REJECT)/precolor3.log 2>&1; echo $$? > $(REV1_REJECT)/precolor3.status
	grep -m 2 '^ERROR.*expected revision 1' $(REV1_REJECT)/precolor3.log || tail -20 $(REV1_REJECT)/precolor3.log
	grep -m 2 '^ERROR.*pre-color 3.*expected 2 ' $(REV1_REJECT)/precolor3.log || true
	grep -q '^BENCH FAIL' $(REV1_REJECT)/precolor3.log
	grep -q '^ERROR.*expected revision 1' $(REV1_REJECT)/precolor3.log
	grep -q '^ERROR.*pre-color 3.*expected 2 ' $(REV1_REJECT)/precolor3.log
	printf '%s\n' $(meter_bank_SOURCES) $(policer_SOURCES) $(MEMORY_MODELS) $(REV1_SRC)/tb/reset_x_tb.sv > $(REV1_REJECT)/reset_x.f
	$(POPPY) sim --threads $(CHECKS_THREADS) --seed 1 -f $(REV1_REJECT)/reset_x.f --top reset_x_tb \
	  > $(REV1_REJECT)/reset_x.log 2>&1; echo $$? > $(REV1_REJECT)/reset_x.status
	grep -m 5 -E '^(ERROR|RESET-X)' $(REV1_REJECT)/reset_x.log || tail -20 $(REV1_REJECT)/reset_x.log
	test "$$(cat $(REV1_REJECT)/reset_x.status)" != 0 && grep -q '^RESET-X FAIL' $(REV1_REJECT)/reset_x.log

# Function checks of the patched RTL that need no layout
rev1-function: rev1-sources
	signoff run signoff/policer_rev1.toml --only design,bench,coverage,mutants --out $(REV1_BUILD)/function-top
	signoff run signoff/meter_bank_rev1.toml --only design --out $(REV1_BUILD)/function-bank

# Mutants of the new logic against the patched bench
rev1-mutants: rev1-sources $(REV1_DIR)/mutants.sh
	bash $(REV1_DIR)/mutants.sh $(REV1_SRC)

# Setup at SS and hold at FF on the changed pins, with sign-off's netlists and
# parasitics of release 1.2 before and of revision 1 after; one session a
# corner
REV1_BANK_PINS = _11512_/B3 _11432_/A2 _16176_/C2
REV1_TOP_PINS = u_mgmt_port.mgmt_rdata[4]$$_DFFE_PP_/D
REV1_PIN_SLACK = $(REV1_BUILD)/checks/pin_slack.rpt
REV1_BASE_BANK_SIGNOFF ?= build/signoff/meter_bank
REV1_BASE_TOP_SIGNOFF ?= build/signoff/policer
REV1_BASE_BANK_VIEWS ?= $(BANK_VIEWS)
REV1_BANK_VIEWS ?= $(REV1_BUILD)/meter_bank/views
rev1_bank_view_libs = $(if $(filter SS,$(1)),$(2)/meter_bank_slow.lib,$(2)/meter_bank_fast.lib)

# rev1_pin_slack LABEL, DESIGN, SIGNOFF_OUT, PINS, SDC, BANK_VIEWS
define rev1_pin_slack
for corner in SS FF; do \
  check=$$( [ $$corner = SS ] && echo setup || echo hold ); \
  libs="$(call checks_libs,SS)"; [ $$corner = FF ] && libs="$(call checks_libs,FF)"; \
  if [ -n "$(6)" ]; then libs="$$libs $(6)/meter_bank_$$( [ $$corner = SS ] && echo slow || echo fast ).lib"; fi; \
  log=$(REV1_BUILD)/checks/pin_slack/$(1)-$$corner.log; \
  DESIGN=$(2) NETLIST=$(3)/layout/final.v SPEF_FILE=$(3)/parasitics/$$corner.spef LIB_FILES="$$libs" \
    LEF_FILES="$(CHECKS_LEFS) $(if $(6),$(6)/meter_bank.lef)" SDC_FILE=$(5) CHECK=$$check PINS='$(4)' \
    $(LAYPNR) -exit -threads $(CHECKS_THREADS) scripts/pin_slack.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
  grep '^SLACK' $$log | sed 's/^SLACK/$(1)/' >> $@.new || exit 1; \
done
endef

$(REV1_PIN_SLACK): scripts/pin_slack.tcl
	mkdir -p $(@D)/pin_slack
	rm -f $@.new
	$(call rev1_pin_slack,before,meter_bank,$(REV1_BASE_BANK_SIGNOFF),$(REV1_BANK_PINS),constraints/meter_bank_func.sdc)
	$(call rev1_pin_slack,after,meter_bank,$(REV1_BANK_SIGNOFF),$(REV1_BANK_PINS),constraints/meter_bank_func.sdc)
	$(call rev1_pin_slack,before,policer,$(REV1_BASE_TOP_SIGNOFF),$(REV1_TOP_PINS),constraints/policer_func.sdc,$(REV1_BASE_BANK_VIEWS))
	$(call rev1_pin_slack,after,policer,$(REV1_TOP_SIGNOFF),$(REV1_TOP_PINS),constraints/policer_func.sdc,$(REV1_BANK_VIEWS))
	mv $@.new $@
	cat $@
rev1-pin-slack:
	rm -f $(REV1_PIN_SLACK)
	$(MAKE) $(REV1_PIN_SLACK)
