# Equivalence of mutated and restructured RTL, and the bad inputs of both checks

.PHONY: equivalent-mutants equivalent-mutant unit-equivalence unit-equivalence-one equivalence-reject \
  gating-equivalence gating-equivalence-one gating-equivalence-reject

EQUIVALENCE_BUILD ?= build/equivalence
EQUIVALENCE_BUDGET ?= 300
EQUIVALENT_MUTANTS ?= tests/equivalent_mutants.txt
UNIT_LIST ?= tests/unit_equivalence.txt
# Revision 1 folded into the RTL
UNIT_REFERENCE ?= cef500e
UNIT_RTL ?= rtl

# List reader
# "entries LIST" prints NAME LEVEL EXPECT [PORT VALUE CYCLES] for each mutant, and
# "apply LIST NAME ROOT" makes the edits of one mutant in the copy under ROOT.
define EQUIVALENCE_EDITS
import os
import sys


def fail(message):
    sys.exit(message)


def read_list(path):
    entries = []
    file = None
    find = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        where = path + ':' + str(number)
        if not text or text.startswith('#'):
            continue
        word, _, rest = text.partition(' ')
        rest = rest.strip()
        if word == 'mutant':
            fields = rest.split()
            if len(fields) != 2:
                fail(where + ': wants "mutant NAME LEVEL"')
            if find is not None:
                fail(where + ': the edit before has no "+" line')
            if fields[0] in [entry['name'] for entry in entries]:
                fail(where + ': ' + fields[0] + ' is listed twice')
            entries.append({'name': fields[0], 'level': fields[1], 'expect': 'equal', 'reset': [], 'edits': []})
            file = None
        elif not entries:
            fail(where + ': no "mutant" line before it')
        elif word == 'reset':
            port, _, value = rest.partition('=')
            value, _, cycles = value.partition(' ')
            if not port or value not in ('0', '1') or not cycles.strip().isdigit():
                fail(where + ': wants "reset PORT=0|1 CYCLES"')
            entries[-1]['reset'] = [port, value, cycles.strip()]
        elif word == 'expect':
            if rest not in ('equal', 'differs'):
                fail(where + ': wants "expect equal" or "expect differs"')
            entries[-1]['expect'] = rest
        elif word == 'file':
            file = rest
        elif word == '-':
            if file is None or find is not None or not rest:
                fail(where + ': a "-" line follows a "file" line or a "+" line')
            find = rest
        elif word == '+':
            if find is None:
                fail(where + ': a "+" line follows a "-" line')
            entries[-1]['edits'].append((file, find, rest))
            find = None
        else:
            fail(where + ': unknown line')
    if find is not None:
        fail(path + ': the last edit has no "+" line')
    for entry in entries:
        if not entry['edits']:
            fail(path + ': ' + entry['name'] + ' has no edit')
    return entries


def apply(entry, root):
    for file, find, replace in entry['edits']:
        path = os.path.join(root, file)
        if not os.path.isfile(path):
            fail(entry['name'] + ': ' + file + ' is no source of ' + entry['level'])
        text = open(path).read()
        count = text.count(find)
        if count != 1:
            fail(entry['name'] + ': "' + find + '" found ' + str(count) + ' times in ' + file)
        open(path, 'w').write(text.replace(find, replace))


entries = read_list(sys.argv[2])
if sys.argv[1] == 'entries':
    for entry in entries:
        print(' '.join([entry['name'], entry['level'], entry['expect']] + entry['reset']))
else:
    chosen = [entry for entry in entries if entry['name'] == sys.argv[3]]
    if not chosen:
        fail(sys.argv[3] + ' is not listed in ' + sys.argv[2])
    apply(chosen[0], sys.argv[4])
endef

EQUIVALENCE_PROGRAM = $(EQUIVALENCE_BUILD)/edits.py
$(EQUIVALENCE_PROGRAM): tools/equivalence.mk | $(EQUIVALENCE_BUILD)
	$(file >$@,$(EQUIVALENCE_EDITS))

$(EQUIVALENCE_BUILD):
	mkdir -p $@

# equivalence_synth TOP, OUT, SOURCES, SDC, LIBS, LEFS
# The project's synthesis, which keeps register names and polarity and writes
# the stages that guide the proof.
define equivalence_synth
mkdir -p $(2)
SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=medium \
  SYNTH_SOURCES="$(3)" SYNTH_SDC=$(4) SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_LIBS="$(5)" SYNTH_LEFS="$(6)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
  $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
endef

equivalence_comma := ,
equivalence_space := $(subst ,, )

# equivalence_job TOP, CLOCKS, LIBS, EXTRA SED EXPRESSIONS
# The flow's job of a netlist against a reference, with this file's budget
equivalence_job = sed -e 's|@TOP@|$(1)|' -e 's|@THREADS@|$(FLOW_THREADS)|' \
  $(if $(strip $(2)),-e "s|@CLOCK@|$(subst $(equivalence_space),'$(equivalence_comma) ',$(strip $(2)))|",-e '/^clock:/d') \
  -e "s|@LIBS@|$(foreach lib,$(3),'$(lib)',)|" -e 's|,]|]|' \
  -e 's|^budget_wall_s: .*|budget_wall_s: $(EQUIVALENCE_BUDGET)|' $(4) tools/eqcheck.yaml.in

# equivalence_run FOLDER
# eqcheck refuses a path through a link, so it runs in the real folder.
define equivalence_run
cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  verdict=$$(grep -h -o 'Verdict: [A-Z-]* (exit [0-9]*)' run.log | tail -1); \
  why=$$(grep -h -o '"why":"[^"]*"' report.json | cut -d '"' -f 4); \
  echo "$(notdir $(1)): $${verdict:-no verdict}$${why:+, $$why}"; exit $$status
endef

# Verdict line of one entry: PROVED or NOT PROVED, the wall time, and the
# last line of its log that make did not write
define equivalence_verdict
echo "$$verdict $(1) ($$(( $$(date +%s) - start )) s): $$(grep -v '^make' $(2) | tail -1)"
endef

# Surviving mutants
# Each is applied to a copy of its level's sources, synthesized, and proved
# against the reference of the unmutated level under the flow's job (mode
# replace, or mode reset where the list gives a reset). A mutant called
# equivalent must be proved so. One listed with "expect differs" is a
# survivor that stays a listed miss, and the checker must find the
# difference again, so that the list always says what the checker shows.
MUTANTS_BUILD = $(EQUIVALENCE_BUILD)/mutants

equivalent-mutants: $(EQUIVALENCE_PROGRAM)
	mkdir -p $(MUTANTS_BUILD)
	python3 $(EQUIVALENCE_PROGRAM) entries $(EQUIVALENT_MUTANTS) > $(MUTANTS_BUILD)/entries.txt
	test -s $(MUTANTS_BUILD)/entries.txt || (echo "no mutant in $(EQUIVALENT_MUTANTS)"; exit 1)
	rm -f $(MUTANTS_BUILD)/verdicts.txt
	while read -r name level expect reset; do \
	  start=$$(date +%s); verdict=PROVED; \
	  $(MAKE) --no-print-directory equivalent-mutant MUTANT=$$name MUTANT_LEVEL=$$level MUTANT_RESET="$$reset" \
	    < /dev/null > $(MUTANTS_BUILD)/$$name.log 2>&1 || verdict="NOT PROVED"; \
	  if [ "$$expect" = differs ]; then \
	    if [ "$$verdict" = "NOT PROVED" ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(MUTANTS_BUILD)/$$name.log; \
	    then verdict="DIFFERS AS LISTED"; else verdict="NOT PROVED TO DIFFER"; fi; \
	  fi; \
	  $(call equivalence_verdict,$$name at $$level,$(MUTANTS_BUILD)/$$name.log) >> $(MUTANTS_BUILD)/verdicts.txt; \
	done < $(MUTANTS_BUILD)/entries.txt
	cat $(MUTANTS_BUILD)/verdicts.txt
	! grep -q '^NOT PROVED' $(MUTANTS_BUILD)/verdicts.txt

MUTANT_DIR = $(MUTANTS_BUILD)/$(MUTANT)
MUTANT_PROOF = $(MUTANT_DIR)/proof
MUTANT_SOURCES = $($(MUTANT_LEVEL)_SOURCES)
mutant_reset = -e 's|^mode: replace|mode: reset\nreset: {$(word 1,$(1)): $(word 2,$(1))}\nreset_cycles: $(word 3,$(1))|'

equivalent-mutant: $(EQUIVALENCE_PROGRAM)
	$(if $(MUTANT_SOURCES),,$(error level $(MUTANT_LEVEL) of $(MUTANT) has no sources))
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_PROOF)/in
	cp --parents $(MUTANT_SOURCES) $(MUTANT_DIR)
	python3 $(EQUIVALENCE_PROGRAM) apply $(EQUIVALENT_MUTANTS) $(MUTANT) $(MUTANT_DIR)
	for source in $(MUTANT_SOURCES); do diff -U0 $$source $(MUTANT_DIR)/$$source; done; true
	$(GATESYN) ref --top $(MUTANT_LEVEL) $(foreach lib,$($(MUTANT_LEVEL)_LIBS),--lib $(lib)) \
	  --findings $(MUTANT_PROOF)/in/findings.txt -o $(MUTANT_PROOF)/in/reference.v $(MUTANT_SOURCES) \
	  > $(MUTANT_DIR)/reference.log 2>&1 || (tail -20 $(MUTANT_DIR)/reference.log; exit 1)
	$(call equivalence_synth,$(MUTANT_LEVEL),$(MUTANT_DIR)/synth,$(addprefix $(MUTANT_DIR)/,$(MUTANT_SOURCES)),$($(MUTANT_LEVEL)_SDC),$($(MUTANT_LEVEL)_LIBS),$($(MUTANT_LEVEL)_LEFS))
	cp $(MUTANT_DIR)/synth/$(MUTANT_LEVEL).v $(MUTANT_PROOF)/in/netlist.v
	cp -r $(MUTANT_DIR)/synth/hints $(MUTANT_PROOF)/in/hints
	$(call equivalence_job,$(MUTANT_LEVEL),$($(MUTANT_LEVEL)_CLOCK),$($(MUTANT_LEVEL)_LIBS),$(if $(MUTANT_RESET),$(call mutant_reset,$(MUTANT_RESET)))) \
	  > $(MUTANT_PROOF)/job.yaml
	$(call equivalence_run,$(MUTANT_PROOF))

# Units against the reference commit
# Both forms of a unit are synthesized from all of their RTL, packages first,
# and built for area from an empty constraint file, since a unit's ports have
# no budgets of their own. The current netlist is proved against the
# reference's RTL at the unit's ports, and against the reference's netlist
# register by register, since synthesis keeps the names and polarity of
# registers.
UNITS_BUILD = $(EQUIVALENCE_BUILD)/units
UNIT_MACROS = $(sort $(meter_bank_MACROS) $(policer_MACROS))
UNIT_LIBS = $(SLOW_STD_LIBS) $(foreach macro,$(UNIT_MACROS),$(LIB_DIR)/$(macro).lib)
UNIT_LEFS = $(STD_LEFS) $(foreach macro,$(UNIT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
unit_registers_job = -e "s|, 'in/reference.v.boxes'||" -e '/^constants:/d' -e '/^coarse_cells:/d' \
  -e '/^golden_x:/d' -e '/^hints:/d' -e 's|^mode: replace|mode: strict|'
unit_sources = $$(grep -l '^ *package ' $(1)/*.sv) $$(grep -L '^ *package ' $(1)/*.sv)

unit-equivalence:
	rm -rf $(UNITS_BUILD)
	mkdir -p $(UNITS_BUILD)/reference/rtl
	git rev-parse --verify --quiet '$(UNIT_REFERENCE)^{commit}' > $(UNITS_BUILD)/reference/commit \
	  || (echo "UNIT_REFERENCE $(UNIT_REFERENCE) is no commit"; exit 1)
	for path in $$(git ls-tree --name-only $(UNIT_REFERENCE) rtl/ | grep '\.sv$$'); do \
	  git show $(UNIT_REFERENCE):$$path > $(UNITS_BUILD)/reference/$$path || exit 1; \
	done
	grep -v -e '^ *#' -e '^ *$$' $(UNIT_LIST) > $(UNITS_BUILD)/units.txt \
	  || (echo "no unit in $(UNIT_LIST)"; exit 1)
	echo "reference $(UNIT_REFERENCE), commit $$(cat $(UNITS_BUILD)/reference/commit)"
	while read -r unit clocks; do \
	  start=$$(date +%s); verdict=PROVED; \
	  $(MAKE) --no-print-directory unit-equivalence-one UNIT=$$unit UNIT_CLOCKS="$$clocks" \
	    < /dev/null > $(UNITS_BUILD)/$$unit.log 2>&1 || verdict="NOT PROVED"; \
	  $(call equivalence_verdict,$$unit,$(UNITS_BUILD)/$$unit.log) >> $(UNITS_BUILD)/verdicts.txt; \
	done < $(UNITS_BUILD)/units.txt
	cat $(UNITS_BUILD)/verdicts.txt
	! grep -q '^NOT PROVED' $(UNITS_BUILD)/verdicts.txt

UNIT_DIR = $(UNITS_BUILD)/$(UNIT)

unit-equivalence-one:
	mkdir -p $(UNIT_DIR)/ports/in $(UNIT_DIR)/registers/in
	: > $(UNIT_DIR)/unit.sdc
	$(call equivalence_synth,$(UNIT),$(UNIT_DIR)/reference,$(call unit_sources,$(UNITS_BUILD)/reference/rtl),$(UNIT_DIR)/unit.sdc,$(UNIT_LIBS),$(UNIT_LEFS))
	$(call equivalence_synth,$(UNIT),$(UNIT_DIR)/current,$(call unit_sources,$(UNIT_RTL)),$(UNIT_DIR)/unit.sdc,$(UNIT_LIBS),$(UNIT_LEFS))

# Ports, against the reference's RTL
	$(GATESYN) ref --top $(UNIT) $(foreach lib,$(UNIT_LIBS),--lib $(lib)) --findings $(UNIT_DIR)/ports/in/findings.txt \
	  -o $(UNIT_DIR)/ports/in/reference.v $(call unit_sources,$(UNITS_BUILD)/reference/rtl) \
	  > $(UNIT_DIR)/ports/reference.log 2>&1 || (tail -20 $(UNIT_DIR)/ports/reference.log; exit 1)
	cp $(UNIT_DIR)/current/$(UNIT).v $(UNIT_DIR)/ports/in/netlist.v
	cp -r $(UNIT_DIR)/current/hints $(UNIT_DIR)/ports/in/hints
	$(call equivalence_job,$(UNIT),$(UNIT_CLOCKS),$(UNIT_LIBS),-e '/^constants:/d') > $(UNIT_DIR)/ports/job.yaml
	$(call equivalence_run,$(UNIT_DIR)/ports)

# Registers, against the reference's netlist
	cp $(UNIT_DIR)/reference/$(UNIT).v $(UNIT_DIR)/registers/in/reference.v
	cp $(UNIT_DIR)/current/$(UNIT).v $(UNIT_DIR)/registers/in/netlist.v
	$(call equivalence_job,$(UNIT),$(UNIT_CLOCKS),$(UNIT_LIBS),$(unit_registers_job)) > $(UNIT_DIR)/registers/job.yaml
	$(call equivalence_run,$(UNIT_DIR)/registers)

# Bad inputs: a mutant that the bench kills, a pattern that is not in its
# file and an equivalent mutant listed as differing must all fail, and so must changed copies of two units, one at its
# ports and one at its registers alone
REJECT_BUILD = $(EQUIVALENCE_BUILD)/reject

equivalence-reject: $(EQUIVALENCE_PROGRAM)
	rm -rf $(REJECT_BUILD)
	mkdir -p $(REJECT_BUILD)
	$(MAKE) --no-print-directory equivalent-mutants EQUIVALENT_MUTANTS=tests/faults/killed_mutants.txt \
	  EQUIVALENCE_BUILD=$(REJECT_BUILD) > $(REJECT_BUILD)/mutants.log 2>&1; echo $$? > $(REJECT_BUILD)/mutants.status
	grep -h '^NOT PROVED\|^PROVED\|^DIFFERS' $(REJECT_BUILD)/mutants/verdicts.txt
	cp -r $(UNIT_RTL) $(REJECT_BUILD)/rtl
	python3 $(EQUIVALENCE_PROGRAM) apply tests/faults/unit_changes.txt bucket_below_at_zero $(REJECT_BUILD)
	python3 $(EQUIVALENCE_PROGRAM) apply tests/faults/unit_changes.txt synchronizer_stage_inverted $(REJECT_BUILD)
	printf 'bank_bucket clk\nsync_2ff clk\n' > $(REJECT_BUILD)/units.txt
	$(MAKE) --no-print-directory unit-equivalence UNIT_LIST=$(REJECT_BUILD)/units.txt UNIT_RTL=$(REJECT_BUILD)/rtl \
	  EQUIVALENCE_BUILD=$(REJECT_BUILD) > $(REJECT_BUILD)/units.log 2>&1; echo $$? > $(REJECT_BUILD)/units.status
	grep -h '^NOT PROVED\|^PROVED' $(REJECT_BUILD)/units/verdicts.txt
	test "$$(cat $(REJECT_BUILD)/mutants.status)" != 0
	grep -q '^NOT PROVED condemned_is_2 .*Verdict: NOT-EQUIVALENT (exit 1)' $(REJECT_BUILD)/mutants/verdicts.txt
	grep -q '^NOT PROVED missing_pattern .*found 0 times' $(REJECT_BUILD)/mutants/verdicts.txt
	grep -q '^NOT PROVED TO DIFFER yellow_listed_as_differing ' $(REJECT_BUILD)/mutants/verdicts.txt
	test "$$(cat $(REJECT_BUILD)/units.status)" != 0
	grep -q '^NOT PROVED bank_bucket .*ports: Verdict: NOT-EQUIVALENT (exit 1)' $(REJECT_BUILD)/units/verdicts.txt
	grep -q '^NOT PROVED sync_2ff .*registers: Verdict: NOT-EQUIVALENT (exit 1)' $(REJECT_BUILD)/units/verdicts.txt
	grep -q '^ports: Verdict: EQUIVALENT (exit 0)' $(REJECT_BUILD)/units/sync_2ff.log
	echo "EQUIVALENCE REJECT PASS: the killed mutant, the missing pattern, the equivalent mutant listed as differing and both changed units were refused"

# Clock gating against release 2.0
# The register files' clocks now come through clock gates, so bank_store and
# meter_bank are proved equal to their release form everywhere but at the
# files' rclk and wclk. Those pins are disconnected in copies of both designs,
# and the checker compares no pin that is open in both (one open in a single
# design still differs). Each pass must then show in its report every output,
# every other input bit of each file and, in the registers proof, every
# register compared, with nothing dropped or let off and only the gates'
# latches unpaired.
# The release's bank_store gets scan_en and both clock enables as unread
# inputs. Only the gates read them, and the gates' outputs are cut, which
# leaves them free in both proofs. The enables that meter_bank decodes for the
# gates go unchecked here for the same reason.
GATING_ROOT = $(EQUIVALENCE_BUILD)/gating
GATING_BUILD ?= $(GATING_ROOT)/rtl
GATING_LIST ?= tests/gating_equivalence.txt
# Release 2.0, with the later changes of function that touch no gate
GATING_REFERENCE ?= db9295b
GATING_REFERENCE_PATCHES ?= tests/gating_reference_sweep_pace.patch
GATING_RTL ?= rtl
GATING_FILE = fakeregfile_128x64
GATING_GATE = ICGx5_ASAP7_75t_R
GATING_CUT_PINS ?= rclk wclk
# Input bits of a file beside its clocks: ren_in and wen_in, raddr_in and
# waddr_in (7 each), wdata_in and wmask_in (64 each)
GATING_FILE_PINS = 144

# Pin cut and report counts
# "cut NETLIST CELL PIN.." disconnects the pins on every instance of CELL and
# fails where one is not connected. "check FOLDER CELL GATE PINS" holds the
# report of a passed proof to the counts above.
define GATING_TOOL
import json
import re
import sys


def cut(path, cell, pins):
    text = open(path).read()
    names = []

    def disconnect(match):
        body = match.group(0)
        for pin in pins:
            body, found = re.subn(r'\.' + pin + r'\s*\(\s*[^()\s][^()]*\)', '.' + pin + '()', body)
            if found != 1:
                sys.exit(path + ': ' + pin + ' of ' + match.group(1) + ' is connected ' + str(found) + ' times')
        names.append(match.group(1))
        return body

    text = re.sub(r'^\s*' + cell + r'\s+(\\\S+|\S+)\s*\(.*?\);', disconnect, text, flags=re.S | re.M)
    if not names:
        sys.exit(path + ': no instance of ' + cell)
    open(path, 'w').write(text)
    print(path + ': ' + cell + ' instances with ' + ' and '.join(pins) + ' left open: ' + str(len(names)))


def instances(path, cell):
    return len(re.findall(r'^\s*' + cell + r'\s', open(path).read(), flags=re.M))


def check(folder, cell, gate, pins):
    report = json.load(open(folder + '/report.json'))
    step = folder.rstrip('/').split('/')[-1]
    files = instances(folder + '/in/reference.v', cell)
    gates = instances(folder + '/in/netlist.v', gate)
    counted = report['counted']
    strict = report['mode']['strictness'] == 'strict'
    faults = []
    if report['exit_code'] != 0:
        faults.append('exit ' + str(report['exit_code']))
    if not files or instances(folder + '/in/netlist.v', cell) != files:
        faults.append('files differ in number')
    if counted['box_pins_compared'] != files * pins:
        faults.append('file pins compared: ' + str(counted['box_pins_compared']) + ', wanted ' + str(files * pins))
    if counted['instances_dropped'] != [0, 0] or counted['sinks_let_off'] or counted['ports_for_bits'] \
            or any(counted['no_source_let_off']) or report['sink_only_pins_ignored']:
        faults.append('cells dropped or pins let off')
    for design, wanted in zip(report['designs'], [0, gates if strict else 0]):
        points = design['compare_points']
        if points['top_outputs'] != counted['outputs_compared']:
            faults.append(design['role'] + ' has outputs that are not compared')
        if points['one_sided'] != wanted or design['free_variables']['one_sided']:
            faults.append(design['role'] + ' has ' + str(points['one_sided']) + ' points without partner, ' + str(wanted) + ' wanted')
        left = [key for key in ('agreed_open', 'open', 'broken', 'sink_only_pins_ignored', 'pass_through', 'cell_mismatch') if points[key]]
        left += [key for key, value in points['skipped'].items() if value]
        if left:
            faults.append(design['role'] + ' has points ' + ', '.join(left))
    if faults:
        sys.exit(step + ': ' + '; '.join(faults))
    compared = ['outputs ' + str(counted['outputs_compared']), 'file pins ' + str(counted['box_pins_compared']) + ' (files ' + str(files) + ')']
    if strict:
        compared += ['registers ' + str(counted['stores'][0]) + '; unpaired: gate latches ' + str(gates)]
    print(step + ': ' + report['verdict'] + ', compared: ' + ', '.join(compared))


if sys.argv[1] == 'cut':
    cut(sys.argv[2], sys.argv[3], sys.argv[4:])
else:
    check(sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5]))
endef

GATING_PROGRAM = $(GATING_ROOT)/gating.py
$(GATING_PROGRAM): tools/equivalence.mk | $(GATING_ROOT)
	$(file >$@,$(GATING_TOOL))

$(GATING_ROOT):
	mkdir -p $@

gating-equivalence: $(GATING_PROGRAM)
	rm -rf $(GATING_BUILD)
	mkdir -p $(GATING_BUILD)/release/rtl
	git rev-parse --verify --quiet '$(GATING_REFERENCE)^{commit}' > $(GATING_BUILD)/release/commit \
	  || (echo "GATING_REFERENCE $(GATING_REFERENCE) is no commit"; exit 1)
	for path in $$(git ls-tree --name-only $(GATING_REFERENCE) rtl/ | grep '\.sv$$'); do \
	  git show $(GATING_REFERENCE):$$path > $(GATING_BUILD)/release/$$path || exit 1; \
	done
	for change in $(GATING_REFERENCE_PATCHES); do \
	  patch -s -p1 -d $(GATING_BUILD)/release < $$change || exit 1; \
	done
	grep -v -e '^ *#' -e '^ *$$' $(GATING_LIST) > $(GATING_BUILD)/units.txt \
	  || (echo "no unit in $(GATING_LIST)"; exit 1)
	echo "reference $(GATING_REFERENCE) with $(or $(GATING_REFERENCE_PATCHES),no change), commit $$(cat $(GATING_BUILD)/release/commit), cut at $(GATING_CUT_PINS)"
	while read -r unit clock inputs; do \
	  start=$$(date +%s); verdict=PROVED; \
	  $(MAKE) --no-print-directory gating-equivalence-one GATING_UNIT=$$unit GATING_CLOCK=$$clock GATING_INPUTS="$$inputs" \
	    < /dev/null > $(GATING_BUILD)/$$unit.log 2>&1 || verdict="NOT PROVED"; \
	  $(call equivalence_verdict,$$unit,$(GATING_BUILD)/$$unit.log) >> $(GATING_BUILD)/verdicts.txt; \
	done < $(GATING_BUILD)/units.txt
	cat $(GATING_BUILD)/verdicts.txt
	! grep -q '^NOT PROVED' $(GATING_BUILD)/verdicts.txt

GATING_DIR = $(GATING_BUILD)/$(GATING_UNIT)
GATING_RELEASE = $(GATING_DIR)/release
gating_cut = python3 $(GATING_PROGRAM) cut $(1) $(GATING_FILE) $(GATING_CUT_PINS)
gating_check = python3 $(GATING_PROGRAM) check $(1) $(GATING_FILE) $(GATING_GATE) $(GATING_FILE_PINS)

gating-equivalence-one: $(GATING_PROGRAM)
	mkdir -p $(GATING_DIR)/ports/in $(GATING_DIR)/registers/in
	cp -r $(GATING_BUILD)/release/rtl $(GATING_RELEASE)
	test $$(grep -l '^module $(GATING_UNIT) *(' $(GATING_RELEASE)/*.sv | wc -l) = 1
	for input in $(GATING_INPUTS); do \
	  sed -i "s/^module $(GATING_UNIT) *(/&\n  input  logic $$input,/" $$(grep -l '^module $(GATING_UNIT) *(' $(GATING_RELEASE)/*.sv) || exit 1; \
	done
	: > $(GATING_DIR)/unit.sdc
	$(call equivalence_synth,$(GATING_UNIT),$(GATING_DIR)/reference,$(call unit_sources,$(GATING_RELEASE)),$(GATING_DIR)/unit.sdc,$(UNIT_LIBS),$(UNIT_LEFS))
	$(call equivalence_synth,$(GATING_UNIT),$(GATING_DIR)/current,$(call unit_sources,$(GATING_RTL)),$(GATING_DIR)/unit.sdc,$(UNIT_LIBS),$(UNIT_LEFS))

# Ports, against the release's RTL
	$(GATESYN) ref --top $(GATING_UNIT) $(foreach lib,$(UNIT_LIBS),--lib $(lib)) --findings $(GATING_DIR)/ports/in/findings.txt \
	  -o $(GATING_DIR)/ports/in/reference.v $(call unit_sources,$(GATING_RELEASE)) \
	  > $(GATING_DIR)/ports/reference.log 2>&1 || (tail -20 $(GATING_DIR)/ports/reference.log; exit 1)
	cp $(GATING_DIR)/current/$(GATING_UNIT).v $(GATING_DIR)/ports/in/netlist.v
	cp -r $(GATING_DIR)/current/hints $(GATING_DIR)/ports/in/hints
	$(call gating_cut,$(GATING_DIR)/ports/in/reference.v)
	$(call gating_cut,$(GATING_DIR)/ports/in/netlist.v)
	$(call equivalence_job,$(GATING_UNIT),$(GATING_CLOCK),$(UNIT_LIBS),-e '/^constants:/d') > $(GATING_DIR)/ports/job.yaml
	$(call equivalence_run,$(GATING_DIR)/ports)
	$(call gating_check,$(GATING_DIR)/ports)

# Registers, against the release's netlist
	cp $(GATING_DIR)/reference/$(GATING_UNIT).v $(GATING_DIR)/registers/in/reference.v
	cp $(GATING_DIR)/current/$(GATING_UNIT).v $(GATING_DIR)/registers/in/netlist.v
	$(call gating_cut,$(GATING_DIR)/registers/in/reference.v)
	$(call gating_cut,$(GATING_DIR)/registers/in/netlist.v)
	$(call equivalence_job,$(GATING_UNIT),$(GATING_CLOCK),$(UNIT_LIBS),$(unit_registers_job)) > $(GATING_DIR)/registers/job.yaml
	$(call equivalence_run,$(GATING_DIR)/registers)
	$(call gating_check,$(GATING_DIR)/registers)

# Bad inputs of the gating proof: each change of tests/faults/gating_changes.txt
# on a copy of the RTL must be refused, and so must a cut that also opens
# ren_in, which the checker passes and the pin count does not
GATING_REJECT = $(GATING_ROOT)/reject
GATING_CHANGES = tests/faults/gating_changes.txt

gating-equivalence-reject: $(EQUIVALENCE_PROGRAM) $(GATING_PROGRAM)
	rm -rf $(GATING_REJECT)
	mkdir -p $(GATING_REJECT)
	python3 $(EQUIVALENCE_PROGRAM) entries $(GATING_CHANGES) > $(GATING_REJECT)/entries.txt
	while read -r name unit expect; do \
	  mkdir -p $(GATING_REJECT)/$$name; cp -r $(GATING_RTL) $(GATING_REJECT)/$$name/rtl; \
	  python3 $(EQUIVALENCE_PROGRAM) apply $(GATING_CHANGES) $$name $(GATING_REJECT)/$$name || exit 1; \
	  grep "^$$unit " $(GATING_LIST) > $(GATING_REJECT)/$$name/units.txt || exit 1; \
	  $(MAKE) --no-print-directory gating-equivalence GATING_LIST=$(GATING_REJECT)/$$name/units.txt \
	    GATING_RTL=$(GATING_REJECT)/$$name/rtl GATING_BUILD=$(GATING_REJECT)/$$name/build < /dev/null \
	    > $(GATING_REJECT)/$$name.log 2>&1; echo $$? > $(GATING_REJECT)/$$name.status; \
	  sed "s/^/$$name: /" $(GATING_REJECT)/$$name/build/verdicts.txt; \
	done < $(GATING_REJECT)/entries.txt
	grep '^bank_store ' $(GATING_LIST) > $(GATING_REJECT)/ren_in_cut.txt
	$(MAKE) --no-print-directory gating-equivalence GATING_LIST=$(GATING_REJECT)/ren_in_cut.txt GATING_CUT_PINS='rclk wclk ren_in' \
	  GATING_BUILD=$(GATING_REJECT)/ren_in_cut > $(GATING_REJECT)/ren_in_cut.log 2>&1; echo $$? > $(GATING_REJECT)/ren_in_cut.status
	sed 's/^/ren_in_cut: /' $(GATING_REJECT)/ren_in_cut/verdicts.txt
	for name in $$(cut -d ' ' -f 1 $(GATING_REJECT)/entries.txt) ren_in_cut; do test "$$(cat $(GATING_REJECT)/$$name.status)" != 0 || exit 1; done
	grep -q '^NOT PROVED bank_store .*ports: Verdict: NOT-EQUIVALENT (exit 1)' $(GATING_REJECT)/read_in_scan_shift/build/verdicts.txt
	grep -q '^NOT PROVED meter_bank .*ports: Verdict: NOT-EQUIVALENT (exit 1)' $(GATING_REJECT)/write_row_of_neighbour/build/verdicts.txt
	grep -q '^NOT PROVED meter_bank .*registers: Verdict: NOT-EQUIVALENT (exit 1)' $(GATING_REJECT)/time_stored_inverted/build/verdicts.txt
	grep -q '^ports: EQUIVALENT, compared' $(GATING_REJECT)/time_stored_inverted/build/meter_bank.log
	grep -q '^NOT PROVED bank_store .*ports: file pins compared: 143, wanted 144' $(GATING_REJECT)/ren_in_cut/verdicts.txt
	grep -q '^ports: Verdict: EQUIVALENT (exit 0)' $(GATING_REJECT)/ren_in_cut/bank_store.log
	echo "GATING REJECT PASS: the read in scan shift, the neighbour's write row, the inverted register and the cut of ren_in were refused"
