# Denser M8 and M9 straps on the routed design
#
# The floorplan's grid (flow/pdn.tcl) has 2 um straps on M8 and M9 at a
# 10.8 um pitch, a VDD and a VSS strap 1.2 um apart, and 5.6 um free between
# pairs. Sign-off's static drop at the east field's register files was
# 2.0036% against 2% in run flow-11, with the supply fed only at the parent's
# landing points on the M9 straps. This step puts one more VDD and one more
# VSS strap into each free 5.6 um on M8 and M9, 1.3 um wide with the 1.0 um
# that the LEF's spacing table asks of straps over 1 um wide, and joins them
# to the M7 straps and to each other with via arrays of the grid's own cut
# size and pitch. No signal runs on M8 or M9, so no wire moves and the
# routed design keeps its route. The block's M9 pins stay where they were:
# the parent's grid lands on the old straps.

if {![info exists ::env(ITP_ECO_GRID_SOURCE)]} {
  error "eco_grid: ITP_ECO_GRID_SOURCE names no database"
}
read_db $::env(RESULTS_DIR)/$::env(ITP_ECO_GRID_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Straps (not vias) of one net on one layer, as {xmin ymin xmax ymax}
proc straps {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getWireShapeType] eq "STRIPE"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set nets [list [$block findNet VDD] [$block findNet VSS]]
foreach net $nets {
  if {$net eq "NULL"} {
    error "eco_grid: no VDD or VSS net"
  }
}
set wide_space [um 1.0]
set min_width [um 1.0]

# New straps in each free channel between two straps of a layer. Index 0
# runs across the strap (x for the vertical M9, y for the horizontal M8).
proc new_straps {layer across} {
  global nets wide_space min_width
  set all {}
  foreach net $nets {
    foreach box [straps $net $layer] {
      lappend all [list [lindex $box $across] [lindex $box [expr {$across + 2}]] $net $box]
    }
  }
  set all [lsort -integer -index 0 $all]
  set added {}
  foreach a [lrange $all 0 end-1] b [lrange $all 1 end] {
    lassign $a a_low a_high a_net a_box
    lassign $b b_low b_high b_net b_box
    set gap [expr {$b_low - $a_high}]
    set width [expr {($gap - 3 * $wide_space) / 2}]
    if {$width < $min_width} {
      continue
    }
    if {$a_net eq $b_net} {
      error "eco_grid: two $layer straps of [$a_net getName] side by side at $a_high"
    }
    # Alternate the nets: a, then b's net, then a's net, then b
    set first_low [expr {$a_high + $wide_space}]
    set second_low [expr {$first_low + $width + $wide_space}]
    foreach {low net} [list $first_low $b_net $second_low $a_net] {
      set box $a_box
      lset box $across $low
      lset box [expr {$across + 2}] [expr {$low + $width}]
      lappend added [list $net $box]
    }
  }
  return $added
}

set new_m9 [new_straps M9 0]
set new_m8 [new_straps M8 1]
if {[llength $new_m9] == 0 || [llength $new_m8] == 0} {
  error "eco_grid: no free channel on M8 or M9"
}

# A via array of the grid's cut size and pitch over an overlap
set via_count 0
proc via_array {swire overlap cut_layer bottom top cut pitch top_end_enclosure side_margin} {
  global block via_count
  lassign $overlap x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set cols [expr {($width - 2 * $side_margin - $cut) / $pitch + 1}]
  set rows [expr {($height - 2 * $side_margin - $cut) / $pitch + 1}]
  if {$cols < 2 || $rows < 2} {
    error "eco_grid: overlap $overlap too small for a via array"
  }
  set span_x [expr {$cols * $cut + ($cols - 1) * ($pitch - $cut)}]
  set span_y [expr {$rows * $cut + ($rows - 1) * ($pitch - $cut)}]
  set name [format "eco_grid_%s_%d_%d_%d_%d" [$cut_layer getName] $width $height $rows $cols]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $bottom
    $params setCutLayer $cut_layer
    $params setTopLayer $top
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    # The bottom layer runs horizontally (M7's straps are vertical, so
    # for V7 the bottom spans the strap's width): each metal fills the
    # overlap across the other's run, as the grid's own arrays do
    if {[$bottom getDirection] eq "HORIZONTAL"} {
      $params setXBottomEnclosure 0
      $params setYBottomEnclosure [expr {($height - $span_y) / 2}]
      $params setXTopEnclosure [expr {($width - $span_x) / 2}]
      $params setYTopEnclosure $top_end_enclosure
    } else {
      $params setXBottomEnclosure [expr {($width - $span_x) / 2}]
      $params setYBottomEnclosure 0
      $params setXTopEnclosure $top_end_enclosure
      $params setYTopEnclosure [expr {($height - $span_y) / 2}]
    }
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  incr via_count
}

proc overlap {a b} {
  set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
  set y0 [expr {max([lindex $a 1], [lindex $b 1])}]
  set x1 [expr {min([lindex $a 2], [lindex $b 2])}]
  set y1 [expr {min([lindex $a 3], [lindex $b 3])}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return ""
  }
  return [list $x0 $y0 $x1 $y1]
}

set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v7 [$tech findLayer V7]
set v8 [$tech findLayer V8]
foreach net $nets {
  set swire [lindex [$net getSWires] 0]
  set name [$net getName]
  set old_m7 [straps $net M7]
  set old_m8 [straps $net M8]
  set old_m9 [straps $net M9]
  set added_m8 {}
  set added_m9 {}
  foreach item $new_m8 {
    if {[lindex $item 0] eq $net} {
      lappend added_m8 [lindex $item 1]
      odb::dbSBox_create $swire $m8 {*}[lindex $item 1] STRIPE
    }
  }
  foreach item $new_m9 {
    if {[lindex $item 0] eq $net} {
      lappend added_m9 [lindex $item 1]
      odb::dbSBox_create $swire $m9 {*}[lindex $item 1] STRIPE
    }
  }
  set before $via_count
  # V8, with the grid's cut pitch of 0.114 um (flow/pdn.tcl): new M9 over
  # every M8 strap, and old M9 over the new M8 straps
  foreach strap9 $added_m9 {
    foreach strap8 [concat $old_m8 $added_m8] {
      set box [overlap $strap9 $strap8]
      if {$box ne ""} {
        via_array $swire $box $v8 $m8 $m9 [um 0.04] [um 0.114] [um 0.02] [um 0.02]
      }
    }
  }
  foreach strap9 $old_m9 {
    foreach strap8 $added_m8 {
      set box [overlap $strap9 $strap8]
      if {$box ne ""} {
        via_array $swire $box $v8 $m8 $m9 [um 0.04] [um 0.114] [um 0.02] [um 0.02]
      }
    }
  }
  # V7, with the default array's cut and pitch: every M7 strap under a new
  # M8 strap
  foreach strap7 $old_m7 {
    foreach strap8 $added_m8 {
      set box [overlap $strap7 $strap8]
      if {$box ne ""} {
        via_array $swire $box $v7 $m7 $m8 [um 0.032] [um 0.078] [um 0.011] [um 0.009]
      }
    }
  }
  puts [format "eco_grid: %s: %d straps on M8 and %d on M9 added (%d and %d before), %d via arrays" \
    $name [llength $added_m8] [llength $added_m9] [llength $old_m8] [llength $old_m9] [expr {$via_count - $before}]]
}
write_db $::env(RESULTS_DIR)/5_7_eco_grid.odb
