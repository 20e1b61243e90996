# ITP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

NUM_CORES ?= 8
FLOW_WORK ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ASAP7_USE_VT ?= LVT SLVT

# The platform sets its own list, so pass the whole of it on the command line.
# AO221 is left out because detailed route cannot reach its pins cleanly: in
# run flow-7, 2.4% of the cells (AO221x1 in LVT and SLVT) lay under 22.8% of
# the router's M2 markers, about two markers a cell.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* AO221*

ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	ASAP7_USE_VT="$(ASAP7_USE_VT)" \
	NUM_CORES=$(NUM_CORES)

RESULTS := $(FLOW_WORK)/results/asap7/itp/base
STAMPS := $(FLOW_WORK)/stamps

SYNTH_INPUTS := $(RTL_FILES) constraints/itp.func.sdc flow/config.mk $(if $(CHECKPOINTS),CHECKPOINTS=$(CHECKPOINTS)) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
FLOORPLAN_INPUTS := $(RESULTS)/1_2_yosys.v constraints/itp.func.sdc flow/config.mk flow/rc.tcl \
	flow/floorplan_size.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS := $(RESULTS)/2_floorplan.odb constraints/itp.func.sdc flow/config.mk flow/rc.tcl flow/pins.tcl \
	flow/scan_stitch.tcl flow/detail_place.tcl

.PHONY: synth floorplan global-place place flow-check ci-flow place-report place-image flow-test flow-clean FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

# Stamp each stage's inputs by content
$(STAMPS)/synth: FORCE
	@python3 flow/stamp.py $@ $(SYNTH_INPUTS)
$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb FORCE
	@python3 flow/stamp.py $@ $(FLOORPLAN_INPUTS)
$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	@python3 flow/stamp.py $@ $(PLACE_INPUTS)

# Synthesis
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	@echo "flow: synthesis of $(words $(RTL_FILES)) files"
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, macros, taps and power grid
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@echo "flow: floorplan"
	$(ORFS) do-floorplan

# Global placement with pins and scan chains
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place
	@echo "flow: global placement"
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and legalization
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	@echo "flow: repair and detailed placement"
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Placed design against its constraints, floorplan and scan targets
flow-check: $(RESULTS)/3_place.odb
	@echo "flow: checking the placed design"
	ITP_PLACED=$(abspath $<) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place
	python3 scripts/check_floorplan.py $<

# CI takes the legalized database, because global placement leaves cells
# off their rows and a few over the keep-out's edge
ci-flow: flow-check
	@echo "flow: early sign-off of the placed design"
	signoff run signoff/itp.toml --early $(RESULTS)/3_place.odb -j $(NUM_CORES) --out $(FLOW_WORK)/early

# Placed timing, hold and a global-route congestion estimate
place-report: $(RESULTS)/3_place.odb
	@echo "flow: reporting the placed design"
	ITP_PLACED=$(abspath $<) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

# Picture of the placed design
place-image: $(RESULTS)/3_place.odb
	ITP_PLACED=$(abspath $<) ITP_IMAGE=$(CURDIR)/runs/place.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads 1 -exit flow/place_image.tcl

# Floorplan check against damaged copies of the placed design
flow-test: flow-check
	python3 tests/test_check_floorplan.py $(RESULTS)/3_place.odb

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports $(STAMPS)

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------

ROUTED_DB := $(RESULTS)/6_final.odb

# Each stage reads the database of the one before from RESULTS. Its settings
# are in flow/backend.mk, and a change in them or in a hook reruns it.
# Detailed route runs until it is clean or stops at the router's own limit
# of 64 passes. Its first pass leaves tens of thousands of violations (27,271
# in run flow-8), and the second pass took flow-8 to 3,132 in 38 minutes.
# Give 0 on the command line to stop after the first pass.
DETAILED_ROUTE_END_ITERATION ?= 64

LOGS := $(FLOW_WORK)/logs/asap7/itp/base
# CTS_BALANCE=1 delays the early branches of the tree after its hooks'
# copies and splits (flow/cts_balance.tcl), and GRT_PIN_LAYERS=1 keeps more
# of M2 and M3 free at global route. Both are on by default since run
# flow-19: run flow-18 took them through detailed route in 1 h 21 min
# against flow-15's 3 h 59 min. The signed-off run flow-15 was made with
# both at 0.
CTS_BALANCE ?= 1
GRT_PIN_LAYERS ?= 1
export ITP_CTS_BALANCE := $(CTS_BALANCE)
export ITP_GRT_PIN_LAYERS := $(GRT_PIN_LAYERS)
CTS_INPUTS := $(RESULTS)/3_place.odb flow/config.mk flow/backend.mk flow/cts_pre.tcl flow/cts_post.tcl \
	flow/cts_shift.tcl flow/clock_arrival.tcl flow/report_tree.tcl constraints/itp.func.sdc constraints/itp.shift.sdc \
	$(if $(filter 1,$(CTS_BALANCE)),flow/cts_balance.tcl CTS_BALANCE=1)
# GRT_SLEW_REPAIR=1 adds a step to global route: the hook's database is
# kept as 5_1_1_grt_hook.odb, and slew is repaired once more on its last
# route in a session of its own (flow/grt_slew.tcl), which writes the
# 5_1_grt.odb that detailed route reads, so that 5_1_grt.odb only exists
# when both steps have ended. It is off by default: run flow-16 took it
# through global route only (the pins over 218 ps at SS went from 89 to 0,
# timing and the macro branch as before), and the signed-off run flow-15
# was made without it. The setting adds the script to the stage's inputs.
GRT_SLEW_REPAIR ?= 0
ifeq ($(filter $(GRT_SLEW_REPAIR),0 1),)
$(error GRT_SLEW_REPAIR must be 0 or 1, not '$(GRT_SLEW_REPAIR)')
endif
GRT_INPUTS := $(RESULTS)/4_cts.odb flow/backend.mk flow/report_tree.tcl flow/grt_pre.tcl flow/grt_post.tcl \
	$(if $(filter 1,$(GRT_PIN_LAYERS)),GRT_PIN_LAYERS=1) \
	$(if $(filter 1,$(GRT_SLEW_REPAIR)),flow/grt_slew.tcl) flow/clock_arrival.tcl
ROUTE_INPUTS := $(RESULTS)/5_1_grt.odb flow/backend.mk DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION)
ECO_INPUTS := $(RESULTS)/5_route.odb flow/backend.mk flow/eco.tcl flow/clock_arrival.tcl flow/report_tree.tcl \
	flow/grt_pre.tcl
ECO_ROUTE_INPUTS := $(RESULTS)/5_4_eco_grt.odb flow/backend.mk flow/eco_route.tcl \
	DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION)

# Repair after detailed route. ECO=vt (the default) swaps threshold
# voltages on the routed design, which moves no wire. ECO=route first runs
# the repair stage with buffers, trims and the clock slew buffers, routes
# the whole block again from the guides, and then swaps; in run flow-10 the
# new route undid the macro branch's balance and left hold 41.5 ps short at
# FF, so it is not the default. ECO=none takes the routed design as it is.
ECO ?= vt
ifeq ($(filter $(ECO),none vt route),)
$(error ECO must be none, vt or route, not '$(ECO)')
endif
ifeq ($(ECO),route)
ECO_VT_SOURCE := 5_4_eco.odb
else
ECO_VT_SOURCE := 5_route.odb
endif
ECO_VT_INPUTS := $(RESULTS)/$(ECO_VT_SOURCE) flow/backend.mk flow/eco_vt.tcl flow/clock_arrival.tcl \
	flow/report_tree.tcl
ECO_GRID_SOURCE := $(if $(filter none,$(ECO)),5_route.odb,5_6_eco_vt.odb)
ECO_GRID_INPUTS := $(RESULTS)/$(ECO_GRID_SOURCE) flow/eco_grid.tcl
# The slew and capacitance repair works in a results folder of its own, as
# an ECO level does, and reruns when the grid step's database or the ECO
# engine changes (ECO_ENGINE is set in make/levels.mk)
DRV_LEVEL := a0_drv
DRV_RESULTS := $(FLOW_WORK)/results/asap7/itp/$(DRV_LEVEL)
ECO_DRV_INPUTS = $(RESULTS)/5_7_eco_grid.odb flow/eco_drv.tcl flow/eco_cells.tcl $(ECO_ENGINE) \
	ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_LEVEL_ROUNDS=$(ECO_LEVEL_ROUNDS)
FINAL_DB := $(RESULTS)/5_8_eco_drv.odb
FINAL_INPUTS := $(FINAL_DB) flow/backend.mk flow/final_report.tcl flow/report_tree.tcl ECO=$(ECO)

ORFS_BACKEND = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/backend.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	ASAP7_USE_VT="$(ASAP7_USE_VT)" \
	NUM_CORES=$(NUM_CORES)

.PHONY: cts grt route eco eco-route eco-grid eco-drv final gds route-image

cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
eco: $(RESULTS)/5_6_eco_vt.odb
eco-route: $(RESULTS)/5_4_eco.odb
eco-grid: $(RESULTS)/5_7_eco_grid.odb
eco-drv: $(RESULTS)/5_8_eco_drv.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	@python3 flow/stamp.py $@ $(CTS_INPUTS)
$(STAMPS)/grt: $(RESULTS)/4_cts.odb FORCE
	@python3 flow/stamp.py $@ $(GRT_INPUTS)
$(STAMPS)/route: $(RESULTS)/5_1_grt.odb FORCE
	@python3 flow/stamp.py $@ $(ROUTE_INPUTS)
$(STAMPS)/eco: $(RESULTS)/5_route.odb FORCE
	@python3 flow/stamp.py $@ $(ECO_INPUTS)
$(STAMPS)/eco_route: $(RESULTS)/5_4_eco_grt.odb FORCE
	@python3 flow/stamp.py $@ $(ECO_ROUTE_INPUTS)
$(STAMPS)/eco_vt: $(RESULTS)/$(ECO_VT_SOURCE) FORCE
	@python3 flow/stamp.py $@ $(ECO_VT_INPUTS)
$(STAMPS)/eco_grid: $(RESULTS)/$(ECO_GRID_SOURCE) FORCE
	@python3 flow/stamp.py $@ $(ECO_GRID_INPUTS)
$(STAMPS)/eco_drv: $(RESULTS)/5_7_eco_grid.odb FORCE
	@python3 flow/stamp.py $@ $(ECO_DRV_INPUTS)
$(STAMPS)/final: $(FINAL_DB) FORCE
	@python3 flow/stamp.py $@ $(FINAL_INPUTS)

# Clock tree, macro branch and repair at both corners, then hold repair in
# shift mode, written back to the tree step's database
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	@echo "flow: clock tree"
	$(ORFS_BACKEND) do-4_1_cts do-4_cts
	grep -E '^(cts|tree|timing):' $(LOGS)/4_1_cts.log
	$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/cts_shift.tcl RUN_LOG_NAME_STEM=4_2_shift
	grep -E '^shift:' $(LOGS)/4_2_shift.log

# Global route, repair on its parasitics, then the congestion table
# (GRT_SLEW_REPAIR=1 adds the slew step; see GRT_INPUTS)
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	@echo "flow: global route"
ifeq ($(GRT_SLEW_REPAIR),1)
	rm -f $@ $(RESULTS)/5_1_1_grt_hook.odb
endif
	$(ORFS_BACKEND) do-5_1_grt
	grep -E '^(grt|tree|timing):' $(LOGS)/5_1_grt.log
	grep -A 13 'GRT-0096' $(LOGS)/5_1_grt.log | tail -n 14
ifeq ($(GRT_SLEW_REPAIR),1)
	mv $@ $(RESULTS)/5_1_1_grt_hook.odb
	@echo "flow: slew repair on the last global route"
	$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/grt_slew.tcl RUN_LOG_NAME_STEM=5_1_2_grt_slew
	grep -E '^(grt_slew|tree|timing):|RSZ-003[48]' $(LOGS)/5_1_2_grt_slew.log
	test -f $@
endif

# Pin slew of the global route's estimate at SS and FF, to judge a global
# route before detailed route: counts over 200 to 320 ps and the worst pins
.PHONY: grt-slew
grt-slew: $(RESULTS)/5_1_grt.odb
	@echo "flow: slew of the global route's estimate"
	$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/report_slew.tcl RUN_LOG_NAME_STEM=report_slew
	grep -E '^slew:' $(LOGS)/report_slew.log

# Detailed route and filler cells
$(RESULTS)/5_route.odb: $(STAMPS)/route
	@echo "flow: detailed route"
	$(ORFS_BACKEND) DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -E 'DRT-0199|Number of violations' $(LOGS)/5_2_route.log | tail -n 2

# Setup, hold, slew and capacitance repair on the extracted routed design,
# clock slew and the macro branch, with the changed nets routed globally
$(RESULTS)/5_4_eco_grt.odb: $(STAMPS)/eco
	@echo "flow: repair after detailed route"
	$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	grep -E '^(eco|tree|timing):' $(LOGS)/5_4_eco.log

# Detailed route of the repaired design, in a session of its own
$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco_route
	@echo "flow: detailed route of the repaired design"
	$(ORFS_BACKEND) DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION) \
		run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	grep -E '^eco:' $(LOGS)/5_5_eco_route.log
	grep -E 'DRT-0199|Number of violations' $(LOGS)/5_5_eco_route.log | tail -n 2

# Setup and hold repair by threshold-voltage swaps on the extracted wires.
# The step fails if any instance moves or changes more than its threshold
# voltage.
$(RESULTS)/5_6_eco_vt.odb: $(STAMPS)/eco_vt
	@echo "flow: threshold-voltage swaps on the routed design"
	ITP_ECO_VT_SOURCE=$(ECO_VT_SOURCE) $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_6_eco_vt
	grep -E '^(eco_vt|tree|timing):' $(LOGS)/5_6_eco_vt.log

# See the threshold-voltage step refuse a resized cell. The fault resizes
# one hold buffer after the swaps, and the step must stop before it writes.
.PHONY: eco-vt-test
eco-vt-test: $(RESULTS)/$(ECO_VT_SOURCE)
	@echo "checks: threshold-voltage step with a resized cell, which must fail"
	if ITP_ECO_VT_FAULT=1 ITP_ECO_VT_SOURCE=$(ECO_VT_SOURCE) $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl \
		RUN_LOG_NAME_STEM=5_6_eco_vt_test; then \
		echo "eco-vt-test: the step passed a resized cell"; exit 1; fi
	grep -E 'eco_vt: hold[^ ]* moved, changed cell or changed a connection' $(LOGS)/5_6_eco_vt_test.log

# More M8 and M9 straps on the routed design, which carries no signal on
# them: see flow/eco_grid.tcl
$(RESULTS)/5_7_eco_grid.odb: $(STAMPS)/eco_grid
	@echo "flow: M8 and M9 straps on the routed design"
	ITP_ECO_GRID_SOURCE=$(ECO_GRID_SOURCE) $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/eco_grid.tcl RUN_LOG_NAME_STEM=5_7_eco_grid
	grep -E '^eco_grid:' $(LOGS)/5_7_eco_grid.log

# Slew and capacitance repair with buffers on the routed design
# (flow/eco_drv.tcl): the farther loads of each net over a limit move
# behind a new buffer, the touched nets are routed with every other wire
# held, and threshold voltages are swapped off the clock network, with the
# engine of the ECO levels (make/eco.mk). With nothing to repair the grid
# step's database passes on as it is.
$(RESULTS)/5_8_eco_drv.odb: $(STAMPS)/eco_drv
	@echo "flow: slew and capacitance repair on the routed design"
	rm -f $@
	rm -rf $(DRV_RESULTS)
	$(MAKE) --no-print-directory eco-drv-edit ECO_LEVEL=$(DRV_LEVEL) ECO_START=$(RESULTS)/5_7_eco_grid.odb
	if [ -f $(DRV_RESULTS)/no_repair.txt ]; then \
		cp $(RESULTS)/5_7_eco_grid.odb $@; \
	else \
		$(MAKE) --no-print-directory eco-route-held ECO_LEVEL=$(DRV_LEVEL) \
			DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_ROUTE_ROUNDS=$(ECO_LEVEL_ROUNDS) && \
		$(MAKE) --no-print-directory eco-vt-level ECO_LEVEL=$(DRV_LEVEL) && \
		cp $(DRV_RESULTS)/eco_vt.odb $@; \
	fi
	test -f $@

# Extraction and the final report. The platform has no metal fill rules, so
# the stock fill step would only copy the database: the routed or repaired
# database takes its place.
$(RESULTS)/6_final.odb: $(STAMPS)/final
	@echo "flow: final report"
	cp $(FINAL_DB) $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS_BACKEND) do-6_final.sdc do-6_report
	grep -E '^(tree|timing):' $(LOGS)/6_report.log

# GDS with the platform's layer map
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	@echo "flow: GDS"
	$(ORFS_BACKEND) do-gds

# Picture of the routed design
route-image: $(ROUTED_DB)
	ITP_ROUTED=$(abspath $<) ITP_IMAGE=$(CURDIR)/runs/route.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads 1 -exit flow/route_image.tcl

# Plain picture of macros, keep-out, cell density and pins, with no wires
LAYOUT_DB ?= $(ROUTED_DB)
LAYOUT_IMAGE ?= runs/layout.png

.PHONY: layout-image
layout-image: $(LAYOUT_DB)
	openroad -python -no_splash -exit scripts/layout_picture.py --odb $< --out $(LAYOUT_IMAGE)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, abstract LEF, netlist, SDC, SPEF and a Liberty timing model for each
# corner. Each corner is written in a session of its own, because with both
# loaded the fast model takes the slow corner's clock-to-output.
VIEWS := build/views

.PHONY: views

views: $(RESULTS)/6_final.gds
	@echo "views: writing the hand-off views to $(VIEWS)"
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
		ITP_ROUTED=$(abspath $(ROUTED_DB)) ITP_SPEF=$(abspath $(RESULTS)/6_final.spef) ITP_VIEWS=$(abspath $(VIEWS)) \
			$(ORFS_BACKEND) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			|| exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/itp.gds
	cp $(RESULTS)/6_final.spef $(VIEWS)/itp.spef
	ls -l $(VIEWS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-run routed-check routed-check-test tree-check tree-check-test clock-groups

# Run the sign-off command on the routed design, and record its figures
signoff-run: $(RESULTS)/6_final.gds
	@echo "signoff: whole run on $(ROUTED_DB)"
	signoff run signoff/itp.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/itp

# Hold the routed design to the outline, keep-out and layers
# Python with the klayout module, for the GDS checks
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

routed-check: $(ROUTED_DB)
	@echo "checks: outline, keep-out and layers of $(ROUTED_DB) and its GDS"
	python3 scripts/check_floorplan.py --routed $<
	$(KLAYOUT_PYTHON) scripts/check_gds_keepout.py $(basename $(ROUTED_DB)).gds

# See the routed check fail on a signal wire in the keep-out
routed-check-test: $(ROUTED_DB)
	@echo "checks: routed design with a wire in the keep-out, which must fail"
	mkdir -p build/routed-check-test
	printf 'read_db %s\nsource tests/cases/wire_in_keepout.tcl\nwrite_db %s\n' $< build/routed-check-test/damaged.odb \
		> build/routed-check-test/damage.tcl
	openroad -exit -no_init -no_splash build/routed-check-test/damage.tcl
	! python3 scripts/check_floorplan.py --routed build/routed-check-test/damaged.odb
	@echo "checks: GDS with an M3 shape in the keep-out, which must fail"
	$(KLAYOUT_PYTHON) tests/cases/gds_shape_in_keepout.py $(basename $(ROUTED_DB)).gds build/routed-check-test/damaged.gds
	! $(KLAYOUT_PYTHON) scripts/check_gds_keepout.py build/routed-check-test/damaged.gds

# Measure insertion delay and skew, and hold the macro branch to the plan
MACRO_OFFSET_PS ?= 30 70
MACRO_SPREAD_PS ?= 20

tree-check: $(ROUTED_DB)
	@echo "checks: clock tree of $(ROUTED_DB)"
	ITP_ROUTED=$(abspath $<) ITP_SPEF=$(abspath $(basename $(ROUTED_DB)).spef) \
		ITP_MACRO_OFFSET_PS="$(MACRO_OFFSET_PS)" ITP_MACRO_SPREAD_PS="$(MACRO_SPREAD_PS)" \
		$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/check_tree.tcl RUN_LOG_NAME_STEM=check_tree

# Report each clock-gate group's insertion delay and the hold buffers by
# the pins that they delay, on a routed design with its extraction or on a
# global route (GROUPS_SPEF= empty)
GROUPS_DB ?= $(ROUTED_DB)
GROUPS_SPEF ?= $(if $(filter $(ROUTED_DB),$(GROUPS_DB)),$(RESULTS)/6_final.spef)

clock-groups:
	@echo "report: clock-gate groups and hold buffers of $(GROUPS_DB)"
	ITP_DB=$(abspath $(GROUPS_DB)) ITP_SPEF=$(if $(GROUPS_SPEF),$(abspath $(GROUPS_SPEF))) \
		$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/report_clock_groups.tcl RUN_LOG_NAME_STEM=clock_groups

# See the tree check fail on a macro spread that no tree meets
tree-check-test: $(ROUTED_DB)
	@echo "checks: clock tree against a 0.1 ps macro spread, which must fail"
	! $(MAKE) --no-print-directory tree-check MACRO_SPREAD_PS=0.1

# Rebuild to GDS, run the sign-off command, then the project's own checks
# on the placed and routed designs. Every check runs, and any failure fails
# the target at the end.
# The threshold-voltage step's own check (make eco-vt-test) reruns the whole
# step on a damaged copy, about 55 minutes. Its failure on that input is kept
# in the record of run flow-15, so it runs as a target of its own.
SIGNOFF_CHECKS := signoff-run flow-check flow-test routed-check routed-check-test tree-check tree-check-test \
	fourstate vt-mix vt-mix-test scan-sim scan-sim-test

# Each level's sign-off run goes beside the own checks, which each take one
# or two threads and a few GB, and its log is printed when both have ended.
# ECO A is built on A0 and ECO B on ECO A while the sign-off runs of the
# levels before go on.
signoff: $(RESULTS)/6_final.gds
	@status=0; \
	mkdir -p $(FLOW_WORK); \
	$(MAKE) --no-print-directory signoff-run > $(FLOW_WORK)/signoff-run.log 2>&1 & run_job=$$!; \
	for check in $(filter-out signoff-run,$(SIGNOFF_CHECKS)); do \
		$(MAKE) --no-print-directory $$check PLACED_DB=$(ROUTED_DB) || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	jobs=""; \
	for level in $(ECO_LEVELS); do \
		$(MAKE) --no-print-directory level-$$level || { echo "signoff: level $$level FAILED"; status=1; break; }; \
		$(MAKE) --no-print-directory level-signoff-$$level > $(FLOW_WORK)/signoff-run-$$level.log 2>&1 & jobs="$$jobs $$!"; \
		$(MAKE) --no-print-directory level-checks-$$level || { echo "signoff: checks of $$level FAILED"; status=1; }; \
	done; \
	wait $$run_job || { echo "signoff: signoff-run FAILED"; status=1; }; \
	for job in $$jobs; do wait $$job || { echo "signoff: a level's sign-off run FAILED"; status=1; }; done; \
	for log in $(FLOW_WORK)/signoff-run.log $(foreach level,$(ECO_LEVELS),$(FLOW_WORK)/signoff-run-$(level).log); do \
		test -f $$log && cat $$log; \
	done; \
	echo "signoff: own checks and sign-off runs of every level finished, exit $$status"; \
	exit $$status

# ----------------------------------------------------------------------------
# Macro models
# ----------------------------------------------------------------------------

.PHONY: macros-test

# Hold each model's ports to its LEF
macros-test:
	python3 tests/test_macro_pins.py

# ----------------------------------------------------------------------------
# Function checks and CI
# ----------------------------------------------------------------------------

include make/checks.mk
include make/eco.mk
include make/levels.mk
include make/handoff.mk
