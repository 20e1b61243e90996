# Route a signal net across the sensor keep-out on M3
# expect: no signal wire on M1 to M4 in the keep-out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set net [odb::dbNet_create $block probe_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
set y [expr {([$die yMin] + [$die yMax]) / 2}]
$encoder addPoint [expr {[$die xMin] + 40 * $dbu}] $y
$encoder addPoint [expr {[$die xMin] + 80 * $dbu}] $y
$encoder end
