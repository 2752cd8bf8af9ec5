# Bianca-VLSU build

SHELL := /bin/bash
A0 := signoff/bianca_vlsu_a0.toml
B0 := signoff/bianca_vlsu_b0.toml
JOBS ?= 8

# Extra options of the sign-off runs, such as --record
SIGNOFF_ARGS ?=

.PHONY: all ci bench mutants function early model model-test check-floorplan check-floorplan-bad signoff signoff-b0 clean \
    flow-checks flow-checks-placed scan-shift-placed

all: place

include flow/flow.mk
include scripts/verif.mk

# Checks of every landing (run by .ci/run, which runs the three groups side by side)
ci: function model-test flow-checks

# Bench, coverage, mutants and lock on the RTL
function:
	signoff run $(A0) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

bench:
	signoff run $(A0) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(A0) --only lock,design,bench,mutants -j 4 --out build/signoff/mutants

# Placement, then the floorplan targets, the constraints before routing, the scan chains of the
# placed netlist and the project's layout checks on bad inputs, side by side
flow-checks: place
	$(MAKE) --no-print-directory -j 4 flow-checks-placed

flow-checks-placed: check-floorplan check-floorplan-bad early scan-shift-placed scan-shift-cut check-layout-bad

scan-shift-placed: place
	python3 scripts/scan_shift/run.py $(FLOW_RESULTS)/3_place.odb --build build/verif/scan_placed

scan-shift-cut: SCAN_NETLIST = $(FLOW_RESULTS)/3_place.odb

early: place
	signoff run $(A0) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

check-floorplan: place
	python3 scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_place.odb --plan $(FLOW_PLAN_DIR)/plan.json

# Must fail: a register-file pin moved to the south edge and a return-buffer macro turned
check-floorplan-bad: place
	python3 scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_place.odb --plan $(FLOW_PLAN_DIR)/plan.json \
	    --edit tests/cases/floorplan_bad.py > build/check_floorplan_bad.log 2>&1; test $$? -eq 1
	grep -q "FAIL pin sides" build/check_floorplan_bad.log
	grep -q "faces east, wanted west" build/check_floorplan_bad.log
	echo "check-floorplan-bad: the bad floorplan failed as it must"

model:
	$(MAKE) -C model/murphi

model-test:
	python3 -m pytest -q model

# Every level from a clean checkout, then sign-off and the project's own scripts: A0 is the
# routed design after its ECO stage, B0 the hold and transition ECO of A0
signoff: eco
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_WORK)/results/asap7/bianca_vlsu/a0
	$(MAKE) --no-print-directory check-layout LAYOUT_VARIANT=a0
	$(MAKE) --no-print-directory views VIEWS_VARIANT=a0
	signoff run $(A0) -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/a0

signoff-b0: b0
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_WORK)/results/asap7/bianca_vlsu/b0
	$(MAKE) --no-print-directory check-layout LAYOUT_VARIANT=b0
	$(MAKE) --no-print-directory views VIEWS_VARIANT=b0
	signoff run $(B0) -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/b0

clean:
	rm -rf build/flow build/signoff build/verif build/murphi build/views
