# ----------------------------------------------------------------------------
# Makefile
# Formal proofs of the counter bank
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
