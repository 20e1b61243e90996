# Detailed route of the repaired nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "eco: the repaired database has no global route"
}

# Route the whole block again from its guides. The router's first pass
# sweeps the whole block even when only the changed nets lack wires, and it
# holds more memory the further it goes: with the kept wires it passed 39 GB
# at 20% of that pass on run flow-9's repaired database (guides cleared on
# the kept nets, so that only the 1,743 changed nets had guides), where the
# same pass from guides alone held 24.7 GB at 20% and 37 GB at its end.
# So every signal wire is removed, and each net is routed from the guides:
# the global route's for the nets that the repair left alone, and the
# incremental global route's for the changed ones.
set block [ord::get_db_block]
set removed 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: wires of $removed nets removed, every net routed again from its guides"
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] routed nets have no guides, such as [lrange $unguided 0 4]"
}

detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
