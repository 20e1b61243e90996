# Keep-out and scan flops

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Centre the sensor keep-out on the die's mid-height, measured from the die's west edge
lassign $::env(ITP_KEEPOUT) side offset
set half [expr {round($side / 2.0 * $dbu)}]
set centre_x [expr {[$die xMin] + round($offset * $dbu)}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set keep_x0 [expr {$centre_x - $half}]
set keep_y0 [expr {$centre_y - $half}]
set keep_x1 [expr {$centre_x + $half}]
set keep_y1 [expr {$centre_y + $half}]

# Block cells, including the filler and taps that placement adds later
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1

# Block routing on M1 to M4
foreach name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $name] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

# Cut the rows that cross the keep-out, so that no tap, filler or rail lands there
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1} continue
  if {[$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} continue
  set site [$row getSite]
  set pitch [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  set y [lindex [$row getOrigin] 1]
  set x0 [$box xMin]
  set x1 [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keep_x0 - $x0) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $pitch
  }
  set east_start [expr {$x0 + $pitch * int(ceil(double($keep_x1 - $x0) / $pitch))}]
  set east_sites [expr {($x1 - $east_start) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $pitch
  }
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f um" \
  [expr {double($keep_x0) / $dbu}] [expr {double($keep_y0) / $dbu}] \
  [expr {double($keep_x1) / $dbu}] [expr {double($keep_y1) / $dbu}]]

# Swap in scan flops now, so that placement and its timing see them
source $::env(ITP_FLOW)/scan_swap.tcl
