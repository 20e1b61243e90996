# Move a standard cell into the sensor keep-out
# expect: no instance in the keep-out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match SDF* [[$inst getMaster] getName]]} break
}
$inst setLocation [expr {[$die xMin] + 60 * $dbu}] [expr {([$die yMin] + [$die yMax]) / 2}]
