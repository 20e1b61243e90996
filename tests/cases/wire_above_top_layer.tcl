# Route a signal net on M8, above the top signal layer
# expect: no signal wire above M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set net [odb::dbNet_create $block probe_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
set y [expr {([$die yMin] + [$die yMax]) / 2}]
$encoder addPoint [expr {[$die xMin] + 150 * $dbu}] $y
$encoder addPoint [expr {[$die xMin] + 190 * $dbu}] $y
$encoder end
