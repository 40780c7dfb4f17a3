# -----------------------------------------------------------------------------
# macro_place.tcl  Macro rows, histogram macros, halos and channels
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch {direction nearest}} {
  set steps [expr {$value / $pitch}]
  switch $direction {
    up      { set steps [expr {ceil($steps - 1e-9)}] }
    down    { set steps [expr {floor($steps + 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $pitch}]
}

# Sizes
#   wide macro       784.48 x 191.34 um, pins on its lower edge
#   histogram macro  402.61 x 219.77 um, pins on its lower edge
#   center gap       40 um in each row, for the north and south port pins
#   histogram gap    40 um between the two histogram macros
#   halo             10 um of hard placement blockage around every macro
#   end margin       1 um inside the core at both ends, since place_macro
#                    moves a macro up to a track east to align its pins
set wide_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set hist_master  RM_IHPSG13_2P_512x16_c2_bm_bist
set wide_width   784.48
set wide_height  191.34
set hist_width   402.61
set hist_height  219.77
set center_gap   40.0
set hist_gap     40.0
set halo         10.0
set site_width   0.48
set end_margin   1.0

set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set center  [expr {($core_lx + $core_ux) / 2}]

# Macros by role
set lanes {}
set hists {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq $hist_master} {
    lappend hists $name
  } elseif {$master eq $wide_master} {
    if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
      utl::error FLW 901 "wide macro $name belongs to no lane"
    }
    regexp {g_macro\\?\[(\d+)\\?\]} $name -> index
    set role [expr {[string match *u_trace_buf* $name] ? 0 : 1}]
    dict lappend lanes $lane [list $role $index $name]
  }
}
set lane_count [dict size $lanes]
set wide_count 0
dict for {lane macros} $lanes { incr wide_count [llength $macros] }
if {$wide_count != 12 || [llength $hists] != 2 || $lane_count ni {1 2}} {
  utl::error FLW 902 "expected 12 wide macros in 1 or 2 lanes and 2 histogram macros, found $wide_count in $lane_count and [llength $hists]"
}

# Slots
# Three columns in each half, numbered from the center outward. The trace
# macros of a lane take the columns nearest the center, the tap macros the
# outer ones, each column holding a north and a south macro.
set column_pitch [expr {(($core_ux - $core_lx) / 2 - $end_margin - $center_gap / 2 - $wide_width) / 2}]
proc slot_x {side column} {
  global center center_gap column_pitch wide_width site_width
  set inner [expr {$center_gap / 2 + $column_pitch * $column}]
  if {$side eq "west"} {
    return [snap [expr {$center - $inner - $wide_width}] $site_width up]
  }
  return [snap [expr {$center + $inner}] $site_width down]
}
set north_y [expr {$core_uy - $wide_height}]
set south_y $core_ly

set slots {}
foreach column {0 1 2} {
  foreach row {north south} {
    if {$lane_count == 2} {
      dict lappend slots 0 [list west $column $row]
      dict lappend slots 1 [list east $column $row]
    } else {
      dict lappend slots 0 [list west $column $row] [list east $column $row]
    }
  }
}

# Wide macros
set placed {}
dict for {lane macros} $lanes {
  set order [lsort -integer -index 0 [lsort -integer -index 1 $macros]]
  foreach macro $order slot [dict get $slots [expr {$lane_count == 2 ? $lane : 0}]] {
    lassign $slot side column row
    set name [lindex $macro 2]
    set x [slot_x $side $column]
    if {$row eq "north"} {
      place_macro -macro_name $name -location [list $x $north_y] -orientation R0
    } else {
      place_macro -macro_name $name -location [list $x $south_y] -orientation MX
    }
    lappend placed $name
  }
}

# Histogram macros
# Each stands beside the center line, centered in the band between the rows,
# so that at least 150 um stay clear above and below it.
set band_ly [expr {$core_ly + $wide_height}]
set band_uy [expr {$core_uy - $wide_height}]
set hist_y  [snap [expr {($band_ly + $band_uy - $hist_height) / 2}] 0.01]
set hist_x  [dict create \
  0 [snap [expr {$center - $hist_gap / 2 - $hist_width}] $site_width] \
  1 [snap [expr {$center + $hist_gap / 2}] $site_width]]
foreach name [lsort $hists] position {0 1} {
  place_macro -macro_name $name -location [list [dict get $hist_x $position] $hist_y] -orientation R0
  lappend placed $name
}

# Halos
foreach name $placed {
  set box [[$block findInst $name] getBBox]
  set lx [expr {max($core_lx, [um [$box xMin]] - $halo)}]
  set ly [expr {max($core_ly, [um [$box yMin]] - $halo)}]
  set ux [expr {min($core_ux, [um [$box xMax]] + $halo)}]
  set uy [expr {min($core_uy, [um [$box yMax]] + $halo)}]
  create_blockage -region [list $lx $ly $ux $uy]
}

# Channels between the wide macros of a row
# These are shorter than the logic could use and open only to the band, so
# they are closed to placement.
foreach side {west east} {
  foreach column {0 1} {
    set inner [slot_x $side $column]
    set outer [slot_x $side [expr {$column + 1}]]
    if {$side eq "west"} {
      set lx [expr {$outer + $wide_width}]
      set ux $inner
    } else {
      set lx [expr {$inner + $wide_width}]
      set ux $outer
    }
    if {$ux > $lx} {
      create_blockage -region [list $lx $south_y $ux [expr {$south_y + $wide_height}]]
      create_blockage -region [list $lx $north_y $ux $core_uy]
    }
  }
}

# Center gaps
# The port pins enter here. A soft blockage keeps the gaps for their wires
# and input buffers.
set gap_lx [expr {[slot_x west 0] + $wide_width}]
set gap_ux [slot_x east 0]
create_blockage -region [list $gap_lx $south_y $gap_ux [expr {$south_y + $wide_height}]] -soft
create_blockage -region [list $gap_lx $north_y $gap_ux $core_uy] -soft
