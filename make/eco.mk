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

# ----------------------------------------------------------------------------
# Netlist ECO on the routed database
# ----------------------------------------------------------------------------

# Each level starts from the database before it: ECO A from A0's final
# database, ECO B from ECO A's. ECO_START and ECO_PARASITICS may point a
# trial at a global-route database (ECO_PARASITICS=grt).
ECO_LEVEL ?= eco_a
ECO_WORK ?= $(FLOW_WORK)
ECO_PATCH ?= eco/$(ECO_LEVEL)/patch.v
ECO_START_eco_a := $(RESULTS)/6_final.odb
ECO_START_eco_b := $(ECO_WORK)/results/asap7/itp/eco_a/6_final.odb
ECO_START ?= $(ECO_START_$(ECO_LEVEL))
ECO_PARASITICS ?= spef
ECO_SPEF ?= $(basename $(ECO_START)).spef
ECO_RESULTS = $(ECO_WORK)/results/asap7/itp/$(ECO_LEVEL)
ECO_LOGS = $(ECO_WORK)/logs/asap7/itp/$(ECO_LEVEL)

ORFS_ECO = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/backend.mk \
	WORK_HOME=$(abspath $(ECO_WORK)) FLOW_VARIANT=$(ECO_LEVEL) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	ASAP7_USE_VT="$(ASAP7_USE_VT)" \
	NUM_CORES=4

.PHONY: eco-netlist eco-edit

# Synthesize the level's patch module to LVT cells
eco-netlist:
	@echo "eco: patch netlist of $(ECO_LEVEL) from $(ECO_PATCH)"
	$(PYTHON) scripts/eco_netlist.py $(ECO_PATCH) --level $(ECO_LEVEL) --out $(ECO_RESULTS)/patch \
		--liberty $$($(ORFS_ECO) ASAP7_USE_VT=LVT print-LIB_FILES | sed -n 's/^LIB_FILES: //p') \
		--dont-use "$(DONT_USE_CELLS)"

# Create, stitch, place and delay the patch's cells on a copy of the start
eco-edit: eco-netlist
	@echo "eco: editing $(ECO_START) for $(ECO_LEVEL)"
	ITP_ECO_STEP=edit ITP_ECO_START=$(abspath $(ECO_START)) ITP_ECO_PATCH=$(abspath $(ECO_RESULTS))/patch/patch.tcl \
		ITP_ECO_OUT=$(abspath $(ECO_RESULTS)) ITP_ECO_PARASITICS=$(ECO_PARASITICS) ITP_ECO_SPEF=$(abspath $(ECO_SPEF)) \
		ITP_ECO_DEF=$(if $(filter spef extract,$(ECO_PARASITICS)),1,0) \
		$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=eco_1_edit
	grep -E '^(eco|timing):' $(ECO_LOGS)/eco_1_edit.log

# Setup slack of each ECO's endpoints and the free sites around them, on a
# routed design with its extraction or on a global route (ROOM_SPEF= empty)
ROOM_DB ?= $(ROUTED_DB)
ROOM_SPEF ?= $(if $(filter $(ROUTED_DB),$(ROOM_DB)),$(RESULTS)/6_final.spef)

.PHONY: eco-room
eco-room:
	@echo "report: room for the ECOs in $(ROOM_DB)"
	ITP_DB=$(abspath $(ROOM_DB)) ITP_SPEF=$(if $(ROOM_SPEF),$(abspath $(ROOM_SPEF))) \
		$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/report_eco_room.tcl RUN_LOG_NAME_STEM=eco_room
