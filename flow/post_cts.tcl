# -----------------------------------------------------------------------------
# post_cts.tcl  Constraints on the built tree, macro clocks, then repair
# -----------------------------------------------------------------------------

# Port budgets follow the mean register arrival once the tree exists
set ::clock_tree_built 1
source $::env(CMC_SDC)
estimate_parasitics -placement

# =============================================================================
# Macro clock arrival
# =============================================================================

# A macro's clock-to-output takes 6.5 ns of the 8.33 ns period at the slow
# corner, and its read data goes straight into a capture register of its
# unit. The tree builder clocks the macros later than those registers, so
# each macro's clock pins climb its branch, one buffer at a time, until they
# lead the mean register arrival of the unit by the lead below. A net takes
# no more than the fanout limit of 8 loads.
set macro_lead 0.6
set fanout_max 8

proc clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# Registers of each unit that holds a macro
set block [ord::get_db_block]
set ::registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set path [split [$inst getName] /]
  if {[llength $path] > 1} {
    dict lappend ::registers [lindex $path 0] [$inst getName]/CLK
  }
}

proc unit_arrival {unit} {
  set sum 0.0
  set pins [dict get $::registers $unit]
  foreach pin $pins {
    set sum [expr {$sum + [get_property [sta::find_pin $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  set target [expr {[unit_arrival $unit] - $macro_lead}]
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]]} {
      lappend clocks $iterm
    }
  }
  set first [lindex $clocks 0]
  set start [get_property [sta::find_pin $name/[[$first getMTerm] getName]] arrival_max_rise]
  set arrival $start
  while {$arrival > $target} {
    set net    [$first getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
    set upper [[$buffer findITerm A] getNet]
    if {[clock_loads $upper] - 1 + [llength $clocks] > $fanout_max} break
    foreach iterm $clocks {
      $iterm disconnect
      $iterm connect $upper
    }
    if {[clock_loads $net] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
    set arrival [get_property [sta::find_pin $name/[[$first getMTerm] getName]] arrival_max_rise]
    incr moved
  }
  utl::info FLW 950 [format "%s clock %.3f to %.3f ns, registers of %s at %.3f ns" $name $start $arrival $unit [expr {$target + $macro_lead}]]
}
utl::info FLW 951 "macro clock pins moved up $moved buffers"

# =============================================================================
# Repair
# =============================================================================

repair_timing_helper
detailed_placement

# =============================================================================
# Clock-pin slew
# =============================================================================

source $::env(CLOCK_REPAIR_TCL)
clock_repair
detailed_placement
