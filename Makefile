# Bianca-VLSU build

SHELL := /bin/bash
A0 := signoff/bianca_vlsu_a0.toml
B0 := signoff/bianca_vlsu_b0.toml
JOBS ?= 8

# Extra options of the sign-off runs, such as --record
SIGNOFF_ARGS ?=

.PHONY: all ci bench mutants function early model model-test check-floorplan check-floorplan-legal check-floorplan-bad signoff signoff-a0 signoff-b0 eco-budget eco-budget-bad clean \
    flow-checks flow-checks-placed

all: place

include flow/flow.mk
include scripts/verif.mk

# Checks of every landing (run by .ci/run, which runs the three groups side by side)
ci: function model-test fourstate verif-selftest flow-checks

# Bench, coverage, mutants and lock on the RTL
function:
	signoff run $(A0) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

bench:
	signoff run $(A0) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(A0) --only lock,design,bench,mutants -j 4 --out build/signoff/mutants

# Global placement, then early sign-off and the floorplan and scan targets on its database, side
# by side. The bad cases of the scan shift and layout checks outlast early sign-off by a minute at
# the end of CI's longest group, so make signoff runs them.
flow-checks: place-global
	$(MAKE) --no-print-directory -j 3 flow-checks-placed

flow-checks-placed: check-floorplan check-floorplan-bad early

scan-shift-cut: SCAN_NETLIST = $(FLOW_RESULTS)/3_3_place_gp.odb

early: place-global
	signoff run $(A0) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# Floorplan and scan targets on the globally placed database. Its cells are still off their rows,
# so the cells inside the macro halos are counted on 3_place.odb, by make signoff.
check-floorplan: place-global
	python3 scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_3_place_gp.odb --plan $(FLOW_PLAN_DIR)/plan.json

check-floorplan-legal: place
	python3 scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_place.odb --plan $(FLOW_PLAN_DIR)/plan.json --legal

# Must fail: a register-file pin moved to the south edge, a return-buffer macro turned and a row
# put inside its halo
check-floorplan-bad: place-global
	python3 scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_3_place_gp.odb --plan $(FLOW_PLAN_DIR)/plan.json \
	    --edit tests/cases/floorplan_bad.py > build/check_floorplan_bad.log 2>&1; test $$? -eq 1
	grep "FAIL pin sides" build/check_floorplan_bad.log
	grep "faces east, wanted west" build/check_floorplan_bad.log
	grep "FAIL 1 rows inside the 1.0 um macro halos" build/check_floorplan_bad.log
	grep "^check_floorplan: 3 failed$$" build/check_floorplan_bad.log
	echo "check-floorplan-bad: the bad floorplan failed as it must"

model:
	$(MAKE) -C model/murphi

model-test:
	python3 -m pytest -q model

# Every level from a clean checkout, then sign-off and the project's own scripts on both
# steppings: A0 is the routed design after its ECO stage, B0 the hold and transition ECO of A0.
# The two runs go one after the other at SIGNOFF_JOBS jobs: the RTL proof and the mutants' proofs
# take about 23 and 19 GB each, so two jobs are what fits in 48 GB. Both are run even when the
# first fails, and the target fails when either does.
SIGNOFF_JOBS ?= 2

# Wall time and peak memory of a step, for scripts/step_times.py
STEP_TIME = mkdir -p build/steps && /usr/bin/time -o build/steps/$(1).txt -f "%e s, %M kB"

signoff:
	$(call STEP_TIME,make_signoff_a0) $(MAKE) --no-print-directory signoff-a0; a0=$$?; \
	$(call STEP_TIME,make_signoff_b0) $(MAKE) --no-print-directory signoff-b0; b0=$$?; \
	python3 scripts/step_times.py; \
	echo "signoff: A0 exit status $$a0, B0 exit status $$b0"; test $$a0 -eq 0 -a $$b0 -eq 0

# Each stepping's own checks and sign-off all run, even after a failure, and the target then
# fails with the checks that failed named.
signoff-a0: eco
	@failed=""; \
	for check in fourstate check-floorplan-legal "scan-shift SCAN_NETLIST=$(FLOW_ROOT)/a0" \
	    "check-layout LAYOUT_VARIANT=a0" check-layout-bad scan-shift-cut "views VIEWS_VARIANT=a0"; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed [$$check]"; \
	done; \
	$(call STEP_TIME,signoff_run_a0) signoff run $(A0) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/a0 \
	    || failed="$$failed [signoff run]"; \
	if [ -n "$$failed" ]; then echo "signoff-a0: failed:$$failed"; exit 1; fi

signoff-b0: b0
	@failed=""; \
	for check in eco-budget eco-budget-bad "scan-shift SCAN_NETLIST=$(FLOW_ROOT)/b0" \
	    "check-layout LAYOUT_VARIANT=b0" "views VIEWS_VARIANT=b0"; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed [$$check]"; \
	done; \
	$(call STEP_TIME,signoff_run_b0) signoff run $(B0) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/b0 \
	    || failed="$$failed [signoff run]"; \
	if [ -n "$$failed" ]; then echo "signoff-b0: failed:$$failed"; exit 1; fi

# ECO budget of B0 against A0 (cell area, moves, hold buffers, SLVT share, clock wires and skew)
ECO_BUDGET := openroad -no_init -no_splash -threads 4 -exit -python scripts/eco_budget.py \
    --a0 $(FLOW_ROOT)/a0/6_final.odb --a0-spef $(FLOW_ROOT)/a0/5_eco_route.spef --sdc constraints/func.sdc

eco-budget: b0
	mkdir -p build/eco_budget/b0
	$(ECO_BUDGET) --b0 $(FLOW_ROOT)/b0/6_final.odb --b0-spef $(FLOW_ROOT)/b0/5_eco_route.spef \
	    --work build/eco_budget/b0 2>&1 | tee build/eco_budget/b0.log; test $${PIPESTATUS[0]} -eq 0

# Must fail: a copy of A0 with a clock-tree cell moved and a buffer added, and a copy with its clock
# root buffer resized, each against A0
eco-budget-bad: eco
	mkdir -p build/eco_budget/bad
	openroad -no_init -no_splash -threads 1 -exit -python tests/cases/eco_budget_bad.py \
	    $(FLOW_ROOT)/a0/6_final.odb build/eco_budget/bad/6_final.odb
	$(ECO_BUDGET) --b0 build/eco_budget/bad/6_final.odb --b0-spef $(FLOW_ROOT)/a0/5_eco_route.spef \
	    --work build/eco_budget/bad > build/eco_budget/bad.log 2>&1; test $$? -eq 1
	grep "^eco_budget: FAIL 5 " build/eco_budget/bad.log
	grep "clock-tree cell clkbuf_leaf_0_clk: " build/eco_budget/bad.log
	grep "^eco_budget:   1 added, BUFx24_ASAP7_75t_L 1$$" build/eco_budget/bad.log
	grep "^eco_budget: FAILED items 5$$" build/eco_budget/bad.log
	mkdir -p build/eco_budget/bad_root
	openroad -no_init -no_splash -threads 1 -exit -python tests/cases/eco_budget_bad_root.py \
	    $(FLOW_ROOT)/a0/6_final.odb build/eco_budget/bad_root/6_final.odb
	$(ECO_BUDGET) --b0 build/eco_budget/bad_root/6_final.odb --b0-spef $(FLOW_ROOT)/a0/5_eco_route.spef \
	    --work build/eco_budget/bad_root > build/eco_budget/bad_root.log 2>&1; test $$? -eq 1
	grep "^eco_budget: FAIL 6 clock insertion delay at the port registers: core_clk mean +[0-9.]* ps" \
	    build/eco_budget/bad_root.log
	grep "^eco_budget: FAILED items 5 6$$" build/eco_budget/bad_root.log
	echo "eco-budget-bad: the bad databases failed as they must"

clean:
	rm -rf build/flow build/signoff build/verif build/murphi build/views
