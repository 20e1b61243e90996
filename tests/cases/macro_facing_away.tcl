# Turn way 0's tag macro to face the west edge
# expect: orientation R0
set inst [[ord::get_db_block] findInst u_main_table.u_tag_way0.u_sram]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
