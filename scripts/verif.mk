# Project checks outside sign-off

SCAN_NETLIST ?= build/flow/results/asap7/bianca_vlsu/base

.PHONY: fourstate fourstate-bad scan-shift scan-shift-case scan-shift-bad verif-selftest

# No control output unknown after reset, in Icarus
fourstate:
	python3 scripts/fourstate/run.py

# Must fail: the retire unit is left out of reset
fourstate-bad:
	python3 scripts/fourstate/run.py --replace tests/cases/fourstate/clock_reset_retire_unreset.sv \
	    --build build/verif/fourstate_bad

# Shift through every chain of the stitched netlist
scan-shift:
	python3 scripts/scan_shift/run.py $(SCAN_NETLIST)

scan-shift-case:
	python3 scripts/scan_shift/run.py tests/cases/scan/scan_good.v --build build/verif/scan_good

# Must fail: chain 5 is cut and the clock gate of chain 9 ignores scan_en
scan-shift-bad:
	python3 scripts/scan_shift/run.py tests/cases/scan/scan_broken.v --build build/verif/scan_broken

# Both scripts pass their good case and fail their bad ones
verif-selftest: scan-shift-case
	mkdir -p build/verif
	$(MAKE) --no-print-directory -f scripts/verif.mk scan-shift-bad > build/verif/scan_bad.log 2>&1; test $$? -ne 0
	grep -E "^FAIL +chain 5 " build/verif/scan_bad.log
	$(MAKE) --no-print-directory -f scripts/verif.mk fourstate-bad > build/verif/fourstate_bad.log 2>&1; test $$? -ne 0
	grep -E "^FAIL +retire_valid " build/verif/fourstate_bad.log
	echo "verif-selftest: both bad inputs failed as they must"
