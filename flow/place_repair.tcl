# -----------------------------------------------------------------------------
# place_repair.tcl  Clock root cells, then electrical and setup repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# =============================================================================
# Clock root
# =============================================================================

# The four root gates stand in a column at the center of the block, in the
# band just north of the histogram macros, with each enable flop beside its
# gate. The clock port is north of them at the center of the edge.
set hist_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x16_c2_bm_bist"} {
    set hist_top [expr {max($hist_top, [[$inst getBBox] yMax])}]
  }
}
set center   [expr {([$core xMin] + [$core xMax]) / 2}]
set row      [expr {round(3.78 * $dbu)}]
set column_y [expr {$hist_top + round(20 * $dbu)}]
set flop_gap [expr {round(2 * $dbu)}]

proc enable_flop {gate} {
  set net [[$gate findITerm GATE] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*df* $master]} {
      return $inst
    } else {
      return ""
    }
  }
  return ""
}

# Instance names keep the escaped brackets of the netlist
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    dict set gates [string map {\\ {}} [$inst getName]] $inst
  }
}

set index 0
foreach name {u_gate_lane[0] u_gate_lane[1] u_gate_end u_gate_bist} {
  if {![dict exists $gates $name.u_cell]} {
    utl::error FLW 940 "root clock gate $name.u_cell not found"
  }
  set gate [dict get $gates $name.u_cell]
  set y [expr {$column_y + 2 * $index * $row}]
  set x [expr {$center - [[$gate getMaster] getWidth]}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set flop [enable_flop $gate]
  if {$flop eq ""} {
    utl::error FLW 941 "no enable flop drives $name.u_cell"
  }
  $flop setLocation [expr {$center + $flop_gap}] $y
  $flop setPlacementStatus PLACED
  utl::info FLW 942 "$name.u_cell and its enable flop [$flop getName] at the clock root"
  incr index
}
detailed_placement

# =============================================================================
# Spare cells
# =============================================================================

# The groups go in before the clock tree and routing, so that their tie
# nets are routed with the rest, and every later repair works around them.
source [file join [file dirname [info script]] spares.tcl]

# =============================================================================
# Electrical and setup repair
# =============================================================================

# The move leaves each enable flop far from the logic that drives its D pin,
# and the flow's own repair_design ran before it, so the long input nets are
# buffered here. Placement wires read the end enable flop's D slew at 1.97 ns
# where extraction after routing gave 4.44, so the repair keeps margins of
# 40% on slew and 20% on capacitance. Hold waits for the clock tree.
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 20 -match_cell_footprint -verbose
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
