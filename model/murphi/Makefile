# Protocol models of the bucket engine

SHELL := /bin/bash

BUILD   ?= ../../build/murphi
THREADS ?= 3
LIMIT   ?= 300

MODELS = bucket_messages bucket_pipeline
RUMUR_FLAGS = --deadlock-detection stuttering --threads $(THREADS)
MODEL_CFLAGS = -O2 -mcx16

.PHONY: all mutants clean

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or any reported error fails the run
$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 30 $(BUILD)/$*.log; exit 1; }
	@grep -q "No error found" $(BUILD)/$*.log
	@grep "states," $(BUILD)/$*.log | tee $@

# Known faults: model, MUTANT value and the error its model must report
define MUTANTS
bucket_messages 1 deadlock
bucket_messages 2 slot read before its row was written
bucket_pipeline 1 deadlock
bucket_pipeline 2 deadlock
bucket_pipeline 3 unread row overwritten
bucket_pipeline 4 slot read before its row was written
endef
export MUTANTS

# Every known fault must be reported with its own error
mutants: | $(BUILD)
	@fail=0; \
	while read -r model value expect; do \
	  name=$(BUILD)/$$model.mutant$$value; \
	  sed "s/^  MUTANT : 0;/  MUTANT : $$value;/" $$model.m > $$name.m; \
	  rumur $(RUMUR_FLAGS) --output $$name.c $$name.m > /dev/null || exit 1; \
	  $(CC) $(MODEL_CFLAGS) -o $$name.bin $$name.c -lpthread || exit 1; \
	  timeout $(LIMIT) $$name.bin > $$name.log 2>&1; \
	  if grep -q "^	$$expect" $$name.log; then \
	    echo "$$model mutant $$value: reported: $$expect"; \
	  else \
	    echo "$$model mutant $$value: NOT reported: $$expect"; fail=1; \
	  fi; \
	done <<< "$$MUTANTS"; \
	exit $$fail

clean:
	rm -rf $(BUILD)
