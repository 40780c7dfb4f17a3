# -----------------------------------------------------------------------------
# pre_global_route.tcl  Antenna diodes at the macro pins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] macro_diodes.tcl]

set diodes [add_macro_diodes macro_diode $::diode_reach]
if {[llength $diodes] == 0} {
  utl::error FLW 910 "no macro pin found for antenna diodes"
}

# The supply pins are joined before legalization, and the diodes then stay
# where the legalizer puts them
global_connect
detailed_placement
check_placement -verbose

set missing [unserved_diode_targets]
if {[llength $missing] > 0} {
  utl::error FLW 911 "[llength $missing] macro pins without a diode within [expr {$::diode_reach + $::diode_spread}] um: [lrange $missing 0 9]"
}
utl::info FLW 912 "[llength $diodes] antenna diodes at macro inputs and the gates that macros drive"
