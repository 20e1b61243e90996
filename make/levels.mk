# ECO levels from A0's routed database to GDS, sign-off and own checks

# Each level reruns when its start database or a script or patch of the
# engine changes in content
ECO_ENGINE := scripts/eco_netlist.py flow/eco_patch.tcl flow/eco_route_held.tcl flow/eco_def_routes.tcl \
	flow/eco_route_check.tcl flow/eco_level_vt.tcl flow/eco_held_check.tcl flow/backend.mk
# The level's chain reads these besides the engine
LEVEL_ENGINE := $(ECO_ENGINE) flow/eco_cells.tcl flow/eco_drv.tcl make/eco.mk make/levels.mk
LEVEL_RESULTS = $(ECO_WORK)/results/asap7/itp/$(1)
LEVEL_START_eco_a := $(RESULTS)/6_final.gds
LEVEL_START_eco_b := $(call LEVEL_RESULTS,eco_a)/6_final.gds

.PHONY: levels level-eco_a level-eco_b level-signoff-eco_a level-signoff-eco_b level-checks-eco_a level-checks-eco_b

levels: $(call LEVEL_RESULTS,eco_a)/6_final.gds $(call LEVEL_RESULTS,eco_b)/6_final.gds
level-eco_a: $(call LEVEL_RESULTS,eco_a)/6_final.gds
level-eco_b: $(call LEVEL_RESULTS,eco_b)/6_final.gds

$(STAMPS)/eco_a: $(LEVEL_START_eco_a) FORCE
	@python3 flow/stamp.py $@ $(RESULTS)/6_final.odb eco/eco_a/patch.v $(LEVEL_ENGINE) ECO_HOLD="$(ECO_HOLD_eco_a)"
$(STAMPS)/eco_b: $(LEVEL_START_eco_b) FORCE
	@python3 flow/stamp.py $@ $(call LEVEL_RESULTS,eco_a)/6_final.odb eco/eco_b/patch.v $(LEVEL_ENGINE) ECO_HOLD="$(ECO_HOLD_eco_b)"

# Edit, route the touched nets with the rest held, swap threshold voltages
# off the clock network, repair slew, capacitance and hold with buffers
# (flow/eco_drv.tcl, results in the folder <level>_drv; a load nearer the
# buffer's aim than the driver moves behind the buffer), then the final
# report and GDS. The repair's routed nets join the level's list of nets
# routed again, which the held-wire check reads.
LEVEL_GDS := $(foreach level,$(ECO_LEVELS),$(call LEVEL_RESULTS,$(level))/6_final.gds)

# Each route round stops after ECO_ROUTE_END_ITERATION passes. The last
# violations sit against held wires, which the router cannot move, and the
# round's check hands those held nets to the next round (ECO A: 9 left from
# pass 8 to pass 13 of 64).
ECO_ROUTE_END_ITERATION ?= 14
ECO_LEVEL_ROUNDS ?= 3

$(LEVEL_GDS): $(ECO_WORK)/results/asap7/itp/%/6_final.gds: $(STAMPS)/%
	@echo "flow: ECO level $*"
	rm -f $@
	$(MAKE) --no-print-directory eco-edit ECO_LEVEL=$*
	$(MAKE) --no-print-directory eco-route-held ECO_LEVEL=$* DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) \
		ECO_ROUTE_ROUNDS=$(ECO_LEVEL_ROUNDS)
	$(MAKE) --no-print-directory eco-vt-level ECO_LEVEL=$*
	rm -rf $(call LEVEL_RESULTS,$*_drv)
	$(MAKE) --no-print-directory eco-drv-edit ECO_LEVEL=$*_drv ECO_START=$(call LEVEL_RESULTS,$*)/eco_vt.odb ECO_DRV_HOLD=1 \
		ECO_DRV_CLUSTER=1
	if [ -f $(call LEVEL_RESULTS,$*_drv)/no_repair.txt ]; then \
		$(MAKE) --no-print-directory eco-final ECO_LEVEL=$*; \
	else \
		$(MAKE) --no-print-directory eco-route-held ECO_LEVEL=$*_drv \
			DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_ROUTE_ROUNDS=$(ECO_LEVEL_ROUNDS) && \
		$(MAKE) --no-print-directory eco-vt-level ECO_LEVEL=$*_drv && \
		cat $(call LEVEL_RESULTS,$*_drv)/touched_nets_routed.txt >> $(call LEVEL_RESULTS,$*)/touched_nets_routed.txt && \
		$(MAKE) --no-print-directory eco-final ECO_LEVEL=$* ECO_FINAL_DB=$(call LEVEL_RESULTS,$*_drv)/eco_vt.odb; \
	fi
	test -f $@

# Sign-off run of a level, with its patched sources and resynthesized RTL
level-signoff-eco_a level-signoff-eco_b: level-signoff-%: $(ECO_WORK)/results/asap7/itp/%/6_final.gds
	@echo "signoff: whole run on level $*"
	$(MAKE) --no-print-directory eco-synth
	signoff run signoff/itp_$*.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/itp_$*

# Own checks of a level's routed database: every one runs, and any failure
# fails the target at the end
LEVEL_CHECKS := routed-check tree-check vt-mix scan-sim

level-checks-eco_a level-checks-eco_b: level-checks-%: $(ECO_WORK)/results/asap7/itp/%/6_final.gds
	@status=0; \
	for check in $(LEVEL_CHECKS); do \
		$(MAKE) --no-print-directory $$check ROUTED_DB=$(call LEVEL_RESULTS,$*)/6_final.odb \
			PLACED_DB=$(call LEVEL_RESULTS,$*)/6_final.odb || { echo "signoff: $* $$check FAILED"; status=1; }; \
	done; \
	$(PYTHON) scripts/fourstate_sim.py --rtl build/src/$*/rtl --work build/fourstate_$* \
		|| { echo "signoff: $* fourstate FAILED"; status=1; }; \
	$(MAKE) --no-print-directory eco-held-check ECO_LEVEL=$* || { echo "signoff: $* eco-held-check FAILED"; status=1; }; \
	exit $$status
