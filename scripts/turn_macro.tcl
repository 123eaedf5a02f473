read_db $::env(ODB)
set block [ord::get_db_block]
set bank [$block findInst {u_btb.bank\[0\].u_sram.u_mem}]
set box [$bank getBBox]
# bank 0 turned half round
$bank setPlacementStatus PLACED
$bank setOrient R180
$bank setLocation [$box xMin] [$box yMin]
$bank setPlacementStatus FIRM
write_db $::env(TURNED)
