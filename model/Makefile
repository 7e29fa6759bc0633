# Protocol models, checked with rumur (Debian package rumur)

BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
RUMURFLAGS ?= --threads $(THREADS) --pack-state off
CFLAGS ?= -std=c11 -O2 -mcx16
MODELS := messages pipeline sweep

.NOTPARALLEL:
.PHONY: all clean sweep-reject
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.checker

all: $(MODELS:%=$(BUILD)/%.log) sweep-reject

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found: apt-get install rumur"; exit 1; }
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A log is kept only for a run without errors and with every cover reached
$(BUILD)/%.log: $(BUILD)/%.checker
	@echo "checking $*"
	@$< > $@.run; status=$$?; \
	grep -E 'cover|error|failed|undefined|states,' $@.run | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -ne 0 ]; then echo "$* failed, see $@.run"; exit 1; fi
	@mv $@.run $@

# Bad input of the sweep model: with the slot request after 64 starved cycles
# alone, the checker must find a lost visit
$(BUILD)/sweep_late.m: sweep.m | $(BUILD)
	sed 's/DUE_REQUEST: true;/DUE_REQUEST: false;/' $< > $@
	grep -q 'DUE_REQUEST: false;' $@

$(BUILD)/sweep_late.c: $(BUILD)/sweep_late.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

sweep-reject: $(BUILD)/sweep_late.checker
	@echo "checking sweep_late (must fail)"
	@$< > $(BUILD)/sweep_late.run; status=$$?; \
	grep -E 'failed|states,' $(BUILD)/sweep_late.run | sed 's/^[[:space:]]*/  /'; \
	test $$status -ne 0 && grep -qE 'a due visit is lost|at most six visits wait' $(BUILD)/sweep_late.run

clean:
	rm -rf $(BUILD)
