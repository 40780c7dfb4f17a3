# -----------------------------------------------------------------------------
# clock_slew.tcl  Clock-tree pin slews of one mode and corner
# -----------------------------------------------------------------------------

set corner     $::env(CHECK_CORNER)
set parasitics $::env(CHECK_PARASITICS)
set limit      $::env(CHECK_LIMIT)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(CHECK_ODB)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set ::SIGNOFF_MODE $::env(CHECK_MODE)
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# Clock network pins
# A pin belongs to the tree when a clock arrives at it as a clock: buffer,
# gate and mux pins, and the clock pins of registers and macros.
set worst 0.0
set worst_pin ""
set pins 0
set over 0
foreach pin [get_pins -hierarchical *] {
  if {![llength [get_property $pin clocks]]} continue
  if {[get_property $pin is_port]} continue
  set slew [get_property $pin slew_max]
  incr pins
  if {$slew > $limit} { incr over }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "SLEW %s %s pins %d over %d worst %.4f at %s" $::SIGNOFF_MODE $corner $pins $over $worst $worst_pin]
