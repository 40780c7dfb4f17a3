# -----------------------------------------------------------------------------
# post_global_place.tcl  Supply pins and the gains unit after placement
# -----------------------------------------------------------------------------

# Timing-driven placement adds buffers after the grid was connected
global_connect

# =============================================================================
# Gains unit above the histogram macros
# =============================================================================

# Most of the gains unit is placed above the histogram macros, between the
# clock root and the reference sum, but the placer puts some of its
# registers and gates below them. Its operand nets then crossed the macros
# twice on one path, 4 ns of a 8.3 ns cycle at slow (run 10). A placement
# region would keep the unit together, but the global placer counts the
# macros' area against any region and diverges (GPL-0305). Cells of the
# unit below the macros' top edge, inside their span, are therefore moved
# into the channel above them, in the same order, and legalized with the
# rest. Moving the cells beside the macros too packed the channel, and its
# detours made -1.9 ns after routing (run 26).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round(10 * $dbu)}]

set hist_lx {}
set hist_ux {}
set hist_uy {}
set north_ly {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "RM_IHPSG13_2P_512x16_c2_bm_bist"} {
    lappend hist_lx [$box xMin]
    lappend hist_ux [$box xMax]
    lappend hist_uy [$box yMax]
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [$inst getOrient] eq "R0"} {
    lappend north_ly [$box yMin]
  }
}
if {[llength $hist_lx] != 2 || [llength $north_ly] == 0} {
  utl::error FLW 903 "histogram macros or north row not found"
}
set span_lx   [tcl::mathfunc::min {*}$hist_lx]
set span_ux   [tcl::mathfunc::max {*}$hist_ux]
set hist_top  [tcl::mathfunc::max {*}$hist_uy]
set bottom    [expr {[[$block getCoreArea] yMin]}]
set channel_ly [expr {$hist_top + $halo}]
set channel_uy [expr {[tcl::mathfunc::min {*}$north_ly] - $halo}]

# Depth below the macros' top edge maps onto the channel's height
set scale [expr {double($channel_uy - $channel_ly) / ($hist_top - $bottom)}]
set moved 0
set members 0
foreach inst [$block getInsts] {
  if {![string match u_norm/* [$inst getName]]} continue
  incr members
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] > $hist_top || $x < $span_lx || $x > $span_ux} continue
  lassign [$inst getLocation] lx ly
  $inst setLocation $lx [expr {$channel_ly + round(($hist_top - [$box yMax]) * $scale)}]
  incr moved
}
if {$members == 0} {
  utl::error FLW 904 "no cell of u_norm found"
}
utl::info FLW 905 "u_norm: $moved of $members cells moved above the histogram macros"

# =============================================================================
# Read capture registers at their macro pins
# =============================================================================

# A macro's clock-to-output takes up to 6.9 ns of the 8.0 ns period at slow
# with the derate, so each read-data pin drives its capture register over a
# short wire. The global placer pulls those registers towards the lane logic
# that they feed, up to 280 um from the pin (run 24). Each one moves next to
# its pin, just outside the halo on the pin's side, and is legalized with the
# rest. A pin whose only load is not a register is left alone.
set pin_gap [expr {round(0.5 * $dbu)}]
set captured 0
set skipped 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend loads [$load getInst] }
    }
    set register [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match sg13g2_*df* [[$register getMaster] getName]]} {
      incr skipped
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set master [$register getMaster]
    set x [expr {$pin_x - [$master getWidth] / 2}]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - $halo - $pin_gap - [$master getHeight]}]
    } else {
      set y [expr {[$box yMax] + $halo + $pin_gap}]
    }
    $register setLocation $x $y
    incr captured
  }
}
if {$captured == 0} {
  utl::error FLW 906 "no read capture register found at a macro pin"
}
utl::info FLW 907 "read capture registers moved to their macro pins: $captured, pins left alone: $skipped"
