# ============================================================================
# clock_faults.tcl
# Node clock tree with one tile clocked late
# ============================================================================

# a delay cell between u_tile_05's clock pin and its trunk leaf
set block [ord::get_db_block]
set pin   [[$block findInst u_tile_05] findITerm clk_net]
set net   [$pin getNet]
set box   [$pin getBBox]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L] clock_fault_delay]
$delay setLocation [$box xMin] [$box yMin]
$delay setPlacementStatus PLACED

# The trunk's nets are dont_touch against repair.
$net setDoNotTouch 0
set late [odb::dbNet_create $block clock_fault_late]
$late setSigType CLOCK
$pin disconnect
[$delay findITerm A] connect $net
[$delay findITerm Y] connect $late
$pin connect $late
