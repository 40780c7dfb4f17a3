# -----------------------------------------------------------------------------
# spare_reach_group_removed.tcl  Final layout with one spare group taken out
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set removed {}
foreach inst [$block getInsts] {
  if {[string match spare_g10_* [$inst getName]]} {
    lappend removed $inst
  }
}
if {[llength $removed] == 0} {
  error "spare group spare_g10 not found"
}

# The do-not-touch flags stop the removal
foreach inst $removed {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
  }
}
foreach inst $removed {
  odb::dbInst_destroy $inst
}
