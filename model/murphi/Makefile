# Protocol models of the bucket engine

SHELL := /bin/bash

BUILD   ?= ../../build/murphi
THREADS ?= 3
LIMIT   ?= 300

# Each configuration is a model file with its WRAP setting
CONFIGS = bucket_messages bucket_messages_wrap bucket_pipeline bucket_pipeline_wrap
RUMUR_FLAGS = --deadlock-detection stuttering --threads $(THREADS)
MODEL_CFLAGS = -O2 -mcx16

.PHONY: all mutants clean

all: $(CONFIGS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

# A setting that sed cannot find fails the build
$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%_wrap.m: %.m | $(BUILD)
	sed "s/^  WRAP   : 0;/  WRAP   : 1;/" $< > $@
	grep -q "^  WRAP   : 1;" $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or any reported error fails the run
$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 30 $(BUILD)/$*.log; exit 1; }
	@grep -q "No error found" $(BUILD)/$*.log
	@grep "states," $(BUILD)/$*.log | tee $@

# Known faults: configuration, MUTANT value and the error its model must report
define MUTANTS
bucket_messages 1 deadlock
bucket_messages 2 slot read before its row was written
bucket_pipeline 1 deadlock
bucket_pipeline 2 deadlock
bucket_pipeline 3 unread row overwritten
bucket_pipeline 4 slot read before its row was written
bucket_pipeline_wrap 5 unread row overwritten
endef
export MUTANTS

# Every known fault must be reported with its own error
mutants: $(CONFIGS:%=$(BUILD)/%.m)
	@fail=0; \
	while read -r config value expect; do \
	  name=$(BUILD)/$$config.mutant$$value; \
	  sed "s/^  MUTANT : 0;/  MUTANT : $$value;/" $(BUILD)/$$config.m > $$name.m; \
	  grep -q "^  MUTANT : $$value;" $$name.m || exit 1; \
	  rumur $(RUMUR_FLAGS) --output $$name.c $$name.m > /dev/null || exit 1; \
	  $(CC) $(MODEL_CFLAGS) -o $$name.bin $$name.c -lpthread || exit 1; \
	  timeout $(LIMIT) $$name.bin > $$name.log 2>&1; \
	  if grep -q "^	$$expect" $$name.log; then \
	    echo "$$config mutant $$value: reported: $$expect"; \
	  else \
	    echo "$$config mutant $$value: NOT reported: $$expect"; fail=1; \
	  fi; \
	done <<< "$$MUTANTS"; \
	exit $$fail

clean:
	rm -rf $(BUILD)
