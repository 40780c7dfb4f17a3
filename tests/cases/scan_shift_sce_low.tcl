# -----------------------------------------------------------------------------
# scan_shift_sce_low.tcl  One scan flop with its scan enable tied low
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach flop [$block getInsts] {
  if {[string match sg13g2_sdf* [[$flop getMaster] getName]]} break
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_tie]
set low [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L_LO] connect $low
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect $low
puts "case: [$flop getName] shifts its functional input"
