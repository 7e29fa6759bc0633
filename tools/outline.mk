# Outline and pins of the top against release 1.2's abstract
# A new layout of the top must drop into release 1.2's place on the die, so
# its outline, signal pins and supply pins must equal those of that release's
# LEF. The candidate is the placed DEF until the routed hand-off exists, and
# then the hand-off LEF (OUTLINE_CANDIDATE=$(HANDOFF_LEF)).
.PHONY: check-outline-top check-outline-top-reject outline-reference

OUTLINE_REFERENCE ?= 93368d9
OUTLINE_PLACED_DEF = $(policer_BUILD)/pictures/3_place.def
OUTLINE_CANDIDATE ?= $(OUTLINE_PLACED_DEF)
OUTLINE_BUILD = $(CHECKS_BUILD)/outline
OUTLINE_LEF = $(OUTLINE_BUILD)/reference.lef

# outline_run CANDIDATE, RUN
# The log goes to OUTLINE_BUILD/RUN.log and the exit code to RUN.status.
define outline_run
python3 scripts/check_outline.py $(OUTLINE_LEF) $(1) > $(OUTLINE_BUILD)/$(2).log 2>&1; \
  echo $$? > $(OUTLINE_BUILD)/$(2).status; \
  grep -E '^(PASS|FAIL|note|OUTLINE)' $(OUTLINE_BUILD)/$(2).log || tail -20 $(OUTLINE_BUILD)/$(2).log
endef

# Reference LEF
# It is read again on every run, because OUTLINE_REFERENCE may name a branch.
outline-reference:
	mkdir -p $(OUTLINE_BUILD)
	git show $(OUTLINE_REFERENCE):views/policer.lef > $(OUTLINE_LEF).part || (rm -f $(OUTLINE_LEF).part; exit 1)
	mv $(OUTLINE_LEF).part $(OUTLINE_LEF)

check-outline-top: outline-reference $(OUTLINE_CANDIDATE) scripts/check_outline.py
	$(call outline_run,$(OUTLINE_CANDIDATE),$(notdir $(OUTLINE_CANDIDATE)))
	test "$$(cat $(OUTLINE_BUILD)/$(notdir $(OUTLINE_CANDIDATE)).status)" = 0 \
	  && grep -q '^OUTLINE PASS' $(OUTLINE_BUILD)/$(notdir $(OUTLINE_CANDIDATE)).log

# Bad inputs from the placed DEF
# One moves a signal pin by one track along its edge and must fail on that
# pin alone. The other makes the die one row taller and must fail on the
# outline alone.
OUTLINE_FAULT_PIN = core_clk
OUTLINE_FAULT_LAYER = M7
OUTLINE_FAULTS = $(OUTLINE_BUILD)/faults

check-outline-top-reject: outline-reference $(OUTLINE_PLACED_DEF) scripts/check_outline.py
	mkdir -p $(OUTLINE_FAULTS)
	awk -v pin=$(OUTLINE_FAULT_PIN) -v layer=$(OUTLINE_FAULT_LAYER) \
	  '$$1 == "TRACKS" && $$2 == "X" && $$9 == layer && !step { step = $$7 } \
	   /^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	   pins && $$1 == "-" { moved = ($$2 == pin) } \
	   moved && $$2 ~ /^(FIXED|PLACED)$$/ { sub(/\( -?[0-9]+ /, "( " $$4 + step " "); moved = 0; done = 1 } \
	   { print } END { exit !(step && done) }' $(OUTLINE_PLACED_DEF) > $(OUTLINE_FAULTS)/pin_moved.def
	awk '$$1 == "DIEAREA" { sub(/ [0-9]+ \) ;/, " " $$8 + 270 " ) ;"); done = 1 } { print } END { exit !done }' \
	  $(OUTLINE_PLACED_DEF) > $(OUTLINE_FAULTS)/die_taller.def
	diff $(OUTLINE_PLACED_DEF) $(OUTLINE_FAULTS)/pin_moved.def | grep '^[<>]'; \
	  diff $(OUTLINE_PLACED_DEF) $(OUTLINE_FAULTS)/die_taller.def | grep '^[<>]'
	$(call outline_run,$(OUTLINE_FAULTS)/pin_moved.def,faults/pin_moved)
	$(call outline_run,$(OUTLINE_FAULTS)/die_taller.def,faults/die_taller)
	test "$$(cat $(OUTLINE_FAULTS)/pin_moved.status)" != 0 \
	  && grep -qx 'OUTLINE FAIL: signal pins' $(OUTLINE_FAULTS)/pin_moved.log \
	  && grep -q '^FAIL pin $(OUTLINE_FAULT_PIN): ' $(OUTLINE_FAULTS)/pin_moved.log \
	  && test "$$(grep -c '^FAIL pin ' $(OUTLINE_FAULTS)/pin_moved.log)" = 1
	test "$$(cat $(OUTLINE_FAULTS)/die_taller.status)" != 0 \
	  && grep -qx 'OUTLINE FAIL: outline' $(OUTLINE_FAULTS)/die_taller.log

# Outline and pins of the strip top against its slot and pin plan
# The candidate is the strip's hand-off LEF once it is built, and the placed
# DEF before (STRIP_LEF_CANDIDATE). The bad input moves lane 3's valid pin
# into lane 0's quarter of the placed DEF, and must fail that lane's quarter
# and the pin order alone.
.PHONY: check-lef-strip check-lef-strip-reject
STRIP_LEF_CANDIDATE ?= build/handoff-strip/lef/policer.lef
STRIP_PLACED_DEF = $(policer_strip_BUILD)/pictures/3_place.def

check-lef-strip: $(STRIP_LEF_CANDIDATE) scripts/check_strip_lef.py doc/strip_pin_order.csv
	mkdir -p $(OUTLINE_BUILD)
	python3 scripts/check_strip_lef.py $(STRIP_LEF_CANDIDATE) doc/strip_pin_order.csv > $(OUTLINE_BUILD)/strip.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|STRIP LEF)' $(OUTLINE_BUILD)/strip.log || tail -20 $(OUTLINE_BUILD)/strip.log; \
	  test $$status = 0 && grep -q '^STRIP LEF PASS' $(OUTLINE_BUILD)/strip.log

check-lef-strip-reject: $(STRIP_PLACED_DEF) scripts/check_strip_lef.py doc/strip_pin_order.csv
	mkdir -p $(OUTLINE_FAULTS)
	awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	   pins && $$1 == "-" { moved = ($$2 == "lane3_req_valid") } \
	   moved && $$2 ~ /^(FIXED|PLACED)$$/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " $$4 " 280000 )"); moved = 0; done = 1 } \
	   { print } END { exit !done }' $(STRIP_PLACED_DEF) > $(OUTLINE_FAULTS)/strip_pin_moved.def
	diff $(STRIP_PLACED_DEF) $(OUTLINE_FAULTS)/strip_pin_moved.def | grep '^[<>]'; \
	  python3 scripts/check_strip_lef.py $(OUTLINE_FAULTS)/strip_pin_moved.def doc/strip_pin_order.csv \
	  > $(OUTLINE_FAULTS)/strip_pin_moved.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|STRIP LEF)' $(OUTLINE_FAULTS)/strip_pin_moved.log; \
	  test $$status != 0 && grep -q '^FAIL lane 3 quarter' $(OUTLINE_FAULTS)/strip_pin_moved.log \
	  && grep -q '^FAIL pin order' $(OUTLINE_FAULTS)/strip_pin_moved.log \
	  && test "$$(grep -c '^FAIL' $(OUTLINE_FAULTS)/strip_pin_moved.log)" = 2

# The strip's hand-off LEF, when the check runs before the hand-off
build/handoff-strip/lef/policer.lef:
	$(MAKE) --no-print-directory handoff-strip-view-files
