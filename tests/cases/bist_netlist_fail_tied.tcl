# -----------------------------------------------------------------------------
# bist_netlist_fail_tied.tcl  bist_fail output buffer tied low
# -----------------------------------------------------------------------------

set block  [ord::get_db_block]
set driver [[[$block findBTerm bist_fail] getNet] getFirstOutput]
set buffer [$driver getInst]
set tie    [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_tie]
set low    [odb::dbNet_create $block case_bist_fail_low]
[$tie findITerm L_LO] connect $low
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $low
puts "case: [$buffer getName] ([[$buffer getMaster] getName]) drives bist_fail from a tie"
