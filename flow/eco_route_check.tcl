# Area check of a held-net route

set out $::env(ITP_ECO_OUT)
set round $::env(ITP_ECO_ROUND)
set last_round $::env(ITP_ECO_LAST_ROUND)
set regions [expr {[info exists ::env(ITP_ECO_REGIONS)] ? $::env(ITP_ECO_REGIONS) : 1}]
set region [expr {[info exists ::env(ITP_ECO_REGION)] ? $::env(ITP_ECO_REGION) : 0}]
set_thread_count $::env(NUM_CORES)

proc stamp {label} {
  set seconds [expr {([clock milliseconds] - $::step_start) / 1000.0}]
  set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
  puts [format "eco_route: %s after %.1f s, peak memory %.2f GB" $label $seconds [expr {$peak / 1048576.0}]]
}
set ::step_start [clock milliseconds]

# Read the route from its database in a fresh session. In the routing
# session the checker kept the router's view, where the held nets are
# special, and found none of the corner-spacing markers that a fresh
# session found.
set design [expr {$regions > 1 ? "$out/eco_route_region_$region" : "$out/eco_route_round_$round"}]
read_db $design.odb
set block [ord::get_db_block]
stamp "read $design.odb"

# Read the nets that the route session routed
set touched [dict create]
set handle [open $out/eco_route_touched_$round.txt r]
foreach name [split [string trim [read $handle]] \n] {
  if {$name eq ""} continue
  if {[$block findNet $name] eq "NULL"} {
    error "eco_route: routed net $name is not in $design.odb"
  }
  dict set touched $name 1
}
close $handle

# Bound the check by the routed nets' pins, 2 um wider
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set x1 1e18
set y1 1e18
set x2 -1e18
set y2 -1e18
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  foreach box $boxes {
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set die [$block getDieArea]
set area [list [expr {max(int($x1) - $margin, [$die xMin])}] [expr {max(int($y1) - $margin, [$die yMin])}] \
  [expr {min(int($x2) + $margin, [$die xMax])}] [expr {min(int($y2) + $margin, [$die yMax])}]]

# Check the area with every wire in place, in tiles of at most 60 um a
# side. One check of ECO A's whole area passed 30 GB within 90 s. A marker
# on the edge of two tiles is reported by both and counted once.
set tile [expr {60 * [$block getDbUnitsPerMicron]}]
lassign $area left bottom right top
set columns [expr {max(1, int(ceil(double($right - $left) / $tile)))}]
set rows [expr {max(1, int(ceil(double($top - $bottom) / $tile)))}]
set report $out/eco_route_check_$round.rpt
set markers [dict create]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set box [list [expr {$left + $column * ($right - $left) / $columns}] [expr {$bottom + $row * ($top - $bottom) / $rows}] \
      [expr {$left + ($column + 1) * ($right - $left) / $columns}] [expr {$bottom + ($row + 1) * ($top - $bottom) / $rows}]]
    drt::check_drc -box $box -output_file $report.tile
    set handle [open $report.tile r]
    set text [read $handle]
    close $handle
    set found [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $text]
    if {[llength $found] != [regexp -all {violation type:} $text]} {
      error "eco_route: unread markers in $report.tile of tile $box"
    }
    foreach marker $found {
      dict set markers $marker 1
    }
    stamp "check of tile [expr {$column * $rows + $row + 1}] of [expr {$columns * $rows}], [dict size $markers] markers so far"
  }
}
file delete $report.tile
set handle [open $report w]
puts $handle [join [dict keys $markers] \n]
close $handle

# Count the markers by the nets that they name: touched against held,
# touched alone, held alone
set clashing [dict create]
set counts [dict create touched_held 0 touched 0 held 0]
foreach marker [dict keys $markers] {
  if {![regexp {srcs:([^\n]*)} $marker -> sources]} {
    error "eco_route: marker without sources in $report"
  }
  set touched_nets {}
  set held_nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    if {[dict exists $touched $name]} {
      lappend touched_nets $name
    } else {
      lappend held_nets $name
    }
  }
  if {[llength $touched_nets] && [llength $held_nets]} {
    dict incr counts touched_held
    # A supply net keeps its straps and is never routed again, so it is
    # not released: in run eco_a-5 a released VSS reached the held-wire
    # check, which found it in neither DEF
    foreach name $held_nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isSpecial]} continue
      dict set clashing $name 1
    }
  } elseif {[llength $touched_nets]} {
    dict incr counts touched
  } else {
    dict incr counts held
  }
}
set clashing [dict keys $clashing]
# A clock net released here takes another tree of wires in the next round;
# the level's repair after the route (flow/eco_drv.tcl) meets what it moves
foreach name $clashing {
  if {[[$block findNet $name] getSigType] eq "CLOCK"} {
    puts "eco_route: clock net $name is next to a marker"
  }
}
puts [format "eco_route: check of round %d in (%s) dbu: %d markers between touched and held nets,\
  %d on touched nets alone, %d on held nets alone" $round [join $area " "] \
  [dict get $counts touched_held] [dict get $counts touched] [dict get $counts held]]

# Hand the held nets next to markers to the next strip, which clears their
# wires and routes them
if {$region < $regions - 1} {
  set handle [open $out/released_region_$region.txt w]
  puts $handle [join $clashing \n]
  close $handle
  set handle [open $out/routed_by_region.txt a]
  puts $handle [join $clashing \n]
  close $handle
  file delete $design.odb
  puts "eco_route: [llength $clashing] held nets next to markers, routed again in strip [expr {$region + 1}]"
  exit
}

# Or to the next round. It starts afresh from the edit's DEF, because a
# second global route in the routing session gave such nets guides that
# missed their pins (DRT-0218).
if {$regions == 1 && [llength $clashing] && $round < $last_round} {
  set handle [open $out/released_nets.txt a]
  puts $handle [join $clashing \n]
  close $handle
  file delete $design.odb $design.def
  puts "eco_route: [llength $clashing] held nets next to markers, routed again in round [expr {$round + 1}]"
  exit
}

# Keep this route as the result
set routed_list [expr {$regions > 1 ? "$out/routed_by_region.txt" : "$out/eco_route_touched_$round.txt"}]
set handle [open $routed_list r]
set routed_names [split [string trim [read $handle]] \n]
close $handle
set handle [open $out/touched_nets_routed.txt w]
puts $handle [join [lsort -unique [lsearch -all -inline -not -exact $routed_names ""]] \n]
close $handle
file rename -force $design.def $out/eco_route.def
file rename -force $design.odb $out/eco_route.odb
puts "eco_route: [dict get $counts touched_held] markers left between touched and held nets, result in $out/eco_route.odb"
