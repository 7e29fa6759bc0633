# Protocol models, checked with rumur (Debian package rumur)

BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
RUMURFLAGS ?= --threads $(THREADS) --pack-state off
CFLAGS ?= -std=c11 -O2 -mcx16
MODELS := messages pipeline

.NOTPARALLEL:
.PHONY: all clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.checker

all: $(MODELS:%=$(BUILD)/%.log)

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

clean:
	rm -rf $(BUILD)
