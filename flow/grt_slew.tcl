# Slew repair on the last global route
#
# The resizer's slew repair at global route works on the first route. The
# incremental routes after its buffers, the macro trims and the hold delays
# of grt_post.tcl then take other nets round the congestion: in run flow-15
# ten pins were over 300 ps at SS after the hook, against none in flow-14,
# on nets that no repair had touched (make grt-slew). Here the hook's
# saved database is loaded again, slew and capacitance are repaired on the
# last route's parasitics with the margin that grt_pre.tcl sets, and the
# changed nets are routed, until a round changes nothing.
#
# The same repair at the end of the hook itself stopped on an inconsistent
# parasitics state (EST-0104), after the hook's own edits to the netlist,
# so it runs on a fresh load of the saved database. In a scratch trial on
# flow-15's saved global route, one round put 25 buffers on 15 nets,
# brought the worst pin from 320.0 to 217.6 ps at SS and from 270.1 to
# 198.5 ps at FF, left the worst setup and hold slack as they were (+19.89
# and +12.00 ps), and gave every new net its global-route guides; a second
# round changed nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_1_grt_hook.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(ITP_FLOW)/grt_pre.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing
set block [ord::get_db_block]

set rounds 0
for {set round 0} {$round < 3} {incr round} {
  set before [llength [$block getInsts]]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_slew.rpt
  estimate_parasitics -global_routing
  set added [expr {[llength [$block getInsts]] - $before}]
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  incr rounds
  puts "grt_slew: round $round, $added buffers added and $resized cells resized"
  if {$added == 0 && $resized == 0} {
    break
  }
}

# Every signal net needs guides for detailed route
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    puts "grt_slew: no guides for net [$net getName]"
    incr unguided
  }
}
if {$unguided > 0} {
  error "grt_slew: $unguided signal nets have no global-route guides"
}

puts "grt_slew: after $rounds rounds"
source $::env(ITP_FLOW)/report_tree.tcl

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
