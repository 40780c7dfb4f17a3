# -----------------------------------------------------------------------------
# macro_diodes.tcl  Antenna diodes at the macro pins
# -----------------------------------------------------------------------------

# The router's antenna check sees the macro pins but not the wires and gates
# inside the macros, which take up to 41% of the kit's cumulative ratio. A
# driver also protects a gate only through the metal that joins them, so a
# route that climbs to Metal5 leaves its lower layers unprotected. Every
# macro input, and every gate that a macro output drives, therefore gets an
# sg13g2_antennanp beside it before global routing, whatever its route. A
# pin tied off by a tie cell within reach has its diode in that cell.

# Reach of a new diode from its target point, the distance that legalization
# may add where pins crowd (up to about 25 um on run 37's tree database),
# and the hard blockage that macro_place.tcl draws around every macro, in
# microns
set ::diode_reach  20.0
set ::diode_spread 40.0
set ::diode_halo   10.0

proc diode_master {} {
  return [[ord::get_db] findMaster sg13g2_antennanp]
}

# Each macro input pin and each gate that a macro output drives, with the
# point in dbu where its diode belongs: in front of the pin, past the
# macro's blockage, or on the gate's own cell
proc diode_targets {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set clear [expr {round(($::diode_halo + 1.89) * $dbu)}]
  set targets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue

      if {[$mterm getIoType] eq "INPUT"} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set edges [list \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clear}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clear}]] \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clear}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clear}] $y]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance tx ty
        lappend targets [list $net $tx $ty [$inst getName]/[$mterm getName]]
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set sink_inst [$sink getInst]
          if {[[$sink_inst getMaster] getType] ne "CORE"} continue
          lassign [$sink_inst getLocation] tx ty
          lappend targets [list $net $tx $ty [$sink_inst getName]/[[$sink getMTerm] getName]]
        }
      }
    }
  }
  return $targets
}

# Cells of a net whose diffusion protects its gates: diodes, and tie cells,
# whose output is a transistor's drain joined on Metal1
proc net_diodes {net} {
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_tie* [$master getName]]} {
      lappend diodes $inst
    }
  }
  return $diodes
}

proc has_diode_within {net tx ty reach} {
  foreach diode [net_diodes $net] {
    lassign [$diode getLocation] dx dy
    if {abs($dx - $tx) + abs($dy - $ty) <= $reach} { return 1 }
  }
  return 0
}

# A target without a diode of its net within reach gets one at its point.
# The new cells are left PLACED for the detailed placer, and returned.
proc add_macro_diodes {prefix reach} {
  set block  [ord::get_db_block]
  set master [diode_master]
  set reach  [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set added  {}
  set index  0
  foreach target [diode_targets] {
    lassign $target net tx ty label
    if {[has_diode_within $net $tx $ty $reach]} continue

    while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    [$diode findITerm A] connect $net
    $diode setLocation $tx $ty
    $diode setPlacementStatus PLACED
    lappend added $diode
  }
  return $added
}

# Targets with no diode of their net within reach, after legalization
proc unserved_diode_targets {} {
  set block [ord::get_db_block]
  set reach [expr {round(($::diode_reach + $::diode_spread) * [$block getDbUnitsPerMicron])}]
  set missing {}
  foreach target [diode_targets] {
    lassign $target net tx ty label
    if {![has_diode_within $net $tx $ty $reach]} { lappend missing $label }
  }
  return $missing
}
