# -----------------------------------------------------------------------------
# gated_flops_bypassed.tcl  Every clock gate bypassed to its clock input
# -----------------------------------------------------------------------------

set bypassed 0
foreach gate [[ord::get_db_block] getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set source [[$gate findITerm CLK] getNet]
  set gated  [[$gate findITerm GCLK] getNet]
  if {$source eq "NULL" || $gated eq "NULL"} continue
  foreach load [$gated getITerms] {
    if {[$load getInst] eq $gate} continue
    $load disconnect
    $load connect $source
  }
  incr bypassed
}
puts "case: $bypassed clock gates bypassed"
