# -----------------------------------------------------------------------------
# floorplan_rotated.tcl  One north trace macro turned to MX
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0" && [string match *u_trace_buf* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus LOCKED
    break
  }
}
