# ----------------------------------------------------------------------------
# Makefile
# Build and run the Murphi protocol models
# ----------------------------------------------------------------------------

BUILD   := ../../build/model
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  := -std=c11 -O2 -mcx16
THREADS ?= 2
TIMEOUT ?= 300

RUNS := messages window_pipeline window_pipeline_writes

.PHONY: all clean
.SECONDARY:

all: $(RUNS:%=$(BUILD)/%.pass)

# ----------------------------------------------------------------------------
# Model sources
# ----------------------------------------------------------------------------

INCLUDE := sed -e '/^-- include msrx_sizes.m$$/r msrx_sizes.m' \
               -e '/^-- include msrx_common.m$$/r msrx_common.m'

$(BUILD)/messages.m: msrx_messages.m msrx_sizes.m msrx_common.m | $(BUILD)
	$(INCLUDE) $< > $@

$(BUILD)/window_pipeline.m: msrx_window_pipeline.m msrx_sizes.m msrx_common.m | $(BUILD)
	$(INCLUDE) $< > $@

# The pipeline model runs a second time with one head fewer and one more
# window write, the smallest size at which a write is refused.
$(BUILD)/window_pipeline_writes.m: msrx_window_pipeline.m msrx_sizes.m msrx_common.m | $(BUILD)
	$(INCLUDE) -e 's/^  HEADS         : .*/  HEADS         : 2;/' \
	    -e 's/^  CFG_REQUESTS  : .*/  CFG_REQUESTS  : 3;/' $< > $@
	grep -q '^  HEADS         : 2;' $@
	grep -q '^  CFG_REQUESTS  : 3;' $@

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

DEADLOCK_messages               := stuck
DEADLOCK_window_pipeline        := off
DEADLOCK_window_pipeline_writes := off

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) \
	    --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only on exit 0 with the verifier's own closing status, so a
# time-out, a crash or an unhit cover fails.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	/usr/bin/time -f 'wall %e s, memory %M KB' -o $(BUILD)/$*.time \
	    timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E '^[[:space:]]+[0-9]+ states' $(BUILD)/$*.log | tail -1 > $@
	cat $(BUILD)/$*.time >> $@
	@echo "$*: $$(tr '\n' ' ' < $@)"

clean:
	rm -f $(RUNS:%=$(BUILD)/%.m) $(RUNS:%=$(BUILD)/%.c) \
	    $(RUNS:%=$(BUILD)/%.verifier) $(RUNS:%=$(BUILD)/%.log) \
	    $(RUNS:%=$(BUILD)/%.time) $(RUNS:%=$(BUILD)/%.pass)
