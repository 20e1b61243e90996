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

# The platform sets its own list, so pass the whole of it on the command line
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	ASAP7_USE_VT="$(ASAP7_USE_VT)" \
	NUM_CORES=$(NUM_CORES)

RESULTS := $(FLOW_WORK)/results/asap7/itp/base
STAMPS := $(FLOW_WORK)/stamps

SYNTH_INPUTS := $(RTL_FILES) constraints/itp.func.sdc flow/config.mk $(if $(CHECKPOINTS),CHECKPOINTS=$(CHECKPOINTS))
FLOORPLAN_INPUTS := $(RESULTS)/1_2_yosys.v constraints/itp.func.sdc flow/config.mk flow/rc.tcl \
	flow/floorplan_size.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS := $(RESULTS)/2_floorplan.odb flow/config.mk flow/rc.tcl flow/pins.tcl flow/scan_stitch.tcl flow/detail_place.tcl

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
# Clock tree and global route
# ----------------------------------------------------------------------------

# These stages run in a folder of their own on a copy of the placed design,
# so that FLOW_WORK stays the reference that CI builds
CTS_WORK ?= build/flow-cts
CTS_RESULTS := $(CTS_WORK)/results/asap7/itp/base
CTS_LOGS := $(CTS_WORK)/logs/asap7/itp/base
CTS_INPUTS := $(RESULTS)/3_place.odb flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl \
	flow/clock_arrival.tcl flow/report_tree.tcl constraints/itp.func.sdc

ORFS_CTS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk \
	WORK_HOME=$(abspath $(CTS_WORK)) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	ASAP7_USE_VT="$(ASAP7_USE_VT)" \
	NUM_CORES=$(NUM_CORES)

.PHONY: cts grt

cts: $(CTS_RESULTS)/4_cts.odb
grt: $(CTS_RESULTS)/5_1_grt.odb

$(CTS_WORK)/stamps/cts: $(RESULTS)/3_place.odb FORCE
	@python3 flow/stamp.py $@ $(CTS_INPUTS)

# Clock tree, macro branch and repair at both corners
$(CTS_RESULTS)/4_cts.odb: $(CTS_WORK)/stamps/cts
	@echo "flow: clock tree in $(CTS_WORK)"
	mkdir -p $(CTS_RESULTS)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CTS_RESULTS)/
	$(call ORFS_CTS,cts) do-4_1_cts do-4_cts
	grep -E '^(cts|tree|timing):' $(CTS_LOGS)/4_1_cts.log

# Global route, then its congestion table
$(CTS_RESULTS)/5_1_grt.odb: $(CTS_RESULTS)/4_cts.odb flow/grt.mk
	@echo "flow: global route in $(CTS_WORK)"
	$(call ORFS_CTS,grt) do-5_1_grt
	grep -E '^(tree|timing):' $(CTS_LOGS)/5_1_grt.log
	grep -A 13 'GRT-0096' $(CTS_LOGS)/5_1_grt.log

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
