# Detailed route of the repaired nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "eco: the repaired database has no global route"
}

# The database keeps the global route's guides of every net. The router
# routes each net that has guides, so with all of them kept it routed the
# whole block again over the kept wires in run flow-9 (1.7 million markers
# at 30% of its first pass). Only the nets whose wires the repair removed
# keep their guides, and the router takes the others' wires as they are.
set block [ord::get_db_block]
set kept 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  } elseif {[llength [$net getGuides]] > 0} {
    incr routed
  }
}
puts "eco: $kept nets keep their wires, $routed nets to route"
if {$routed == 0} {
  error "eco: no net has guides to route"
}

detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
