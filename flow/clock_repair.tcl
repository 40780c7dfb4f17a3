# -----------------------------------------------------------------------------
# clock_repair.tcl  Clock-pin slew after the tree
# -----------------------------------------------------------------------------
#
# The specification bounds a register's clock-pin slew at 150 ps at the
# typical corner. In run 08, 23 clock pins broke it, in two ways:
#   - a clock-gating cell that drives one flop with no buffer below it
#     stood up to 523 um from that flop (399 ps at typical);
#   - a leaf buffer of a gated branch stood far from its sinks, up to
#     1,200 um for the branch of one gate (155 to 227 ps at typical).
# Each such driver moves to the centre of its loads. Where that leaves more
# than clock_wire_max of wire between the driver and the cell that feeds it,
# a buffer goes halfway along. Detailed placement afterwards legalizes them.
#
# The flow loads the slow and fast corners only. Extraction of run 08 read
# slow-corner clock-pin slews at 1.25 times the typical ones below a buffer
# and 1.7 times below a clock-gating cell, so the limit here is taken at the
# slow corner: 150 ps there leaves margin on every kind of driver.

# The flow sources its hooks inside a procedure, so the settings are global
set ::clock_slew_max 0.150
set ::clock_wire_max 400.0
set ::clock_buffer   sg13g2_buf_16

proc clock_pin_slew {pin_name} {
  set pin [sta::find_pin $pin_name]
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value > $worst} { set worst $value }
  }
  return $worst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register clock pins over the limit, and the cells that drive them
proc clock_pins_over {limit} {
  set block [ord::get_db_block]
  set over {}
  foreach inst [$block getInsts] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set pin [$inst getName]/CLK
    set slew [clock_pin_slew $pin]
    if {$slew > $limit} {
      lappend over [list $pin $slew [$clk getNet]]
    }
  }
  return $over
}

proc clock_repair {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  estimate_parasitics -placement
  set over [clock_pins_over $::clock_slew_max]
  set worst 0.0
  foreach item $over { set worst [expr {max($worst, [lindex $item 1])}] }
  utl::info FLW 970 [format "clock pins over %.3f ns at slow before repair: %d, worst %.3f ns" \
    $::clock_slew_max [llength $over] $worst]

  # Drivers to move, once each
  set drivers {}
  foreach item $over {
    set driver [[lindex $item 2] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }

  # Each driver to the centre of its loads
  set moved {}
  dict for {name driver} $drivers {
    # The root gates stay at the clock root
    if {[string match u_gate_* $name]} continue
    set output [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
    set net [[$driver findITerm $output] getNet]
    set sx 0; set sy 0; set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [inst_center [$iterm getInst]] x y
      incr sx $x; incr sy $y; incr loads
    }
    if {$loads == 0} continue
    set cx [expr {$sx / $loads}]
    set cy [expr {$sy / $loads}]
    lassign [inst_center $driver] dx dy
    if {abs($cx - $dx) + abs($cy - $dy) < 10 * $dbu} continue
    set width  [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    $driver setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
    $driver setPlacementStatus PLACED
    lappend moved $driver
  }

  # A repeater halfway along a long wire from the feeding cell
  set master   [[ord::get_db] findMaster $::clock_buffer]
  set buffered 0
  foreach driver $moved {
    set input [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    set feed_net [$input getNet]
    set feeder [$feed_net getFirstOutput]
    if {$feeder eq "NULL"} continue
    lassign [inst_center $driver] cx cy
    lassign [inst_center [$feeder getInst]] fx fy
    set length [expr {(abs($cx - $fx) + abs($cy - $fy)) / double($dbu)}]
    if {$length <= $::clock_wire_max} continue
    set repeater [odb::dbInst_create $block $master clkrep_$buffered]
    set net [odb::dbNet_create $block clkrep_net_$buffered]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$repeater findITerm A] connect $feed_net
    [$repeater findITerm X] connect $net
    $repeater setLocation [expr {($cx + $fx) / 2 - [$master getWidth] / 2}] \
      [expr {($cy + $fy) / 2 - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    incr buffered
  }
  set moved [llength $moved]
  global_connect

  utl::info FLW 971 "clock drivers moved to their loads: $moved, repeaters added: $buffered"
}
