# Detailed route of the repaired nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "eco: the repaired database has no global route"
}

detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
