# -----------------------------------------------------------------------------
# layout_dump.tcl  Instance boxes of a database for the layout picture
# -----------------------------------------------------------------------------
# Usage: openroad -no_init -exit layout_dump.tcl, with env ODB and BOXES set.

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $out "$kind,[$box xMin],[$box yMin],[$box xMax],[$box yMax],[$inst getName]"
}
close $out
