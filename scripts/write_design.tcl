# -----------------------------------------------------------------------------
# write_design.tcl  Netlist or database copy, with an optional case edit
# -----------------------------------------------------------------------------

read_db $::env(CHECK_ODB)

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set output $::env(CHECK_OUTPUT)
if {[file extension $output] eq ".odb"} {
  write_db $output
} else {
  write_verilog $output
}
