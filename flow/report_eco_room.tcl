# Room for the ECOs

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ITP_DB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ITP_FLOW)/rc.tcl

# Read the extraction, or estimate from the global route, or from the
# placement with ideal clocks before the tree is built
set placed [expr {!([info exists ::env(ITP_SPEF)] && $::env(ITP_SPEF) ne "") && ![grt::have_routes]}]
set ::clock_tree_built [expr {!$placed}]
read_sdc $::env(ITP_ROOT)/constraints/itp.func.sdc
if {$placed} {
  estimate_parasitics -placement
  puts "room: parasitics from placement, ideal clocks"
} elseif {[info exists ::env(ITP_SPEF)] && $::env(ITP_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ITP_SPEF)
  }
  puts "room: parasitics from $::env(ITP_SPEF)"
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  puts "room: parasitics from the global route"
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set site_width [expr {[[lindex [$block getRows] 0] getSpacing] / $micron}]

# Count free sites in a square around a point
proc free_sites {x y half} {
  global block micron site_width
  set x0 [expr {int(($x - $half) * $micron)}]
  set y0 [expr {int(($y - $half) * $micron)}]
  set x1 [expr {int(($x + $half) * $micron)}]
  set y1 [expr {int(($y + $half) * $micron)}]
  set row_width 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
    set left [expr {max([$box xMin], $x0)}]
    set right [expr {min([$box xMax], $x1)}]
    if {$right > $left} {
      incr row_width [expr {$right - $left}]
    }
  }
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
    set left [expr {max([$box xMin], $x0)}]
    set right [expr {min([$box xMax], $x1)}]
    if {$right > $left} {
      incr used [expr {$right - $left}]
    }
  }
  return [expr {int(($row_width - $used) / $micron / $site_width)}]
}

# Report each ECO's endpoints and the free sites around them
set groups {
  {A select u_select.l5_pointer* u_select.l5_offset* u_select.l5_confidence* u_select.l5_overflow_pick* u_result.predict_meta*}
  {A update u_update.preference_q* u_update.work_record_q*}
  {B update u_update.stage_tag_changed_q* u_update.stage_slot_alloc_q* u_update.stage_spill_alloc_q* u_update.stage_ovf_changed_q* u_update.stage_region_alloc_q* u_update.stage_written_slot_q*}
}
foreach group $groups {
  set patterns [lassign $group eco unit]
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
        lappend cells $cell
      }
    }
  }
  if {[llength $cells] == 0} {
    puts "room: ECO $eco $unit matches no flip-flop"
    continue
  }
  set worst 1e9
  set worst_name ""
  set xs 0.0
  set ys 0.0
  foreach cell $cells {
    set pin [get_pins [get_full_name $cell]/D]
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
      set worst_name [get_full_name $cell]
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set xs [expr {$xs + $x / $micron}]
    set ys [expr {$ys + $y / $micron}]
  }
  set x [expr {$xs / [llength $cells]}]
  set y [expr {$ys / [llength $cells]}]
  puts [format "room: ECO %s %-7s %4d flip-flops, worst setup slack at SS %7.1f ps at %s, centre %.1f %.1f um, %d free sites within 20 um" \
    $eco $unit [llength $cells] $worst $worst_name $x $y [free_sites $x $y 20.0]]
}
