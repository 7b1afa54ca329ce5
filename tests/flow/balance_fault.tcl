# A copy of the routed cluster before its clock balance, with one column
# buffer already at the slowest threshold voltage that the stage knows.
read_db $::env(BALANCE_SOURCE)
set inst [[ord::get_db_block] findInst clk_column_1]
regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_R slowest
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster $slowest]
$inst setDoNotTouch 1
puts "balance fault: clk_column_1 made $slowest"
write_db $::env(RESULTS_DIR)/5_route.odb
