# -----------------------------------------------------------------------------
# power_groups.tcl  Standard-cell power by clock-network group
# -----------------------------------------------------------------------------

set odb        $::env(CHECK_ODB)
set parasitics $::env(CHECK_PARASITICS)
set activity   $::env(CHECK_ACTIVITY)
set output     $::env(CHECK_OUTPUT)

# Design and typical views
read_db $odb
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

# Trial master for the delay buffers inside a chain, that is those whose one
# load is another delay buffer, set before the parasitics are read. The last
# buffer of each chain keeps its drive. The layout keeps its wires, so the
# figures are an estimate of the change.
if {[info exists ::env(CHECK_CHAIN_MASTER)] && $::env(CHECK_CHAIN_MASTER) ne ""} {
  set master [[ord::get_db] findMaster $::env(CHECK_CHAIN_MASTER)]
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads [load_pins $net]
    if {[llength $loads] == 1 && [string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
      lappend resized $inst
    }
  }
  foreach inst $resized {
    $inst swapMaster $master
  }
  puts "CHAIN [llength $resized] delay buffers to $::env(CHECK_CHAIN_MASTER)"
}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# A database with its clock tree but no routes is estimated from placement
# with the project's fitted wire RC
if {$parasitics eq "estimate"} {
  source [file dirname [info script]]/../flow/layer_rc.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# The activity reader takes no slash in a name, as in power_ratio.tcl
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] >= 0} {
    $inst rename [string map {/ __} $name]
  }
}
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# SRAM read data off the macros, as in power_ratio.tcl, so that its loads
# take their dumped activity
sta::find_delays
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*"] -filter "direction==output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    disconnect_pin $net $pin
  }
}

# =============================================================================
# Clock networks, traced from the ports
# =============================================================================

# Each net below a clock port is ungated while only buffers and inverters
# lie between it and the port, and gated below the first gating cell. Every
# cell reached gets a group, and every clock net its kind and depth.

proc trace_clock {port prefix} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set queue [list [list $start ungated 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net kind depth
    if {$net eq "NULL"} continue
    dict set ::clock_nets [$net getName] [list $net $prefix $kind $depth]
    foreach iterm [load_pins $net] {
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} continue
      if {[string match sg13g2_*df* $master] && $pin eq "CLK"} {
        dict set ::group $name "$prefix $kind register"
        continue
      }
      if {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
        if {$kind eq "ungated"} {
          set role [expr {[string match u_gate_* $name] ? "root gate" : "gate on ungated tree"}]
        } else {
          set role "gated tree"
        }
        dict set ::group $name "$prefix $role"
        dict set ::gates $name [list $prefix $kind $depth]
        lappend queue [list [[$inst findITerm GCLK] getNet] gated [expr {$depth + 1}]]
        continue
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && $pin eq "A"} {
        dict set ::group $name "$prefix $kind tree"
        set out [$inst findITerm X]
        if {$out eq "NULL"} { set out [$inst findITerm Y] }
        lappend queue [list [$out getNet] $kind [expr {$depth + 1}]]
        continue
      }
      dict set ::other_loads $name/$pin "$prefix $kind $master"
    }
  }
}

set ::group {}
set ::gates {}
set ::clock_nets {}
set ::other_loads {}
trace_clock clk clk
trace_clock ring_clk ring
dict for {pin where} $::other_loads {
  puts "other clock load $pin ($where)"
}

# Sinks below each cell of the ungated clk tree, so that its power can be
# split by what it serves
proc sinks_below {net} {
  if {$net eq "NULL"} { return {} }
  set name [$net getName]
  if {[dict exists $::sinks_of $name]} { return [dict get $::sinks_of $name] }
  set kinds {}
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend kinds macro
      continue
    }
    if {![dict exists $::group [$inst getName]]} continue
    switch -- [dict get $::group [$inst getName]] {
      {clk ungated tree} {
        set out [$inst findITerm X]
        if {$out eq "NULL"} { set out [$inst findITerm Y] }
        lappend kinds {*}[sinks_below [$out getNet]]
      }
      {clk root gate}            { lappend kinds {root gates} }
      {clk gate on ungated tree} { lappend kinds {enable gates} }
      {clk ungated register}     { lappend kinds registers }
    }
  }
  set kinds [lsort -unique $kinds]
  dict set ::sinks_of $name $kinds
  return $kinds
}

set ::sinks_of {}
set tree_split {}
foreach name [dict keys $::group] {
  if {[dict get $::group $name] ne {clk ungated tree}} continue
  set inst [$block findInst $name]
  set out [$inst findITerm X]
  if {$out eq "NULL"} { set out [$inst findITerm Y] }
  set origin [regsub -all {[0-9]+} [lindex [split $name _] 0] N]
  set kinds [join [sinks_below [$out getNet]] " and "]
  if {$kinds eq ""} { set kinds none }
  dict lappend tree_split [format "%-9s %s" $origin $kinds] $name
}

# Every other cell is data logic, or a macro
set group_order {
  {clk ungated tree} {clk root gate} {clk gate on ungated tree} {clk ungated register}
  {clk gated tree} {clk gated register} {ring ungated tree} {ring root gate}
  {ring gate on ungated tree} {ring ungated register} {ring gated tree}
  {ring gated register} {data logic} {macro}
}
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {[dict exists $::group $name]} {
    set kind [dict get $::group $name]
  } elseif {[$master isBlock]} {
    set kind macro
  } else {
    set kind {data logic}
  }
  dict lappend members $kind $name
}

# =============================================================================
# Clock-net and gate tables, independent of activity
# =============================================================================

set entry [[$block findBTerm clk] getBBox]
set clk_x [expr {([$entry xMin] + [$entry xMax]) / 2.0 / $dbu}]
set clk_y [expr {([$entry yMin] + [$entry yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend xs [expr {[$box xMin] / double($dbu)}]
    lappend ys [expr {[$box yMin] / double($dbu)}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

set handle [open $output/clock_nets.rpt w]
puts $handle [format "clk entry at (%.1f, %.1f) um, core (%.1f, %.1f) to (%.1f, %.1f) um" \
  $clk_x $clk_y [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
puts $handle ""
puts $handle [format "%-40s %-16s %5s %9s %9s %5s %10s %10s %9s  %s" \
  net driver depth x y loads "pin (fF)" "wire (fF)" "span (um)" sinks]
set totals {}
set served {}
dict for {name entry} $::clock_nets {
  lassign $entry net prefix kind depth
  set sta_net [sta::find_net $name]
  set wire [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
  set pin [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set master port
    lassign [list $clk_x $clk_y] x y
  } else {
    set master [[[$driver getInst] getMaster] getName]
    lassign [center [$driver getInst]] x y
  }
  set loads [llength [load_pins $net]]
  if {![dict exists $totals "$prefix $kind"]} {
    dict set totals "$prefix $kind" {0 0.0 0.0 0.0}
  }
  lassign [dict get $totals "$prefix $kind"] count wire_sum pin_sum span_sum
  set span [net_span $net]
  dict set totals "$prefix $kind" [list [incr count] [expr {$wire_sum + $wire}] [expr {$pin_sum + $pin}] [expr {$span_sum + $span}]]
  if {$prefix eq "clk" && $kind eq "ungated"} {
    set sinks [join [sinks_below $net] " and "]
    puts $handle [format "%-40s %-16s %5d %9.1f %9.1f %5d %10.1f %10.1f %9.1f  %s" \
      $name $master $depth $x $y $loads $pin $wire $span $sinks]
    if {![dict exists $served $sinks]} {
      dict set served $sinks {0 0.0}
    }
    lassign [dict get $served $sinks] count wire_sum
    dict set served $sinks [list [incr count] [expr {$wire_sum + $wire}]]
  }
}
puts $handle ""
puts $handle [format "%-40s %6s %12s" "ungated clk nets by sinks" nets "wire (fF)"]
foreach sinks [lsort [dict keys $served]] {
  puts $handle [format "%-40s %6d %12.1f" $sinks {*}[dict get $served $sinks]]
}
puts $handle ""
puts $handle [format "%-14s %6s %12s %12s %12s" kind nets "wire (fF)" "pin (fF)" "span (um)"]
foreach kind {{clk ungated} {clk gated} {ring ungated} {ring gated}} {
  if {![dict exists $totals $kind]} continue
  lassign [dict get $totals $kind] count wire_sum pin_sum span_sum
  puts $handle [format "%-14s %6d %12.1f %12.1f %12.1f" $kind $count $wire_sum $pin_sum $span_sum]
  set key [string map {" " _} $kind]
  puts "NETS $key $count wire_ff [format %.1f $wire_sum] pin_ff [format %.1f $pin_sum]"
}

# Clock arrival at the registers of clk, the balance that a trial must keep
foreach kind {ungated gated} {
  set arrivals {}
  foreach name [dict keys $::group] {
    if {[dict get $::group $name] ne "clk $kind register"} continue
    lappend arrivals [get_property [sta::find_pin $name/CLK] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  puts $handle [format "clk %s registers: arrival %.3f to %.3f ns at typical" $kind [lindex $arrivals 0] [lindex $arrivals end]]
  puts [format "ARRIVAL clk_%s %.3f %.3f" $kind [lindex $arrivals 0] [lindex $arrivals end]]
}

# Gating cells on the ungated clk tree, with their place against the entry
puts $handle ""
puts $handle [format "%-40s %-22s %5s %9s %9s %9s %9s %6s" gate role depth x y dx dy loads]
dict for {name entry} $::gates {
  lassign $entry prefix kind depth
  if {$prefix ne "clk" || $kind ne "ungated"} continue
  set inst [$block findInst $name]
  lassign [center $inst] x y
  set loads [llength [load_pins [[$inst findITerm GCLK] getNet]]]
  puts $handle [format "%-40s %-22s %5d %9.1f %9.1f %9.1f %9.1f %6d" $name [dict get $::group $name] \
    $depth $x $y [expr {$x - $clk_x}] [expr {$y - $clk_y}] $loads]
}

# Cells of each clock group by master
puts $handle ""
foreach kind $group_order {
  if {![dict exists $members $kind] || $kind in {{data logic} macro}} continue
  set masters {}
  set origins {}
  foreach name [dict get $members $kind] {
    dict incr masters [[[$block findInst $name] getMaster] getName]
    # The name without its hierarchy and numbers tells which step made it
    dict incr origins [regsub -all {[0-9]+} [lindex [split $name _] 0] N]
  }
  set line {}
  foreach master [lsort [dict keys $masters]] {
    lappend line "$master [dict get $masters $master]"
  }
  puts $handle [format "%-26s %s" $kind [join $line ", "]]
  set line {}
  foreach origin [lsort [dict keys $origins]] {
    lappend line "$origin [dict get $origins $origin]"
  }
  puts $handle [format "%-26s %s" "" [join $line ", "]]
}
close $handle

# =============================================================================
# Power of each group, for each run
# =============================================================================

foreach run $::env(CHECK_RUNS) {
  read_saif -scope power_activity_tb/bench/dut $activity/$run.saif
  set handle [open $output/$run.groups.rpt w]
  puts $handle [format "%-26s %6s %12s %12s %12s %12s" group cells "internal" "switching" "leakage" "total (mW)"]
  set sums {0.0 0.0 0.0 0.0}
  foreach kind $group_order {
    if {![dict exists $members $kind]} continue
    set power {0.0 0.0 0.0 0.0}
    foreach name [dict get $members $kind] {
      set values [lrange [sta::instance_power [sta::find_instance $name] $scene] 0 3]
      set power [lmap a $power b $values {expr {$a + $b}}]
    }
    set sums [lmap a $sums b $power {expr {$a + $b}}]
    puts $handle [format "%-26s %6d %12.4f %12.4f %12.4f %12.4f" $kind [llength [dict get $members $kind]] \
      {*}[lmap value $power {expr {$value * 1e3}}]]
    puts "GROUP $run [string map {" " _} $kind] [format %.6f [expr {[lindex $power 0] * 1e3 + [lindex $power 1] * 1e3}]] [format %.6f [expr {[lindex $power 2] * 1e3}]]"
  }

  # Ungated clk tree by the step that made each cell and the sinks below it
  puts $handle ""
  puts $handle [format "%-46s %6s %12s" "clk ungated tree: origin, sinks" cells "total (mW)"]
  foreach key [lsort [dict keys $tree_split]] {
    set total 0.0
    foreach name [dict get $tree_split $key] {
      set total [expr {$total + [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]}]
    }
    puts $handle [format "%-46s %6d %12.4f" $key [llength [dict get $tree_split $key]] [expr {$total * 1e3}]]
  }
  puts $handle ""

  # The groups must add up to the design total of the same session
  set design [lrange [sta::design_power $scene] 0 3]
  puts $handle [format "%-26s %6s %12.4f %12.4f %12.4f %12.4f" "sum of groups" "" {*}[lmap value $sums {expr {$value * 1e3}}]]
  puts $handle [format "%-26s %6s %12.4f %12.4f %12.4f %12.4f" "design (report_power)" "" {*}[lmap value $design {expr {$value * 1e3}}]]
  close $handle
  set difference [expr {abs([lindex $sums 3] - [lindex $design 3])}]
  if {$difference > 1e-3 * [lindex $design 3]} {
    puts "GROUPS $run do not add up: [lindex $sums 3] W against [lindex $design 3] W"
    exit 1
  }
  puts "GROUPS $run [format %.6f [expr {[lindex $design 3] * 1e3}]] mW in all"
}
