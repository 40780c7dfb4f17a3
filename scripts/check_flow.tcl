# -----------------------------------------------------------------------------
# check_flow.tcl  Constraints, macros and supplies of a placed cmc
# -----------------------------------------------------------------------------

# Reads CHECK_ODB, and the libraries and SDC named by the flow settings.
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro placement or an unconnected supply.

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set failures 0
proc verdict {ok name detail} {
  global failures
  puts [format "%-4s  %-14s  %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}
if {![file exists $odb_file]} {
  puts "FAIL  inputs  $odb_file is missing"
  exit 1
}

# Libraries and constraints, as the flow reads them
foreach lib [concat $::env(SLOW_LIB_FILES)] { read_liberty $lib }
read_db $odb_file

# Names that match nothing are caught as they are read. OpenSTA reports them
# as warnings, so every get_* is wrapped to count empty results.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::checked_$command
  proc ::$command {args} [format {
    set found [::checked_%s {*}$args]
    if {![llength $found]} { lappend ::unmatched "%s $args" }
    return $found
  } $command $command]
}
source $::env(CMC_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
verdict [expr {![llength $::unmatched]}] sdc_names \
  [expr {[llength $::unmatched] ? "matches nothing: [join $::unmatched {; }]" : "every name in the SDC matches"}]

# Unconstrained endpoints
# check_setup also lists endpoints reached only from an asynchronous input,
# which its set_max_delay bounds. Those with a checked path are let through.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set loose {}
foreach line [split $report "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning* $pin]} continue
  sta::redirect_string_begin
  report_checks -to [get_pins $pin] -path_delay max
  set path [sta::redirect_string_end]
  if {![regexp {slack \((MET|VIOLATED)\)} $path]} { lappend loose $pin }
}
verdict [expr {![llength $loose]}] constrained \
  [expr {[llength $loose] ? "[llength $loose] unconstrained: [lrange $loose 0 5]" : "every endpoint has a checked path"}]

sta::redirect_string_begin
check_setup -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
verdict [expr {$report eq ""}] clocks [expr {$report eq "" ? "check_setup clean" : [string range $report 0 600]}]

# Macros
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set bad {}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr count
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$inst getName] not fixed" }
  if {$x % $grid || $y % $grid} { lappend bad "[$inst getName] off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict [expr {$count == 14 && ![llength $bad]}] macros "$count macros[expr {[llength $bad] ? ": [join [lrange $bad 0 3] {; }]" : ", fixed, on grid, inside the core, apart"}]"

# Supplies: every supply pin on its net, and each net's grid whole
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $open]}] supply_pins "[llength $open] unconnected[expr {[llength $open] ? ": [lrange $open 0 3]" : ""}]"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  verdict $ok grid_$net [expr {$ok ? "connected" : $message}]
}

puts "check_flow: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
