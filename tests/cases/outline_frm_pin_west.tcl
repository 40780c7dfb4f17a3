# -----------------------------------------------------------------------------
# outline_frm_pin_west.tcl  A framer pin moved to the west edge
# -----------------------------------------------------------------------------

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name frm_valid -layer Metal3 -location [list 0 [expr {[$die dy] / 2.0 / $dbu}]] \
  -pin_size {0.3 0.3} -force_to_die_boundary
puts "case: frm_valid on the west edge"
