# a clock buffer under a name that no builder of the tree gives: one goes in front of the first store macro's clock
# pin, and scripts/power_budget.py must find it unclassified
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set macro [$block findInst {u_cell_store.g_macro\[0\].u_sram.u_macro}]
set clock_pin [$macro findITerm A_CLK]
set net [$clock_pin getNet]
lassign [$clock_pin getAvgXY] found x y

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_stray_buffer]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
$clock_pin disconnect
[$buffer findITerm A] connect $net
set output [odb::dbNet_create $block clock_stray_net]
$output setSigType CLOCK
[$buffer findITerm X] connect $output
$clock_pin connect $output

write_db $::env(CASE_OUT)
