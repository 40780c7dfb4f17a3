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
# estimate from placement.
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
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

# Each run's activity
foreach run {idle quarter workload} {
  read_saif -scope power_activity_tb/bench/dut $activity/$run.saif
  report_activity_annotation > $activity/$run.annotation.rpt
  report_power -digits 6 > $activity/$run.power.rpt
  puts "report $run $activity/$run.power.rpt"
}
