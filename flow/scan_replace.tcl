# -----------------------------------------------------------------------------
# scan_replace.tcl  Scan flops and clock-gate test enables
# -----------------------------------------------------------------------------

# This runs before the power grid, because the scan swap fails once the grid
# exists, and so that placement and its timing already see the scan flops.
set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Scan flops
# scan_replace swaps every flop for its scan twin. Until the chains are
# stitched each flop shifts in its own data input.
scan_replace

set swapped 0
set gates   0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    foreach pin {SCE SCD} {
      [$inst findITerm $pin] disconnect
    }
    [$inst findITerm SCE] connect $scan_en
    [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
    incr swapped
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set test_enable [$inst findITerm SCE]
    $test_enable disconnect
    $test_enable connect $scan_en
    incr gates
  }
}
utl::info FLW 920 "scan flops swapped in: $swapped, clock gates on scan_en: $gates"

# Ties left without a load by the clock gates
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}
