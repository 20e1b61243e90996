# Pin order of a routed design

read_db $::env(ITP_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# Find each signal pin's edge, layer and centre
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin-order: [$bterm getName] has [llength $bpins] pin shapes"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] == 0} {
    error "pin-order: [$bterm getName] has no shape"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [list W [expr {$x - $die_x0}]] [list E [expr {$die_x1 - $x}]] \
    [list S [expr {$y - $die_y0}]] [list N [expr {$die_y1 - $y}]]]
  set edge [lindex [lsort -integer -index 1 $distances] 0 0]
  set along [expr {$edge in {W E} ? $y : $x}]
  lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
}

# Number the pins along each edge, south to north and west to east
set out [open $::env(ITP_PIN_ORDER) w]
puts $out "pin,edge,order,layer,x_um,y_um"
set count 0
foreach edge {N E S W} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y
    puts $out [format "%s,%s,%d,%s,%.3f,%.3f" $name $edge $order $layer \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    incr order
    incr count
  }
}
close $out
puts "pin-order: $count pins written to $::env(ITP_PIN_ORDER)"
