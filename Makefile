# Policer subsystem: models, synthesis and layout of both levels

.PHONY: all model synth-bank place-bank bank equivalence-bank top signoff ci
all: bank

include tools/flow.mk

model:
	$(MAKE) -C model

# Meter bank partition
meter_bank_SOURCES = rtl/secded_pkg.sv $(filter-out rtl/secded_pkg.sv,$(sort $(wildcard rtl/bank_*.sv rtl/secded_*.sv))) rtl/meter_bank.sv
meter_bank_SDC = constraints/meter_bank_flow.sdc
meter_bank_MACROS = fakeregfile_128x64
meter_bank_CLOCK = core_clk
$(eval $(call flow_level,meter_bank))
$(eval $(call flow_equivalence,meter_bank))

synth-bank: $(meter_bank_NETLIST)
place-bank: $(meter_bank_PLACE_CHECK)
bank: $(meter_bank_HANDOFF) $(meter_bank_REPORTS) $(meter_bank_ABSTRACT) $(meter_bank_BUILD)/pictures/3_place.png
equivalence-bank: $(meter_bank_EQUIVALENCE)

# Top level
# flow/policer/policer.mk names the top's sources and calls flow_level for
# policer, as above, and gives the targets policer-top and policer-signoff.
-include flow/policer/policer.mk

top: policer-top

# Strip top: the same top in the 128 x 400 um slot (flow/policer_strip)
-include flow/policer_strip/policer_strip.mk
# The sign-off of both tops needs the strip's routed layout too; the rule is
# here because the strip's files are named only once its include is read.
policer-signoff: $(policer_strip_HANDOFF)

# Sign-off of both levels and the own checks. The own checks run even when a
# level's verdict fails, and the target fails at the end if anything did.
signoff:
	$(MAKE) policer-signoff; levels=$$?; \
	$(MAKE) -k check-floorplan-bank check-floorplan-top check-reset-x check-reset-x-top check-scan-bank check-scan-top \
	  check-clock-hookup-bank check-clock-hookup-top check-via-names clock-report-bank clock-report-top flat-timing \
	  flat-timing-1g0 check-outline-top faults-own check-floorplan-strip check-lef-strip \
	  check-reset-x-strip check-scan-strip check-clock-hookup-strip check-via-names-strip clock-report-strip flat-timing-strip \
	  flat-timing-strip-1g0 faults-strip check-floorplan-strip-reject check-lef-strip-reject \
	  check-floorplan-strip-output-reject check-floorplan-strip-spares-reject check-floorplan-top-spares-reject \
	  check-floorplan-top-scan-gate-reject check-floorplan-strip-scan-gate-reject check-sweep-wrap \
	  check-sweep-pace-reject; checks=$$?; \
	echo "levels $$levels, own checks $$checks"; \
	test $$levels = 0 && test $$checks = 0

# Own checks: floorplan and scan rules, reset, scan shift, clocks, flat timing
include tools/checks.mk
include tools/outline.mk
include tools/equivalence.mk

# Hand-off to chip integration: merged GDS, abstract, views, netlists, parasitics, constraints
# The top's sign-off compares the committed views with those built here.
include tools/handoff.mk
.PHONY: handoff handoff-release
handoff-release: $(HANDOFF_MANIFEST)
handoff: handoff-release handoff-strip
policer-signoff: $(HANDOFF_VIEW_FILES)

# Own mutants of the pre-color 3 logic and the revision field, on a copy of
# the RTL and bench; the script is the one that revision 1 ran on its patched
# copies
.PHONY: mutants-precolor3
mutants-precolor3: $(CELL_MODELS)
	rm -rf build/mutants-precolor3
	mkdir -p build/mutants-precolor3/tree
	cp -r rtl tb models build/mutants-precolor3/tree/
	CELL_MODELS=$(CELL_MODELS) bash eco/revision1/mutants.sh build/mutants-precolor3/tree

# Landing check, the test command of the README
ci:
	bash scripts/ci.sh

# Metal-only changes on the routed databases, with their own sign-off
include tools/eco.mk
