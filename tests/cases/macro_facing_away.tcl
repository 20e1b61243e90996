# Turn way 0's tag macro to face the west edge
# expect: orientation R0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_tag_way0* [$inst getName]]} break
}
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
