# -----------------------------------------------------------------------------
# power_ratio.tcl  Standard-cell power at idle, quarter and full load
# -----------------------------------------------------------------------------

set odb        $::env(CHECK_ODB)
set parasitics $::env(CHECK_PARASITICS)
set activity   $::env(CHECK_ACTIVITY)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Design and typical views
read_db $odb
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# Functional mode with propagated clocks once the tree exists
set ::SIGNOFF_MODE func
if {$parasitics ne "placement"} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)

# Parasitics
# A placed database has no wires, so its figures rest on the platform's
# estimate from placement. A database with its clock tree but no routes is
# estimated from placement with the project's fitted wire RC.
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics eq "estimate"} {
  source [file dirname [info script]]/../flow/layer_rc.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# Flat cell names
# The activity reader takes no slash in a name, so the cells carry a double
# underscore in its place, as in the dumps. This follows the parasitics,
# which name the cells as the layout does.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string first / $name] >= 0} {
    $inst rename [string map {/ __} $name]
  }
}

# SRAM read data
# Each macro output is taken off its net, so that its loads start the
# activity propagation with their own dumped activity. The propagation never
# crosses the macros' clock-to-output arcs and would leave the read data and
# its loads at zero toggles. Delays are found first, so that the loads keep
# the slew of their macro. The antenna diodes on the read data have no
# function and no dumped activity, and are not counted as loads.
set macros [get_cells -filter "ref_name=~RM_IHPSG13_*"]
sta::find_delays
set read_outputs 0
set read_loads {}
foreach pin [get_pins -of_objects $macros -filter "direction==output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} continue
  incr read_outputs
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {[string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} continue
    lappend read_loads $load
  }
  disconnect_pin $net $pin
}

# Toggles per clk cycle and share of time high over a set of pins, as the
# power analysis reads them
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]

proc toggle_line {handle label pins} {
  set density 0.0
  set duty 0.0
  set origins {}
  foreach pin $pins {
    lassign [get_property $pin activity] pin_density pin_duty origin
    set density [expr {$density + $pin_density}]
    set duty [expr {$duty + $pin_duty}]
    lappend origins $origin
  }
  set count [llength $pins]
  if {$count == 0} {
    puts $handle [format "%-64s %5d %10s %8s  %s" $label 0 - - none]
    return
  }
  puts $handle [format "%-64s %5d %10.4f %8.4f  %s" $label $count \
    [expr {$density * $::period / $count}] [expr {$duty / $count}] [join [lsort -unique $origins] ,]]
}

# Each run's activity
foreach run {idle quarter workload} {
  read_saif -scope power_activity_tb/bench/dut $activity/$run.saif
  report_activity_annotation > $activity/$run.annotation.rpt
  report_power -digits 6 > $activity/$run.power.rpt
  puts "report $run $activity/$run.power.rpt"

  # Read-data loads that took their activity from the dump
  set dumped 0
  set density 0.0
  foreach pin $read_loads {
    lassign [get_property $pin activity] pin_density pin_duty origin
    if {$origin eq "saif"} {
      incr dumped
    }
    set density [expr {$density + $pin_density}]
  }
  set handle [open $activity/$run.read_data.rpt w]
  puts $handle "outputs $read_outputs"
  puts $handle "loads   [llength $read_loads]"
  puts $handle "saif    $dumped"
  puts $handle [format "toggles %.6f" [expr {[llength $read_loads] ? $density * $period / [llength $read_loads] : 0}]]
  close $handle

  set handle [open $activity/$run.toggles.rpt w]
  puts $handle [format "%-64s %5s %10s %8s  %s" signal pins toggles high source]
  toggle_line $handle clk [get_ports clk]
  toggle_line $handle ring_clk [get_ports ring_clk]
  foreach bus {dmd_phase0 dmd_phase1 frm_phase0 frm_phase1} {
    toggle_line $handle $bus [get_ports $bus*]
  }
  toggle_line $handle "read data, all macros" $read_loads
  foreach enable {A_MEN B_MEN} {
    toggle_line $handle "$enable, all macros" [get_pins -quiet -of_objects $macros -filter "lib_pin_name==$enable"]
  }

  # Each macro's enables with its master, from which the table weighs its
  # accesses
  foreach macro $macros {
    foreach enable {A_MEN A_REN B_MEN B_REN} {
      set pin [get_pins -quiet -of_objects $macro -filter "lib_pin_name==$enable"]
      if {[llength $pin]} {
        toggle_line $handle "[get_full_name $pin] [get_property $macro ref_name]" $pin
      }
    }
  }
  close $handle
}
