# -----------------------------------------------------------------------------
# paths.tcl  Timing of the tap hold change's paths
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(CMC_SDC)

# Functional mode, as sign-off's func mode holds it
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_en]

# The final extraction, read at each corner with sign-off's spread on
# capacitance (max at slow, min at fast)
foreach corner $::env(CORNERS) {
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  set handle [open $::env(RESULTS_DIR)/6_final.spef]
  set text [read $handle]
  close $handle
  regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text
  set scaled $::env(RESULTS_DIR)/6_final_$corner.spef
  set handle [open $scaled w]
  puts -nonewline $handle $text
  close $handle
  read_spef -corner $corner $scaled
}

set report $::env(REPORTS_DIR)/hold_paths.rpt
set handle [open $report w]
close $handle

# Every net that the change made, and the tap write enables of both lanes,
# through which each new path runs
set nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^(eco_adapt_|eco_copy_|adapt_hold$|main_hold$|copy_hold$|u_cdc\.cfg_transfer_hold$)} $name] ||
      [regexp {tap_hold$|tap_wr_enable$} $name]} {
    lappend nets $name
  }
}

foreach name [lsort $nets] {
  foreach {corner delay} {slow max fast min} {
    sta::redirect_string_begin
    report_checks -corner $corner -path_delay $delay -through [get_nets $name] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3
    set text [sta::redirect_string_end]
    set handle [open $report a]
    puts $handle "=== $name, $corner, $delay"
    puts $handle $text
    close $handle
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      utl::error FLW 1041 "[string map {\\ ""} $name]: no $delay path at $corner"
    }
    utl::info FLW 1040 [format "%-40s %-5s %s slack %s" [string map {\\ ""} $name] $corner $delay $slack]
  }
}

# Routed length of each new net by layer
foreach name [lsort $nets] {
  sta::redirect_string_begin
  report_wire_length -net [get_nets $name] -detailed_route -verbose
  set text [sta::redirect_string_end]
  set handle [open $report a]
  puts $handle "=== $name, routed length"
  puts $handle $text
  close $handle
}
