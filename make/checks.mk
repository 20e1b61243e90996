# Function checks and CI

SIGNOFF_CORES ?= 4
PYTHON ?= python3
PLACED_DB ?= build/flow/results/asap7/itp/base/3_place.odb

.PHONY: bench function model-test fourstate scan-sim scan-sim-test vt-mix vt-mix-test ci ci-function ci-flow-job

# Run the testbench through sign-off
bench:
	@echo "checks: lock, design and bench"
	signoff run signoff/itp.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# Run the testbench, coverage and mutants through sign-off
function:
	@echo "checks: lock, design, bench, coverage and mutants"
	signoff run signoff/itp.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# Test the reference model and the macro models
model-test:
	@echo "checks: reference model and macro pins"
	$(PYTHON) -m pytest -q tests/test_model.py
	$(PYTHON) tests/test_macro_pins.py

# Run the RTL from unknown flip-flops and check no control output stays unknown
fourstate:
	@echo "checks: four-state start-up simulation"
	$(PYTHON) scripts/fourstate_sim.py
	$(PYTHON) -m pytest -q tests/test_fourstate.py

# Shift a pattern through every scan chain of the placed netlist
scan-sim:
	@echo "checks: scan shift simulation of $(PLACED_DB)"
	$(PYTHON) scripts/scan_shift_sim.py --odb $(PLACED_DB) --work build/scan

# See the scan simulation fail on a chain with an open scan input
scan-sim-test:
	@echo "checks: scan shift simulation of a broken chain, which must fail"
	! $(PYTHON) scripts/scan_shift_sim.py --odb $(PLACED_DB) --damage tests/cases/broken_chain.tcl --work build/scan-broken

# Hold the placed design to the SLVT share of the requirements
SLVT_LIMIT_PCT ?= 28

vt-mix:
	@echo "checks: Vt mix of $(PLACED_DB)"
	ITP_DB=$(PLACED_DB) ITP_SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) openroad -no_splash -threads 1 -exit scripts/vt_mix.tcl

# See the Vt check fail on a limit that the design cannot meet
vt-mix-test:
	@echo "checks: Vt mix against a 1% limit, which must fail"
	! $(MAKE) --no-print-directory vt-mix SLVT_LIMIT_PCT=1

# Run the function checks beside the flow, then the quick tests. The two
# jobs are started from the shell, because a jobserver would reach the flow's
# own make and run its stages out of order.
ci:
	@echo "ci: function checks and flow side by side"
	@mkdir -p build
	$(MAKE) --no-print-directory ci-function > build/ci-function.log 2>&1 & function_job=$$!; \
	$(MAKE) --no-print-directory ci-flow-job; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	echo "ci: function checks, log build/ci-function.log"; \
	cat build/ci-function.log; \
	echo "ci: flow exit $$flow_status, function checks exit $$function_status"; \
	test $$flow_status -eq 0 && test $$function_status -eq 0
	$(MAKE) --no-print-directory model-test fourstate vt-mix vt-mix-test flow-test

ci-function:
	$(MAKE) --no-print-directory function SIGNOFF_CORES=4
	$(MAKE) --no-print-directory bench-eco-a bench-eco-b SIGNOFF_CORES=4

ci-flow-job:
	$(MAKE) --no-print-directory ci-flow NUM_CORES=10
	$(MAKE) --no-print-directory ci-eco-early

# Splice each ECO's patch into the netlist of the level before it, and hold
# the result's constraints to the limits with an early sign-off run
ECO_EARLY_WORK := build/eco_netlist

.PHONY: ci-eco-early
ci-eco-early: eco-src
	@for level in $(ECO_LEVELS); do \
		$(MAKE) --no-print-directory eco-apply-netlist ECO_LEVEL=$$level ECO_WORK=$(ECO_EARLY_WORK) || exit 1; \
		echo "ci: early sign-off of $$level"; \
		signoff run signoff/itp_$$level.toml --early $(ECO_EARLY_WORK)/results/asap7/itp/$$level/eco_netlist.v \
			-j 4 --out build/signoff/early_$$level || exit 1; \
	done
