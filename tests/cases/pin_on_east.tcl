# Move lookup_valid to the east edge
# expect: lookup_valid on east
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm lookup_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $height}] [expr {[$die yMax] / 2}] [$die xMax] [expr {[$die yMax] / 2 + $width}]
