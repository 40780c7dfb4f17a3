# -----------------------------------------------------------------------------
# power_ratio_foreign_netlist.tcl  Cell names that differ from the netlist
# -----------------------------------------------------------------------------

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  $inst rename "case_[$inst getName]"
  incr renamed
}
puts "case: $renamed cells renamed"
