# ECO levels

ECO_LEVELS := eco_a eco_b

.PHONY: eco-src bench-eco-a bench-eco-b function-eco-a function-eco-b

# Copy the frozen sources and apply each level's patches from eco/
eco-src:
	@for level in $(ECO_LEVELS); do $(PYTHON) scripts/eco_src.py $$level || exit 1; done

# Run each level's testbench through sign-off
bench-eco-a bench-eco-b: bench-eco-%: eco-src
	@echo "checks: lock, design and bench of ECO $*"
	signoff run signoff/itp_eco_$*.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_eco_$*

# Run each level's testbench, coverage and mutants through sign-off
function-eco-a function-eco-b: function-eco-%: eco-src
	@echo "checks: lock, design, bench, coverage and mutants of ECO $*"
	signoff run signoff/itp_eco_$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out build/signoff/function_eco_$*
