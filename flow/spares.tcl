# -----------------------------------------------------------------------------
# spares.tcl  Spare cell groups for metal-only changes
# -----------------------------------------------------------------------------

# The flow sources this file inside a procedure, and the procedures below
# share these variables with it
global obstacles sites group_w group_h core_lx core_ux band_ly band_uy edge_inset

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# =============================================================================
# Group contents
# =============================================================================

# One group, with the reason for each cell in the specification's spare cell
# section. Every input goes to one of the group's four tie cells, at most
# eight loads each, since Liberty limits every net to a fanout of 8.
set spare_cells {
  inv0    sg13g2_inv_1
  inv1    sg13g2_inv_1
  nand2   sg13g2_nand2_1
  nor2    sg13g2_nor2_1
  a21oi   sg13g2_a21oi_1
  mux2    sg13g2_mux2_1
  xor2    sg13g2_xor2_1
  buf4    sg13g2_buf_4
  dly     sg13g2_dlygate4sd3_1
  dfrbpq  sg13g2_dfrbpq_1
  sdfrbpq sg13g2_sdfrbpq_1
  slgcp   sg13g2_slgcp_1
}
set spare_ties   4
set tie_master   sg13g2_tielo
set tie_pin      L_LO

# Reach and lattice, in microns
#   reach        every cell within 250 um of a group, less 25 um for the moves
#                of legalization, the clock tree and the repair round
#   group box    three rows of about 40 um, the size of one group
#   edge inset   group center from the band's edge, clear of the macro halo
set reach       225.0
set group_w     40.0
set group_h     11.34
set edge_inset  12.0

# The hard blockage that macro_place.tcl draws around every macro
set halo        10.0

# =============================================================================
# Logic band and obstacles
# =============================================================================

# The two macro rows stand on the core's north and south edges, and the
# logic fills the band between them.
set band_ly [$core yMin]
set band_uy [$core yMax]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
                          [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  if {[$box yMin] == [$core yMin]} {
    set band_ly [expr {max($band_ly, [$box yMax])}]
  } elseif {[$box yMax] == [$core yMax]} {
    set band_uy [expr {min($band_uy, [$box yMin])}]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {$band_ly == [$core yMin] || $band_uy == [$core yMax]} {
  utl::error FLW 955 "macro rows on the north and south core edges not found"
}
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set band_ly [expr {$band_ly / double($dbu) + $halo}]
set band_uy [expr {$band_uy / double($dbu) - $halo}]

proc site_is_free {x y} {
  global obstacles group_w group_h core_lx core_ux
  set lx [expr {$x - $group_w / 2}]
  set ux [expr {$x + $group_w / 2}]
  set ly [expr {$y - $group_h / 2}]
  set uy [expr {$y + $group_h / 2}]
  if {$lx < $core_lx || $ux > $core_ux} { return 0 }
  foreach box $obstacles {
    lassign $box olx oly oux ouy
    if {$ux > $olx && $lx < $oux && $uy > $oly && $ly < $ouy} { return 0 }
  }
  return 1
}

# A site on a macro moves up or down the band, a row at a time, to the
# nearest free place.
proc free_site {x y} {
  global band_ly band_uy edge_inset
  set x [expr {min(max($x, $::core_lx + $::group_w / 2), $::core_ux - $::group_w / 2)}]
  set y [expr {min(max($y, $band_ly + $edge_inset), $band_uy - $edge_inset)}]
  for {set step 0} {$step < 200} {incr step} {
    foreach dy [list [expr {$step * 3.78}] [expr {-$step * 3.78}]] {
      set ty [expr {$y + $dy}]
      if {$ty < $band_ly + $edge_inset || $ty > $band_uy - $edge_inset} continue
      if {[site_is_free $x $ty]} { return [list $x $ty] }
    }
  }
  return ""
}

# =============================================================================
# Group sites
# =============================================================================

# Three rows of sites run along the band: one near each edge and one in the
# middle, staggered by half a pitch. For rows a distance g apart, a point
# between them is within the reach r of a site when the pitch is at most
# 2 (2r - g), and a point at the band's edge when it is at most
# 2 (r - inset). The lattice is centered on the block, so that a site stands
# at the center of each edge row, next to the port buffers in the center gap.
set row_y [list [expr {$band_ly + $edge_inset}] [expr {($band_ly + $band_uy) / 2}] \
                [expr {$band_uy - $edge_inset}]]
set gap   [expr {([lindex $row_y 2] - [lindex $row_y 0]) / 2}]
set pitch [expr {min(2 * (2 * $reach - $gap), 2 * ($reach - $edge_inset))}]
set center_x [expr {($core_lx + $core_ux) / 2}]
set half_count [expr {int(ceil(($core_ux - $core_lx) / 2 / $pitch))}]

set sites {}
foreach y $row_y offset {0 0.5 0} {
  for {set k [expr {-$half_count - 1}]} {$k <= $half_count} {incr k} {
    set x [expr {$center_x + ($k + $offset) * $pitch}]
    if {$x < $core_lx - $pitch / 2 || $x > $core_ux + $pitch / 2} continue
    set site [free_site $x $y]
    if {$site ne "" && $site ni $sites} { lappend sites $site }
  }
}
set lattice_sites [llength $sites]

# Cells that the lattice leaves out of reach, around the histogram macros,
# each get a site of their own, farthest first.
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance_to_sites {point} {
  lassign $point px py
  set best 1e9
  foreach site $::sites {
    lassign $site sx sy
    set d [expr {abs($px - $sx) + abs($py - $sy)}]
    if {$d < $best} { set best $d }
  }
  return $best
}

set outside {}
foreach cell $cells {
  set d [distance_to_sites $cell]
  if {$d > $reach} { lappend outside [list $d {*}$cell] }
}
while {[llength $outside] > 0} {
  lassign [lindex [lsort -real -decreasing -index 0 $outside] 0] d x y
  set site [free_site $x $y]
  if {$site eq "" || $site in $sites} {
    utl::error FLW 956 "no free site for a spare group near ($x, $y)"
  }
  lappend sites $site
  set left {}
  foreach entry $outside {
    if {[distance_to_sites [lrange $entry 1 2]] > $reach} { lappend left $entry }
  }
  set outside $left
}
utl::info FLW 957 "[llength $sites] spare groups: $lattice_sites on the lattice (pitch [format %.1f $pitch] um), [expr {[llength $sites] - $lattice_sites}] added"

# =============================================================================
# Insertion
# =============================================================================

# Groups are numbered west to east. Each group's cells are laid out in rows
# of the group box around its site; the detailed placer then legalizes them
# with the logic around, and they are fixed from there on.
set sites [lsort -real -index 0 $sites]
set site_w [expr {round(0.48 * $dbu)}]
set row_h  [expr {round(3.78 * $dbu)}]
set core_ly [$core yMin]
set spare_insts {}
set index 0
foreach site $sites {
  lassign $site x y
  set group [format spare_g%02d $index]
  set group_insts {}
  set ties {}
  for {set t 0} {$t < $spare_ties} {incr t} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${group}_tie$t]
    set net [odb::dbNet_create $block ${group}_tie${t}_net]
    [$tie findITerm $tie_pin] connect $net
    lappend ties $net
    lappend group_insts $tie
  }

  set load 0
  foreach {kind master} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      $iterm connect [lindex $ties [expr {$load % $spare_ties}]]
      incr load
    }
    lappend group_insts $inst
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  if {$load > 8 * $spare_ties} {
    utl::error FLW 958 "$group: $load spare inputs on $spare_ties tie cells"
  }

  # Rows of the group box, filled west to east
  set lx [expr {round(($x - $group_w / 2) * $dbu / $site_w) * $site_w}]
  set ly [expr {$core_ly + round((($y - $group_h / 2) * $dbu - $core_ly) / $row_h) * $row_h}]
  set cx $lx
  set cy $ly
  foreach inst $group_insts {
    set width [[$inst getMaster] getWidth]
    if {$cx + $width > $lx + round($group_w * $dbu)} {
      set cx $lx
      incr cy $row_h
    }
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr cx $width
  }
  lappend spare_insts {*}$group_insts
  incr index
}

# The supply pins are joined before the do-not-touch flag, which
# global_connect honours.
global_connect
detailed_placement
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# The count at insertion, which the reach check compares with the final layout
odb::dbIntProperty_create $block spare_cells [llength $spare_insts]
odb::dbIntProperty_create $block spare_groups [llength $sites]
utl::info FLW 959 "[llength $spare_insts] spare cells in [llength $sites] groups, fixed"
