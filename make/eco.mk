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
# trial at a global-route database (ECO_PARASITICS=grt), or at a routed one
# without its SPEF (ECO_PARASITICS=extract). The trial of the engine on a
# routed A0 takes ECO_LEVEL=eco_trial, ECO_PATCH=tests/cases/eco_trial_counter.v,
# ECO_START= a copy of 5_route.odb, ECO_PARASITICS=extract and an ECO_WORK
# of its own.
ECO_LEVEL ?= eco_a
ECO_WORK ?= $(FLOW_WORK)
ECO_PATCH ?= eco/$(ECO_LEVEL)/patch.v
ECO_START_eco_a := $(RESULTS)/6_final.odb
ECO_START_eco_b := $(ECO_WORK)/results/asap7/itp/eco_a/6_final.odb
ECO_START ?= $(ECO_START_$(ECO_LEVEL))
ECO_PARASITICS ?= spef
ECO_SPEF ?= $(basename $(ECO_START)).spef
ECO_START_SDC ?= $(basename $(ECO_START)).sdc
ECO_CORES ?= 4
# Cells that the edit holds in place (flow/eco_patch.tcl): ECO B's gates at
# the flip-flops whose D pins they drive and its buffers at the A0 drivers
# that they tap. ECO A's cells all relax to their nets, as when it met
# timing in run eco_a-5; holding its D-pin gates at their flip-flops read
# 9 ps worse on placement estimates in a trial.
ECO_HOLD_eco_a :=
ECO_HOLD_eco_b := flops taps
ECO_HOLD ?= $(ECO_HOLD_$(ECO_LEVEL))
ECO_RESULTS = $(ECO_WORK)/results/asap7/itp/$(ECO_LEVEL)
ECO_LOGS = $(ECO_WORK)/logs/asap7/itp/$(ECO_LEVEL)

ORFS_ECO = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/backend.mk \
	WORK_HOME=$(abspath $(ECO_WORK)) FLOW_VARIANT=$(ECO_LEVEL) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	ASAP7_USE_VT="$(ASAP7_USE_VT)" \
	NUM_CORES=$(ECO_CORES)

.PHONY: eco-netlist eco-edit eco-route-held eco-held-check eco-held-check-test eco-vt-level eco-vt-level-test \
	eco-final eco-report

# Synthesize the level's patch module to LVT cells
eco-netlist:
	@echo "eco: patch netlist of $(ECO_LEVEL) from $(ECO_PATCH)"
	$(PYTHON) scripts/eco_netlist.py $(ECO_PATCH) --level $(ECO_LEVEL) --out $(ECO_RESULTS)/patch \
		--liberty $$($(ORFS_ECO) ASAP7_USE_VT=LVT print-LIB_FILES | sed -n 's/^LIB_FILES: //p') \
		--dont-use "$(DONT_USE_CELLS)"

# Splice the level's patch into the netlist before it, for the equivalence
# check against the patched RTL: A0's synthesized netlist for ECO A, and
# ECO A's result for ECO B
ECO_NETLIST_START_eco_a := $(RESULTS)/1_2_yosys.v
ECO_NETLIST_START_eco_b := $(ECO_WORK)/results/asap7/itp/eco_a/eco_netlist.v
ECO_NETLIST_START ?= $(ECO_NETLIST_START_$(ECO_LEVEL))

.PHONY: eco-apply-netlist
eco-apply-netlist: eco-netlist
	@echo "eco: netlist of $(ECO_LEVEL) from $(ECO_NETLIST_START)"
	$(PYTHON) scripts/eco_apply_netlist.py $(ECO_NETLIST_START) $(ECO_RESULTS)/patch/patch.json \
		--out $(ECO_RESULTS)/eco_netlist.v --report $(ECO_RESULTS)/eco_netlist.json

# Create, stitch, place and delay the patch's cells on a copy of the start.
# With ECO_PARASITICS=extract the start is extracted in a session of its
# own first, and the edit reads that SPEF.
ECO_EDIT_PARASITICS = $(if $(filter extract,$(ECO_PARASITICS)),spef,$(ECO_PARASITICS))
ECO_EDIT_SPEF = $(if $(filter extract,$(ECO_PARASITICS)),$(ECO_RESULTS)/eco.spef,$(ECO_SPEF))

eco-edit: eco-netlist
ifeq ($(ECO_PARASITICS),extract)
	@echo "eco: extracting $(ECO_START)"
	ITP_ECO_STEP=extract ITP_ECO_START=$(abspath $(ECO_START)) ITP_ECO_OUT=$(abspath $(ECO_RESULTS)) \
		$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=eco_0_extract
endif
	@echo "eco: editing $(ECO_START) for $(ECO_LEVEL)"
	ITP_ECO_STEP=edit ITP_ECO_START=$(abspath $(ECO_START)) ITP_ECO_PATCH=$(abspath $(ECO_RESULTS))/patch/patch.tcl \
		ITP_ECO_HOLD="$(ECO_HOLD)" \
		ITP_ECO_OUT=$(abspath $(ECO_RESULTS)) ITP_ECO_PARASITICS=$(ECO_EDIT_PARASITICS) \
		ITP_ECO_SPEF=$(abspath $(ECO_EDIT_SPEF)) ITP_ECO_DEF=$(if $(filter spef,$(ECO_EDIT_PARASITICS)),1,0) \
		$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=eco_1_edit
	grep -E '^(eco|timing):' $(ECO_LOGS)/eco_1_edit.log

# Slew and capacitance repair of a routed database (flow/eco_drv.tcl): the
# start is extracted in a session of its own, then edited. ECO_DRV_HOLD=1
# repairs hold too, and ECO_DRV_CLUSTER=1 moves a nearer load behind the
# buffer when it is nearer the buffer's aim than the driver (both on in the
# ECO levels).
ECO_DRV_HOLD ?= 0
ECO_DRV_CLUSTER ?= 0
.PHONY: eco-drv-edit
eco-drv-edit:
	@echo "eco: extracting $(ECO_START)"
	ITP_ECO_STEP=extract ITP_ECO_START=$(abspath $(ECO_START)) ITP_ECO_OUT=$(abspath $(ECO_RESULTS)) \
		$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=eco_0_extract
	@echo "eco: slew and capacitance repair of $(ECO_START)"
	ITP_ECO_START=$(abspath $(ECO_START)) ITP_ECO_OUT=$(abspath $(ECO_RESULTS)) \
		ITP_ECO_SPEF=$(abspath $(ECO_RESULTS))/eco.spef ITP_DRV_PREFIX=$(ECO_LEVEL)_ ITP_DRV_HOLD=$(ECO_DRV_HOLD) \
		ITP_DRV_CLUSTER=$(ECO_DRV_CLUSTER) $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_drv.tcl RUN_LOG_NAME_STEM=eco_1_drv
	grep -E '^(eco_drv|timing):' $(ECO_LOGS)/eco_1_drv.log

# Route the touched nets with every other wire held, in sessions that read
# the edit's DEF, and hold the other wires to the start's. Each route session
# writes its design and ends, and eco-route-check then checks the routed area
# in a session of its own. A round whose check finds a marker between a new
# wire and a held one releases the held net to the next round; the last of
# ECO_ROUTE_ROUNDS keeps what it has.
ECO_ROUTE_ROUNDS ?= 4

# With ECO_ROUTE_REGIONS above 1 the nets are routed in that many vertical
# strips, one session each, in place of the rounds
ECO_ROUTE_REGIONS ?= 1

ECO_ROUTE_SESSION = ITP_ECO_OUT=$(abspath $(ECO_RESULTS)) $(ORFS_ECO)

eco-route-held:
	@echo "eco: routing the touched nets of $(ECO_LEVEL)"
	rm -f $(ECO_RESULTS)/released_nets.txt $(ECO_RESULTS)/eco_route.odb $(ECO_RESULTS)/eco_route.def \
		$(ECO_RESULTS)/routed_by_region.txt $(ECO_RESULTS)/region_bounds.txt $(ECO_RESULTS)/eco_route_region_*.* \
		$(ECO_RESULTS)/released_region_*.txt $(ECO_RESULTS)/eco_route_round_*.* $(ECO_RESULTS)/eco_route_touched_*.txt
ifneq ($(ECO_ROUTE_REGIONS),1)
	for region in $$(seq 0 $$(($(ECO_ROUTE_REGIONS) - 1))); do \
		ITP_ECO_REGIONS=$(ECO_ROUTE_REGIONS) ITP_ECO_REGION=$$region ITP_ECO_ROUND=$$region \
			$(ECO_ROUTE_SESSION) DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION) \
			run RUN_SCRIPT=$(CURDIR)/flow/eco_route_held.tcl RUN_LOG_NAME_STEM=eco_2_route_region_$$region || exit 1; \
		grep -E '^eco_route:' $(ECO_LOGS)/eco_2_route_region_$$region.log; \
		$(MAKE) --no-print-directory eco-route-check ECO_ROUTE_ROUND=$$region ECO_ROUTE_LAST_ROUND=0 \
			ECO_ROUTE_REGION=$$region || exit 1; \
	done
else
	for round in $$(seq 0 $$(($(ECO_ROUTE_ROUNDS) - 1))); do \
		ITP_ECO_ROUND=$$round $(ECO_ROUTE_SESSION) DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION) \
			run RUN_SCRIPT=$(CURDIR)/flow/eco_route_held.tcl RUN_LOG_NAME_STEM=eco_2_route_$$round || exit 1; \
		grep -E '^eco_route:' $(ECO_LOGS)/eco_2_route_$$round.log; \
		$(MAKE) --no-print-directory eco-route-check ECO_ROUTE_ROUND=$$round \
			ECO_ROUTE_LAST_ROUND=$$(($(ECO_ROUTE_ROUNDS) - 1)) || exit 1; \
		if [ -f $(ECO_RESULTS)/eco_route.odb ]; then break; fi; \
	done
endif
	test -f $(ECO_RESULTS)/eco_route.odb
	$(MAKE) --no-print-directory eco-held-check ECO_HELD_DEF=$(ECO_RESULTS)/eco_route.def

# Check the area of one route session in a session of its own, and pass the
# held nets next to markers on, or keep the route as the result
ECO_ROUTE_ROUND ?= 0
ECO_ROUTE_LAST_ROUND ?= 0
ECO_ROUTE_REGION ?= 0

.PHONY: eco-route-check
eco-route-check:
	@echo "checks: routed area of round $(ECO_ROUTE_ROUND) of $(ECO_LEVEL)"
	ITP_ECO_REGIONS=$(ECO_ROUTE_REGIONS) ITP_ECO_REGION=$(ECO_ROUTE_REGION) ITP_ECO_ROUND=$(ECO_ROUTE_ROUND) \
		ITP_ECO_LAST_ROUND=$(ECO_ROUTE_LAST_ROUND) $(ECO_ROUTE_SESSION) \
		run RUN_SCRIPT=$(CURDIR)/flow/eco_route_check.tcl RUN_LOG_NAME_STEM=eco_2_check_$(ECO_ROUTE_ROUND)
	grep -E '^eco_route:' $(ECO_LOGS)/eco_2_check_$(ECO_ROUTE_ROUND).log

# Compare every wire that the ECO did not route again with the start's
ECO_HELD_DEF ?= $(ECO_RESULTS)/6_final.def

eco-held-check:
	@echo "checks: held wires of $(ECO_HELD_DEF)"
	ITP_ECO_HELD_START=$(ECO_RESULTS)/eco_start.def ITP_ECO_HELD_RESULT=$(ECO_HELD_DEF) \
		ITP_ECO_HELD_TOUCHED=$(ECO_RESULTS)/touched_nets_routed.txt ITP_ECO_HELD_REMOVED=$(ECO_RESULTS)/removed_nets.txt \
		openroad -no_splash -no_init -threads 1 -exit flow/eco_held_check.tcl

# See the held-wire check fail on a held wire moved by one track
eco-held-check-test:
	@echo "checks: held wires with one of them moved, which must fail"
	$(PYTHON) tests/cases/held_wire_moved.py $(ECO_HELD_DEF) $(ECO_RESULTS)/held_wire_moved.def \
		$(ECO_RESULTS)/touched_nets_routed.txt
	! $(MAKE) --no-print-directory eco-held-check ECO_HELD_DEF=$(ECO_RESULTS)/held_wire_moved.def

# Threshold-voltage swaps off the clock network, on the extracted route
eco-vt-level:
	@echo "eco: threshold-voltage swaps of $(ECO_LEVEL)"
	ITP_ECO_OUT=$(abspath $(ECO_RESULTS)) $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_level_vt.tcl \
		RUN_LOG_NAME_STEM=eco_3_vt
	grep -E '^(eco_level_vt|tree|timing):' $(ECO_LOGS)/eco_3_vt.log

# See the swap step refuse a swapped clock buffer. It writes nothing.
eco-vt-level-test:
	@echo "checks: threshold-voltage swaps with a clock buffer swapped, which must fail"
	if ITP_ECO_VT_FAULT=1 ITP_ECO_OUT=$(abspath $(ECO_RESULTS)) $(ORFS_ECO) run \
		RUN_SCRIPT=$(CURDIR)/flow/eco_level_vt.tcl RUN_LOG_NAME_STEM=eco_3_vt_test; then \
		echo "eco-vt-level-test: the step passed a swapped clock buffer"; exit 1; fi
	grep -E 'eco_level_vt: .* changed from .*_ASAP7_75t_L to' $(ECO_LOGS)/eco_3_vt_test.log

# Extraction, final report, netlist, DEF, SPEF and GDS of the level, as
# 6_final.* in its results folder, and the held wires checked once more.
# ECO_FINAL_DB names the database after the level's repair where it made one.
ECO_FINAL_DB ?= $(ECO_RESULTS)/eco_vt.odb

eco-final:
	@echo "eco: final report and GDS of $(ECO_LEVEL) from $(ECO_FINAL_DB)"
	cp $(ECO_FINAL_DB) $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO) do-6_final.sdc do-6_report
	grep -E '^(tree|timing):' $(ECO_LOGS)/6_report.log
	$(ORFS_ECO) do-gds
	$(MAKE) --no-print-directory eco-held-check ECO_HELD_DEF=$(ECO_RESULTS)/6_final.def

# Timing and clock figures of any routed database, for the drift of a step.
# The database is extracted unless ECO_REPORT_SPEF names a SPEF of it.
ECO_REPORT_DB ?= $(ECO_RESULTS)/eco_route.odb
ECO_REPORT_SPEF ?=

eco-report:
	@echo "report: timing and clock of $(ECO_REPORT_DB)"
	ITP_ECO_REPORT_DB=$(abspath $(ECO_REPORT_DB)) ITP_ECO_REPORT_SPEF=$(if $(ECO_REPORT_SPEF),$(abspath $(ECO_REPORT_SPEF))) \
		$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=eco_report_$(notdir $(basename $(ECO_REPORT_DB)))
	grep -E '^(report|tree|timing):' $(ECO_LOGS)/eco_report_$(notdir $(basename $(ECO_REPORT_DB))).log

# Setup slack of each ECO's endpoints and the free sites around them, on a
# routed design with its extraction or on a global route (ROOM_SPEF= empty)
ROOM_DB ?= $(ROUTED_DB)
ROOM_SPEF ?= $(if $(filter $(ROUTED_DB),$(ROOM_DB)),$(RESULTS)/6_final.spef)

.PHONY: eco-room
eco-room:
	@echo "report: room for the ECOs in $(ROOM_DB)"
	ITP_DB=$(abspath $(ROOM_DB)) ITP_SPEF=$(if $(ROOM_SPEF),$(abspath $(ROOM_SPEF))) \
		$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/report_eco_room.tcl RUN_LOG_NAME_STEM=eco_room

# Resynthesize each level's patched RTL with A0's synthesis settings, for
# the equivalence check of the level's netlist (files.synth)
.PHONY: eco-synth
eco-synth: eco-src
	@for level in $(ECO_LEVELS); do \
		echo "eco: synthesis of $$level's patched RTL"; \
		$(MAKE) --no-print-directory synth FLOW_WORK=build/eco_synth/$$level NUM_CORES=$(ECO_CORES) \
			RTL_FILES="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' build/src/$$level/design.json)" \
			|| exit 1; \
	done
