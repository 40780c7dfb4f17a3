# -----------------------------------------------------------------------------
# gated_flops.tcl  Share of flops behind clock gates
# -----------------------------------------------------------------------------

set netlist $::env(CHECK_NETLIST)
set limit   90.0

if {![file exists $netlist]} {
  puts "FAIL gated_flops no netlist $netlist"
  exit 1
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design cmc

# Clock source of a net
# The net is followed back to a port through buffers, delay cells and clock
# gates only.
# The answer is gated, free (no gate on the way) or the cell that stopped it.
proc clock_source {net} {
  global source_of
  if {[info exists source_of($net)]} { return $source_of($net) }
  set name [get_full_name $net]
  if {[llength [get_ports -quiet -of_objects $net]]} {
    set answer [list free $name]
  } else {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
      set answer [list undriven $name]
    } else {
      set cell [get_cells -of_objects [lindex $driver 0]]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set answer [clock_source [lindex [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==A"]] 0]]
      } elseif {$master eq "sg13g2_slgcp_1"} {
        set answer [clock_source [lindex [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]] 0]]
        if {[lindex $answer 0] in {free gated}} {
          set answer [list gated [lindex $answer 1]]
        }
      } else {
        set answer [list "through $master" $name]
      }
    }
  }
  set source_of($net) $answer
  return $answer
}

# Spare groups (spare_gNN_<kind>) have their clock pins tied low, so their
# flops and clock gates are never clocked. They are left out of the ratio and
# counted on their own line. A spare whose clock is not tied low counts like
# any other flop.
proc tied_spare {cell} {
  if {![regexp {^spare_g\d+_} [get_full_name $cell]]} { return 0 }
  set net [lindex [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]] 0]
  return [expr {$net ne "" && [clock_source $net] eq [list "through sg13g2_tielo" [get_full_name $net]]}]
}

set counts [dict create]
set flops 0
set spare_flops 0
foreach cell [get_cells -hierarchical -filter "ref_name=~sg13g2_*df*"] {
  if {[tied_spare $cell]} {
    incr spare_flops
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
  set net [lindex [get_nets -quiet -of_objects $clock_pin] 0]
  if {$net eq ""} {
    set kind unclocked
  } else {
    lassign [clock_source $net] kind port
    if {$kind in {gated free}} { set kind "$kind from $port" }
  }
  dict incr counts $kind
  incr flops
}
set spare_gates 0
foreach cell [get_cells -hierarchical -filter "ref_name==sg13g2_slgcp_1"] {
  if {[tied_spare $cell]} { incr spare_gates }
}
puts "gated_flops spares: flops $spare_flops, clock gates $spare_gates, clocks tied low, left out of the ratio"

set gated 0
set detail {}
foreach kind [lsort [dict keys $counts]] {
  lappend detail "$kind [dict get $counts $kind]"
  if {[string match gated* $kind]} { incr gated [dict get $counts $kind] }
}
if {$flops == 0} {
  puts "FAIL gated_flops no flops in $netlist"
  exit 1
}
set share [expr {100.0 * $gated / $flops}]
set verdict [expr {$share >= $limit ? "PASS" : "FAIL"}]
puts [format "%s gated_flops %d of %d flops (%.1f%%) behind clock gates, %.0f%% needed (%s)" \
  $verdict $gated $flops $share $limit [join $detail ", "]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
