# -----------------------------------------------------------------------------
# scan_chains.tcl  Scan chain lengths traced in a netlist
# -----------------------------------------------------------------------------

set netlist $::env(CHECK_NETLIST)
set output  $::env(CHECK_OUTPUT)
set libs    $::env(CHECK_LIBS)

foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design cmc

# Pass-through cells
# Placement and repair may put buffers or delay cells between two scan flops.
proc is_repeater {cell} {
  return [expr {[string match {sg13g2_buf_*} $cell] || [string match {sg13g2_dlygate*} $cell]}]
}

# Next stage of chain index from net: a flop, the scan output, or nothing
proc next_stage {net index} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_full_name $port] eq "scan_out\[$index\]"} { return [list end ""] }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set name [get_property $pin lib_pin_name]
      if {$name eq "SCD"} { return [list flop $cell] }
      if {[is_repeater $master]} {
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend pending [lindex [get_nets -of_objects $output] 0]
        }
      }
    }
  }
  return [list open ""]
}

set channel [open $output w]
for {set index 0} {$index < 8} {incr index} {
  set net [get_nets "scan_in\[$index\]"]
  set length 0
  set state open
  while {$length <= 100000} {
    lassign [next_stage $net $index] state flop
    if {$state ne "flop"} break
    incr length
    set net [lindex [get_nets -of_objects [get_pins -of_objects $flop -filter "lib_pin_name==Q"]] 0]
  }
  puts $channel "chain $index $length $state"
  puts "chain $index: $length flops, $state"
}
# Unused spare scan flops have their clock tied low and stand on no chain
proc tied_spare {cell} {
  if {![regexp {^spare_g\d+_} [get_full_name $cell]]} { return 0 }
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]]
  if {[llength $net] == 0} { return 0 }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tielo"} { return 1 }
  }
  return 0
}

set flops 0
set spares 0
foreach cell [get_cells -hierarchical -filter "ref_name=~sg13g2_sdf*"] {
  if {[tied_spare $cell]} {
    incr spares
  } else {
    incr flops
  }
}
puts $channel "flops $flops"
puts $channel "spares $spares"
close $channel
