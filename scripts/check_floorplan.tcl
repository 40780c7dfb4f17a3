# -----------------------------------------------------------------------------
# check_floorplan.tcl  Placed floorplan and scan against the plan
# -----------------------------------------------------------------------------

# Inputs come from the environment: CHECK_ODB (placed database), CHECK_CONFIG
# (flow settings) and optionally CHECK_CASE, a settings file (.mk) read in
# place of CHECK_CONFIG or a Tcl edit (.tcl) applied to the database.

foreach {name variable} {CHECK_ODB odb_file CHECK_CONFIG config_file CHECK_CASE case_file} {
  set $variable [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set failures 0
set checks   0

proc verdict {ok name detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS  $name  $detail"
  } else {
    puts "FAIL  $name  $detail"
    incr failures
  }
}

foreach file [list $odb_file $config_file] {
  if {![file exists $file]} {
    puts "FAIL  inputs  $file is missing"
    exit 1
  }
}

# =============================================================================
# Settings
# =============================================================================

set settings_file [file normalize $config_file]
if {[string match *.mk $case_file]} {
  set settings_file [file normalize $case_file]
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set names {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V CORE_AREA DIE_AREA MACRO_PLACE_HALO}
set printed [exec make --no-print-directory -C $flow_home DESIGN_CONFIG=$settings_file \
  {*}[lmap name $names { string cat print- $name }] 2>@1]
set settings {}
foreach line [split $printed "\n"] {
  if {[regexp {^([A-Z_]+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
foreach name $names {
  if {![dict exists $settings $name]} {
    puts "FAIL  settings  $name not read from $settings_file"
    exit 1
  }
}

# =============================================================================
# Database
# =============================================================================

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

if {[string match *.tcl $case_file]} {
  source $case_file
}

set die     [$block getDieArea]
set core    [$block getCoreArea]
set die_w   [um [$die dx]]
set die_h   [um [$die dy]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set center  [expr {($core_lx + $core_ux) / 2}]

# =============================================================================
# Outline and utilization
# =============================================================================

set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
verdict [expr {abs($aspect - 5.0) <= 0.05}] aspect [format "core %.2f x %.2f um, %.3f:1" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $aspect]

set core_area  [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set macro_area 0.0
set cell_area  0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Starting utilization: synthesized cells without ABC buffers, and macros
set stat_file [string map {/results/ /reports/} [file dirname $odb_file]]/synth_stat.txt
if {![file exists $stat_file]} {
  verdict 0 utilization "no synthesis report $stat_file"
} else {
  set text [read [open $stat_file]]
  set hierarchy [string range $text [string last "design hierarchy" $text] end]
  regexp {Chip area for top module '[^']*': ([0-9.]+)} $text -> synth_area
  set buffer_area 0.0
  foreach {-> area} [regexp -all -inline -line {^\s+\d+\s+([0-9.E+-]+)\s+sg13g2_buf_\d+$} $hierarchy] {
    set buffer_area [expr {$buffer_area + $area}]
  }
  set starting [expr {100.0 * ($synth_area - $buffer_area) / $core_area}]
  verdict [expr {abs($starting - 52.0) <= 1.5}] utilization [format "starting %.1f%% (synthesis, 52%% planned)" $starting]
}
set placed_util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$placed_util <= 65.0}] placed_utilization [format "%.1f%% with scan and port buffers" $placed_util]

# =============================================================================
# Macros
# =============================================================================

set wide_master RM_IHPSG13_1P_512x64_c2_bm_bist
set hist_master RM_IHPSG13_2P_512x16_c2_bm_bist
set wide {}
set hist {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $wide_master} { lappend wide $inst }
  if {[[$inst getMaster] getName] eq $hist_master} { lappend hist $inst }
}
verdict [expr {[llength $wide] == 12 && [llength $hist] == 2 && [llength $macros] == 14}] macro_count \
  "[llength $wide] wide, [llength $hist] histogram, [llength $macros] in all"

set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$inst getName] not fixed" }
  if {[um [$box xMin]] < $core_lx - 1e-6 || [um [$box xMax]] > $core_ux + 1e-6 ||
      [um [$box yMin]] < $core_ly - 1e-6 || [um [$box yMax]] > $core_uy + 1e-6} {
    lappend bad "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict [expr {![llength $bad]}] macro_legal [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : "fixed, inside the core, no overlap"}]

set north 0
set south 0
set bad {}
set lane_side {}
foreach inst $wide {
  set box  [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  if {abs([um [$box yMax]] - $core_uy) < 0.01} {
    incr north
    if {$orient ne "R0"} { lappend bad "$name north $orient" }
  } elseif {abs([um [$box yMin]] - $core_ly) < 0.01} {
    incr south
    if {$orient ne "MX"} { lappend bad "$name south $orient" }
  } else {
    lappend bad "$name in neither row"
  }
  if {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    set mid [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    dict lappend lane_side $lane [expr {$mid < $center ? "west" : "east"}]
  }
}
verdict [expr {$north == 6 && $south == 6 && ![llength $bad]}] macro_rows \
  "north $north (R0), south $south (MX)[expr {[llength $bad] ? "; [join $bad {; }]" : ""}]"
if {[dict size $lane_side] == 2} {
  set west [lsort -unique [dict get $lane_side 0]]
  set east [lsort -unique [dict get $lane_side 1]]
  verdict [expr {$west eq "west" && $east eq "east"}] lane_halves "lane 0 $west, lane 1 $east"
}

# Histogram clearance to the rows above and below
set worst 1e9
foreach inst $hist {
  set box [$inst getBBox]
  set above 1e9
  set below 1e9
  foreach row $wide {
    set r [$row getBBox]
    if {[$r xMax] <= [$box xMin] || [$r xMin] >= [$box xMax]} continue
    if {[$r yMin] >= [$box yMax]} { set above [expr {min($above, [um [expr {[$r yMin] - [$box yMax]}]])}] }
    if {[$r yMax] <= [$box yMin]} { set below [expr {min($below, [um [expr {[$box yMin] - [$r yMax]}]])}] }
  }
  if {[$inst getOrient] ni {R0 MX R180 MY}} { set worst -1 }
  set worst [expr {min($worst, $above, $below)}]
}
verdict [expr {$worst >= 150.0}] histogram_clearance [format "%.1f um above and below at least" $worst]

# Halos: a hard placement blockage around every macro
set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]
set missing {}
foreach inst $macros {
  set box  [$inst getBBox]
  set need [list [expr {max($core_lx, [um [$box xMin]] - $halo)}] [expr {max($core_ly, [um [$box yMin]] - $halo)}] \
                 [expr {min($core_ux, [um [$box xMax]] + $halo)}] [expr {min($core_uy, [um [$box yMax]] + $halo)}]]
  set found 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set b [$blockage getBBox]
    if {[um [$b xMin]] <= [lindex $need 0] + 0.01 && [um [$b yMin]] <= [lindex $need 1] + 0.01 &&
        [um [$b xMax]] >= [lindex $need 2] - 0.01 && [um [$b yMax]] >= [lindex $need 3] - 0.01} {
      set found 1
      break
    }
  }
  if {!$found} { lappend missing [$inst getName] }
}
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
verdict [expr {![llength $missing] && $soft > 0}] keepouts \
  "halo ${halo} um on [expr {[llength $macros] - [llength $missing]}] of [llength $macros] macros, $soft soft blockages"

# =============================================================================
# Pins
# =============================================================================

set sides [dict create north {} south {} west {} east {} none {}]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side none
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] >= [$die yMax]} { set side north } elseif {[$box yMin] <= [$die yMin]} { set side south } \
    elseif {[$box xMin] <= [$die xMin]} { set side west } elseif {[$box xMax] >= [$die xMax]} { set side east }
  }
  if {[string match {dmd_*} $name] || $name in {clk rst_n}} {
    set want north
  } elseif {[string match {frm_*} $name]} {
    set want south
  } else {
    set want west
  }
  if {$side ne $want} { lappend misplaced "$name $side" }
  dict lappend sides $side $name
}
verdict [expr {![llength $misplaced]}] pin_sides \
  "north [llength [dict get $sides north]], south [llength [dict get $sides south]], west [llength [dict get $sides west]][expr {[llength $misplaced] ? "; wrong: [join [lrange $misplaced 0 5] {, }]" : ""}]"

# =============================================================================
# Layers
# =============================================================================

verdict [expr {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5" && [dict get $settings MIN_ROUTING_LAYER] eq "Metal2"}] routing_layers \
  "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layers [concat [dict get $settings IO_PLACER_H] [dict get $settings IO_PLACER_V]]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} { lappend high_pins [$bterm getName] }
    }
  }
}
verdict [expr {![llength $high_pins] && [llength [lsearch -all -inline -not -regexp $pin_layers {^Metal[1-5]$}]] == 0}] pin_layers \
  "pins on $pin_layers[expr {[llength $high_pins] ? ", above Metal5: [lrange $high_pins 0 3]" : ""}]"

set top2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top2 }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top2 }
    }
  }
}
verdict [expr {$top2 == 0}] no_topmetal2 "$top2 shapes on TopMetal2"

# TopMetal1 straps of each net beside every chip tap
proc strap_near {net_name x y} {
  set best 1e9
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} { return $best }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[um [$box yMin]] > $y || [um [$box yMax]] < $y} continue
      set distance [expr {max(0.0, [um [$box xMin]] - $x, $x - [um [$box xMax]])}]
      set best [expr {min($best, $distance)}]
    }
  }
  return $best
}
set worst 0.0
for {set i 0} {$i < 6} {incr i} {
  set x [expr {(2 * $i + 1) * $die_w / 12}]
  set worst [expr {max($worst, [strap_near VDD $x [expr {0.75 * $die_h}]], [strap_near VSS $x [expr {0.25 * $die_h}]])}]
}
verdict [expr {$worst <= 2.0}] tap_straps [format "a strap of each net within %.2f um of every tap" $worst]

# =============================================================================
# Scan
# =============================================================================

# Spare groups are placed after detailed placement as spare_gNN_<kind>. A
# spare flop whose clock is tied low is unused, so it is on no chain and is
# counted apart from the scan flops. A spare that a metal-only ECO has put to
# use counts like any other flop.
proc tied_low {iterm} {
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"}]
}

set plain  0
set scan   0
set spares {}
set used   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_df* $master] && ![string match sg13g2_sdf* $master]} continue
  if {[regexp {^spare_g\d+_} [$inst getName]]} {
    if {[tied_low [$inst findITerm CLK]]} {
      lappend spares $inst
      continue
    }
    lappend used [$inst getName]
  }
  if {[string match sg13g2_df* $master]} {
    incr plain
  } else {
    incr scan
  }
}

# Chains are traced from scan_in to scan_out through each flop's SCD and Q.
# Between two stages the trace follows the buffers, inverters and delay cells
# that placement and the repair rounds insert, and it keeps the names of the
# nets on the way. A stage that reaches no SCD, or more than one, ends the
# chain as broken.
proc scan_next {net index} {
  set pending [list $net 0]
  set seen    {}
  set stages  {}
  set names   {}
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    lappend names [string map {\\ {}} [$net getName]]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} { lappend stages [list end "" $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend stages [list flop $inst $inverted]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1|inv_\d+)$} $master -> kind]} {
        set output [$inst findITerm [expr {[string match inv_* $kind] ? "Y" : "X"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$inverted ^ [string match inv_* $kind]}]
        }
      }
    }
  }
  if {[llength $stages] == 1} {
    lassign [lindex $stages 0] kind inst inverted
  } else {
    set kind [expr {[llength $stages] ? "fork" : "open"}]
    set inst ""
    set inverted 0
  }
  return [list $kind $inst $inverted $names]
}

set chains     {}
set chained    0
set inversions 0
set metastable {}
set on_chain   {}
for {set index 0} {$index < 8} {incr index} {
  set length 0
  set last   ""
  set names  {}
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set ends  0
  while {$net ne "NULL" && $length <= 100000} {
    lassign [scan_next $net $index] kind inst inverted names
    incr inversions $inverted
    if {$kind ne "flop"} {
      set ends [expr {$kind eq "end"}]
      break
    }
    incr length
    set last $inst
    dict set on_chain [$inst getName] $index
    set net [[$inst findITerm Q] getNet]
    set names {}
  }

  # A synchronizer's first stage drives a net named meta, which a repair
  # buffer may have moved off the Q pin, so every net up to scan_out counts
  if {$ends && $last ne "" && [llength [lsearch -all -inline -regexp $names {\.meta(\[\d+\])?$}]]} {
    lappend metastable "$index ([$last getName])"
  }
  if {$length && !$ends} { set length -$length }
  lappend chains $length
  incr chained [expr {abs($length)}]
}
set complete [expr {[llength [lsearch -all -inline -integer -not $chains 0]] == 8 && [llength [lsearch -all -inline -regexp $chains {^-}]] == 0}]
verdict [expr {$plain == 0 && $scan > 0 && $complete && $chained == $scan}] scan_chains \
  "$scan scan flops, $plain plain, chain lengths [join $chains { }], $chained chained[expr {$inversions ? ", $inversions inverted links" : ""}]"
verdict [expr {$complete && ![llength $metastable]}] scan_ends \
  [expr {[llength $metastable] ? "chains end on a synchronizer first stage: [join $metastable {, }]" :
         $complete ? "no chain ends on a synchronizer first stage" : "not every chain reaches its scan_out"}]

# Unused spare flops off the chains. The ties, flags and reach of the spare
# groups are checked by spare_reach.tcl.
set faults {}
foreach inst $spares {
  if {[dict exists $on_chain [$inst getName]]} { lappend faults "[$inst getName] on chain [dict get $on_chain [$inst getName]]" }
}
proc name_list {names} {
  set names [lsort $names]
  if {[llength $names] <= 8} { return [join $names { }] }
  return "[join [lrange $names 0 7] { }] and [expr {[llength $names] - 8}] more"
}
if {[llength $faults]} {
  set detail [join [lrange $faults 0 5] "; "]
} elseif {[llength $spares]} {
  set detail "unused spare flops off the chains: [llength $spares] ([name_list [lmap inst $spares { $inst getName }]])"
} else {
  set detail "no unused spare flops"
}
if {[llength $used]} { append detail ", spare flops in use and counted above: [llength $used] ([name_list $used])" }
verdict [expr {![llength $faults]}] scan_spares $detail

puts "check_floorplan: $checks checks, [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
