# ----------------------------------------------------------------------------
# Makefile
# Formal proofs of the counter bank, the head input's run reset and the
# register file clock gates
# ----------------------------------------------------------------------------

SBY  ?= sby
WORK ?= ../../build/proofs

TASKS := bound_128 bound_32 reach_24

.PHONY: all $(TASKS)
all: bound_128

# reach_24 passes when the trace reaches 24 merged drops in one entry
$(TASKS):
	mkdir -p $(WORK)
	$(SBY) -f -d $(WORK)/cnt_bank_merge_$@ cnt_bank_merge.sby $@

# The partition with and without the reset of head_in's run register.
# head_in_raw compares every output every cycle and passes when it finds the
# difference on desc_data while desc_valid is 0; head_in_valid compares data
# only with its valid and head_in_prove does so without a bound.
HEAD_IN_TASKS := head_in_raw head_in_valid head_in_prove

.PHONY: $(HEAD_IN_TASKS)
$(HEAD_IN_TASKS):
	mkdir -p $(WORK)
	$(SBY) -f -d $(WORK)/head_in_run_$(@:head_in_%=%) head_in_run.sby $(@:head_in_%=%)

# The same comparison on the cone of run: head_in, sectag_parse, sc_lookup,
# replay_check and the descriptor queue, with free units in place of
# replay_update, cnt_send and port_regs (head_in_cone.sv says why that is
# enough). head_in_cone_valid is bounded to depth 24 as head_in_valid is.
# head_in_cone_prove also compares the cone's state and closes by k-induction.
CONE_TASKS := head_in_cone_valid head_in_cone_prove

.PHONY: $(CONE_TASKS)
$(CONE_TASKS):
	mkdir -p $(WORK)
	$(SBY) -f -d $(WORK)/head_in_cone_$(@:head_in_cone_%=%) head_in_cone.sby $(@:head_in_cone_%=%)

# The gated register file wrapper against release 1.3's ungated one, with
# clocks as signals: same read data and rows in every step, by k-induction,
# with scan_en 0 (gate_scan_low) and free (gate_scan_free).
# gate_wrong_enable puts the read gate on write_enable and passes when the
# proof finds the difference.
GATE_TASKS := gate_scan_low gate_scan_free gate_wrong_enable

.PHONY: $(GATE_TASKS)
$(GATE_TASKS):
	mkdir -p $(WORK)
	$(SBY) -f -d $(WORK)/regfile_gate_$(@:gate_%=%) regfile_gate.sby $(@:gate_%=%)
