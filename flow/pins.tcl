# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

# Find the spine between the west field, whose pins face east, and the east field
set spine_x0 [$die xMin]
set spine_x1 [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set spine_x0 [expr {max($spine_x0, [$box xMax])}]
  } else {
    set spine_x1 [expr {min($spine_x1, [$box xMin])}]
  }
}
set spine [format "%.3f-%.3f" [expr {double($spine_x0) / $dbu}] [expr {double($spine_x1) / $dbu}]]

# Fetch on the north edge, over the spine
set_io_pin_constraint -pin_names [port_names {lookup_* predict_*}] -region top:$spine

# Branch unit and retire on the south edge, over the spine
set_io_pin_constraint -pin_names [port_names {history_* update_*}] -region bottom:$spine

# Core clock and reset at the middle of the south edge
set middle [expr {double([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
  -region bottom:[format "%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]

# Register port and scan on the west edge
set_io_pin_constraint -pin_names [port_names {reg_* scan_*}] -region left:*

puts "pins: spine $spine um, clock at $middle um"
