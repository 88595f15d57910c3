# Chukar-BSD build
#
# Every result lands under build/ and is rebuilt from the committed files.
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/chukar.toml

.PHONY: all model cases test test-model test-flow fourstate bench unit lint signoff signoff-ci early clean \
        scan-shift scan-shift-bad

all: test

# reference model and generated test cases
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# top-level bench on the RTL, every run
bench:
	PYTHON=$(PYTHON) bash tb/run_bench.sh

unit:
	bash tests/unit/run_units.sh

# every instance port connected, every signal driven
lint:
	bash scripts/lint.sh

# four-state reset check in Icarus
fourstate:
	bash tests/fourstate/run.sh

# the guide connectivity test of the ECO's trunk-layer step, on made-up guides, and the violator report
# parser and pin lookup of the ECO's slew step, on made-up reports and a small netlist
test-flow:
	openroad -no_init -exit tests/flow/trunk_guides_test.tcl
	openroad -no_init -exit tests/flow/slew_parse_test.tcl
	openroad -no_init -exit tests/flow/slew_pin_test.tcl

# the project's test command
test: lint test-model test-flow fourstate bench

# scan shift through every chain of the final netlist, and the same check on damaged copies
scan-shift:
	bash scripts/scan_shift.sh

scan-shift-bad:
	bash tests/scan/run_bad.sh

# sign-off, function checks only
signoff-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

# the whole sign-off: the flow to GDS and the ECO on the routed database, the hand-off views, the command
# on the ECO's database, then the project's own scripts for what it doesn't measure (clock tree figures,
# trunk-layer share, SLVT share, hold buffers, utilization, scan shift) and the end-of-life timing reports
# and drop maps. Each runs even when an earlier one fails; the target fails if any of them did.
# The command runs with SIGNOFF_JOBS cores and writes its figures to runs/signoff.csv.
ECO_FINAL = build/chukar/results/asap7/chukar/eco
SIGNOFF_JOBS ?= 12
signoff: eco
	status=0; \
	$(MAKE) -j3 views || status=1; \
	$(SIGNOFF) run $(CONFIG) --record -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) report-physical PHYSICAL_RESULTS=$(ECO_FINAL) || status=1; \
	SCAN_NETLIST=$(ECO_FINAL)/6_final.v $(MAKE) scan-shift || status=1; \
	$(MAKE) -j6 timing-reports || status=1; \
	$(MAKE) ir-map || status=1; \
	exit $$status

-include flow/flow.mk
-include flow/views.mk
-include flow/reports.mk
-include flow/ir.mk

clean:
	rm -rf build/chukar build/signoff
