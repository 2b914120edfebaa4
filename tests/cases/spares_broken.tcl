# Wrong on purpose: the placed database with one spare inverter removed, dont_touch on one spare flop and another
# spare flop clocked from a tie cell
source flow/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set inverter [$block findInst spare_c00_r00_0]
$inverter setDoNotTouch 0
odb::dbInst_destroy $inverter

[$block findInst spare_c01_r00_9] setDoNotTouch 1

set clock [[$block findInst spare_c02_r00_9] findITerm CLK]
$clock disconnect
$clock connect [$block findNet spare_c02_r00_tie2_net]

write_db $::env(SPARES_BAD_DB)
