# Murphi models of the tag ring

SHELL := /bin/bash
BUILD ?= ../../build/murphi
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -O2 -mcx16
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering --colour off

MODELS := ports tag_tracker

.PHONY: all check seeded clean

all: check

check: $(MODELS:%=$(BUILD)/%.pass)

# Generate, compile and run one verifier. The verifier exits non-zero on a
# failed property or deadlock; a time-out or a missing summary also fails.
$(BUILD)/%.pass: %.m Makefile
	@mkdir -p $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "murphi: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@echo "murphi: $*: generating and compiling the verifier"
	@$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	@$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "murphi: $*: checking ($(THREADS) threads, limit $(TIME_LIMIT) s)"
	@rm -f $@
	@timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(BUILD)/$*.log | sed 's/^[[:space:]]*//; s/\.$$//'); \
	if [ $$status -eq 124 ]; then \
	  echo "murphi: $*: FAIL, time limit of $(TIME_LIMIT) s reached"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log || [ -z "$$summary" ]; then \
	  grep -A3 'error trace for' $(BUILD)/$*.log | sed 's/^/murphi: /'; \
	  echo "murphi: $*: FAIL (exit $$status), trace in $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "murphi: $*: pass, $$summary"; \
	echo "$$summary" > $@

# Remove the squash of a tag allocated in the trim cycle, in a copy, and
# require the pipeline model to find the element written beyond the trimmed
# vector length.
seeded: tag_tracker.m
	@mkdir -p $(BUILD)
	@sed 's/^      if u.tag\[t\].slot = u.trim.slot then$$/      if false then/' $< > $(BUILD)/seeded_r9.m
	@if cmp -s $< $(BUILD)/seeded_r9.m; then echo "murphi: seeded: the R9 squash was not found in $<"; exit 1; fi
	@echo "murphi: seeded: tag tracker without the trim-cycle squash"
	@$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/seeded_r9.c $(BUILD)/seeded_r9.m
	@$(CC) $(CFLAGS) -o $(BUILD)/seeded_r9 $(BUILD)/seeded_r9.c -lpthread
	@timeout $(TIME_LIMIT) $(BUILD)/seeded_r9 > $(BUILD)/seeded_r9.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'element beyond the trimmed vector length' $(BUILD)/seeded_r9.log; then \
	  echo "murphi: seeded: caught, $$(grep -E '^[[:space:]]*[0-9]+ states, ' $(BUILD)/seeded_r9.log | sed 's/^[[:space:]]*//')"; \
	else \
	  echo "murphi: seeded: FAIL, the seeded bug was not reported (exit $$status)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
