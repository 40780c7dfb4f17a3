# -----------------------------------------------------------------------------
# floorplan_spare_on_chain.tcl  An unused spare flop left on a chain
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  set name [$inst getName]
  $inst rename spare_g00_sdfrbpq

  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_g00_tie0]
  set net [odb::dbNet_create $block spare_g00_tie0_net]
  [$tie findITerm L_LO] connect $net
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $net
  puts "case: $name renamed spare_g00_sdfrbpq, its clock tied low, its chain kept"
  break
}
