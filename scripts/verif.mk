# Project checks outside sign-off

SCAN_NETLIST ?= build/flow/results/asap7/bianca_vlsu/base
SCAN_CUT_BUILD ?= build/verif/scan_cut

.PHONY: fourstate fourstate-bad scan-shift scan-shift-case scan-shift-bad scan-shift-cut verif-selftest

# No control output unknown after reset, in Icarus
fourstate:
	python3 scripts/fourstate/run.py

# Must fail: the retire unit is left out of reset
fourstate-bad:
	python3 scripts/fourstate/run.py --replace tests/cases/fourstate/clock_reset_retire_unreset.sv \
	    --build build/verif/fourstate_bad

# Shift through every chain of the final netlist (6_final.v, else written from 6_final.odb)
scan-shift:
	python3 scripts/scan_shift/run.py $(SCAN_NETLIST)

scan-shift-case:
	python3 scripts/scan_shift/run.py tests/cases/scan/scan_good.v --build build/verif/scan_good \
	    --max-spread 3 --synchronized sync_in

# Must fail: chain 5 is cut, the clock gate of chain 9 ignores scan_en and a synchronizer heads chain 3
scan-shift-bad:
	python3 scripts/scan_shift/run.py tests/cases/scan/scan_broken.v --build build/verif/scan_broken \
	    --max-spread 3 --synchronized sync_in

# Must fail on chains 5 and 11 of a copy of the real netlist: chain 5 cut in the middle, and one
# flop of chain 11 out of shift (SE tied low), which only the simulation can see
scan-shift-cut:
	mkdir -p $(SCAN_CUT_BUILD)
	python3 tests/cases/scan/cut_chain.py $(SCAN_NETLIST) --out $(SCAN_CUT_BUILD)/cut.v --cut 5 --hold 11
	python3 scripts/scan_shift/run.py $(SCAN_CUT_BUILD)/cut.v --build $(SCAN_CUT_BUILD) \
	    > $(SCAN_CUT_BUILD).log 2>&1; test $$? -eq 1
	grep -E "^FAIL +chain 5 +chain stops after .*no delay of scan_in explains scan_out" $(SCAN_CUT_BUILD).log
	grep -E "^FAIL +chain 11 +traced [0-9]+ flops, but no delay of scan_in explains scan_out" $(SCAN_CUT_BUILD).log
	test $$(grep -cE "^PASS +chain [0-9]+ " $(SCAN_CUT_BUILD).log) -eq 14
	echo "scan-shift-cut: the broken chains failed as they must, the other 14 passed"

# Both scripts pass their good case and fail their bad ones
verif-selftest: scan-shift-case
	mkdir -p build/verif
	$(MAKE) --no-print-directory -f scripts/verif.mk scan-shift-bad > build/verif/scan_bad.log 2>&1; test $$? -ne 0
	grep -E "^FAIL +chain 5 " build/verif/scan_bad.log
	grep -E "^FAIL +synchronizers +chain3_flop0 \(sync_in\) is the first flop of chain 3" build/verif/scan_bad.log
	$(MAKE) --no-print-directory -f scripts/verif.mk fourstate-bad > build/verif/fourstate_bad.log 2>&1; test $$? -ne 0
	grep -E "^FAIL +retire_valid " build/verif/fourstate_bad.log
	python3 scripts/step_times.py --logs tests/cases/step_times --steps tests/cases/step_times/steps base \
	    > build/verif/step_times_bad.log 2>&1; test $$? -ne 0
	grep -E "^step_times: FAIL no time line in .*/base/3_3_place_gp.log$$" build/verif/step_times_bad.log
	echo "verif-selftest: the three bad inputs failed as they must"

# Layout targets that sign-off does not measure, on the final database by default
LAYOUT_VARIANT ?= $(or $(FLOW_VARIANT),base)
LAYOUT_ODB ?= build/flow/results/asap7/bianca_vlsu/$(LAYOUT_VARIANT)/6_final.odb
LAYOUT_SPEF ?=
LAYOUT_SOURCE ?= build/flow/results/asap7/bianca_vlsu/$(LAYOUT_VARIANT)/3_3_place_gp.odb
# The ECO variants a0 and b0 keep the floorplan of base
LAYOUT_PLAN ?= build/flow/plan/$(if $(filter a0 b0,$(LAYOUT_VARIANT)),base,$(LAYOUT_VARIANT))/plan.json
LAYOUT_BAD ?= build/verif/layout/bad

.PHONY: check-layout check-layout-bad

check-layout:
	python3 scripts/check_layout.py --odb $(LAYOUT_ODB) --plan $(LAYOUT_PLAN) $(if $(LAYOUT_SPEF),--spef-dir $(LAYOUT_SPEF)) \
	    --work build/verif/layout/$(LAYOUT_VARIANT)

# Must fail: no database; a damaged copy of the placed database;
# its clock reports, one without its register section and one with a line that cannot be read
check-layout-bad:
	rm -rf $(LAYOUT_BAD)
	mkdir -p $(LAYOUT_BAD)/reports
	python3 scripts/check_layout.py --odb $(LAYOUT_BAD)/none.odb --work $(LAYOUT_BAD)/none \
	    > $(LAYOUT_BAD)/none.log 2>&1; test $$? -eq 1
	grep -E "^FAIL database: no file" $(LAYOUT_BAD)/none.log
	openroad -no_init -no_splash -exit -threads 1 -python scripts/layout/bad_database.py \
	    --odb $(LAYOUT_SOURCE) --plan $(LAYOUT_PLAN) --out $(LAYOUT_BAD)/bad.odb --out-plan $(LAYOUT_BAD)/plan.json
	python3 scripts/check_layout.py --odb $(LAYOUT_BAD)/bad.odb --plan $(LAYOUT_BAD)/plan.json \
	    --work $(LAYOUT_BAD)/damaged > $(LAYOUT_BAD)/damaged.log 2>&1; test $$? -eq 1
	grep -E "^FAIL outline: die .* core height / width 1\.0000" $(LAYOUT_BAD)/damaged.log
	grep -E "^FAIL outline: die and core where the plan puts them" $(LAYOUT_BAD)/damaged.log
	grep -E "^FAIL utilization" $(LAYOUT_BAD)/damaged.log
	grep -E "^FAIL SLVT" $(LAYOUT_BAD)/damaged.log
	grep -E "^FAIL pin sides: 2 of" $(LAYOUT_BAD)/damaged.log
	grep -E "^FAIL south edge: 1 ports \(issue_valid\)" $(LAYOUT_BAD)/damaged.log
	grep -E "^FAIL M7 bands: .* cover" $(LAYOUT_BAD)/damaged.log
	grep -E "^FAIL M7 bands: 1 of [0-9]+ without their routing blockage" $(LAYOUT_BAD)/damaged.log
	grep -E "^FAIL M7 bands: 2 signal shapes inside" $(LAYOUT_BAD)/damaged.log
	grep -E "^FAIL M7 bands: 1 supply shapes" $(LAYOUT_BAD)/damaged.log
	grep -E "^0 passed, 10 failed$$" $(LAYOUT_BAD)/damaged.log
	cp $(LAYOUT_BAD)/damaged/clock_*.rpt $(LAYOUT_BAD)/reports
	sed -i '/^registers$$/d' $(LAYOUT_BAD)/reports/clock_slow.rpt
	sed -i '/^registers$$/a core_clk 290.1 late in u_stray/CLK' $(LAYOUT_BAD)/reports/clock_fast.rpt
	python3 scripts/check_layout.py --odb $(LAYOUT_BAD)/bad.odb --plan $(LAYOUT_BAD)/plan.json --reuse \
	    --work $(LAYOUT_BAD)/reports > $(LAYOUT_BAD)/reports.log 2>&1; test $$? -eq 1
	grep -E "^FAIL clock slow: report .* no section registers end" $(LAYOUT_BAD)/reports.log
	grep -E "^FAIL clock fast: report .* has 1 unread lines" $(LAYOUT_BAD)/reports.log
	echo "check-layout-bad: every bad input failed as it must"
