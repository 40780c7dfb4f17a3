# -----------------------------------------------------------------------------
# spare_reach.tcl  Spare groups, their ties and their reach
# -----------------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach 250.0

# Kinds that every group must hold, by master name
#   kind             masters                          least count
set required {
  inverter         {sg13g2_inv_*}                   2
  nand2            {sg13g2_nand2_*}                 1
  nor2             {sg13g2_nor2_*}                  1
  and_or           {sg13g2_a2* sg13g2_o2*}          1
  mux2             {sg13g2_mux2_*}                  1
  xor2             {sg13g2_xor2_*}                  1
  buffer_4         {sg13g2_buf_4}                   1
  flop_reset       {sg13g2_dfrbp*}                  1
  scan_flop        {sg13g2_sdfrbp*}                 1
  clock_gate       {sg13g2_slgcp_* sg13g2_lgcp_*}   1
  tie              {sg13g2_tielo sg13g2_tiehi}      1
}

proc kind_of {master} {
  foreach {kind patterns count} $::required {
    foreach pattern $patterns {
      if {[string match $pattern $master]} { return $kind }
    }
  }
  return ""
}

set faults {}
proc fault {text} {
  lappend ::faults $text
}

# =============================================================================
# Groups
# =============================================================================

set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
  dict lappend groups $group $inst
}
if {[dict size $groups] == 0} {
  puts "FAIL spare_reach no spare group in $::env(CHECK_ODB)"
  exit 1
}

# A spare cell is in use when an input leaves its group's ties or its
# output drives a load. A used cell must stay fixed; the rest of its group
# keeps every rule of an unused spare.
proc in_use {inst group} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![string match ${group}_tie* [[$driver getInst] getName]]} { return 1 }
    } elseif {[kind_of [[$inst getMaster] getName]] ne "tie" && [llength [$net getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

set spare_count 0
set complete {}
set centers {}
set used {}
dict for {group insts} $groups {
  incr spare_count [llength $insts]
  set kinds {}
  set lx 1e12
  set ly 1e12
  set ux -1e12
  set uy -1e12
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    dict incr kinds [kind_of $master]
    set box [$inst getBBox]
    set lx [expr {min($lx, [$box xMin])}]
    set ly [expr {min($ly, [$box yMin])}]
    set ux [expr {max($ux, [$box xMax])}]
    set uy [expr {max($uy, [$box yMax])}]

    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fault "[$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    if {[in_use $inst $group]} {
      dict lappend used $group [string map [list ${group}_ ""] [$inst getName]]
      continue
    }
    if {![$inst isDoNotTouch]} {
      fault "[$inst getName] is not marked do-not-touch"
    }

    # Inputs on a tie cell of the same group, outputs open
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin "[$inst getName]/[$mterm getName]"
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          fault "$pin is floating"
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          fault "$pin is on an undriven net [$net getName]"
          continue
        }
        set source [$driver getInst]
        if {[kind_of [[$source getMaster] getName]] ne "tie" || ![string match ${group}_* [$source getName]]} {
          fault "$pin is driven by [$source getName], not by a tie cell of $group"
        }
      }
    }
  }

  set center [list [expr {($lx + $ux) / 2.0 / $dbu}] [expr {($ly + $uy) / 2.0 / $dbu}]]
  set missing {}
  foreach {kind patterns count} $required {
    if {![dict exists $kinds $kind] || [dict get $kinds $kind] < $count} {
      lappend missing $kind
    }
  }
  if {[llength $missing] > 0} {
    fault "$group lacks [join $missing {, }]"
    continue
  }
  dict set centers $group $center
  if {![dict exists $used $group]} {
    dict set complete $group [list {*}$center [llength $insts]]
  }
}

dict for {group kinds} $used {
  puts "  used by a change: $group ([join $kinds {, }])"
}

# The count at insertion, kept in the database by the flow
set property [odb::dbIntProperty_find $block spare_cells]
if {$property eq "NULL"} {
  fault "the database holds no count of spare cells at insertion"
  set inserted "unknown"
} else {
  set inserted [$property getValue]
  if {$inserted != $spare_count} {
    fault "$spare_count spare cells, $inserted at insertion"
  }
}

# =============================================================================
# Reach
# =============================================================================

# Every functional standard cell, measured from its center to the center of
# the nearest complete group, and of the nearest group of any use. On a
# layout with no group in use neither may exceed the reach. A metal-only
# change uses spares and so leaves cells beyond reach of a complete group,
# which are then listed, and only the second distance must stay in reach.
proc nearest_of {places x y} {
  set best 1e12
  dict for {group place} $places {
    lassign $place gx gy
    set d [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$d < $best} { set best $d }
  }
  return $best
}

set worst 0
set worst_cell ""
set beyond 0
set beyond_complete {}
set cells 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} continue
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
  incr cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best [nearest_of $complete $x $y]
  if {$best > $worst} {
    set worst $best
    set worst_cell [format "%s at (%.1f, %.1f)" [$inst getName] $x $y]
  }
  if {$best > $reach} {
    lappend beyond_complete [format "%s at (%.1f, %.1f), %.1f um" [$inst getName] $x $y $best]
  }
  if {[nearest_of $centers $x $y] > $reach} { incr beyond }
}
if {$beyond > 0} {
  fault [format "%d cells beyond %.0f um of every group" $beyond $reach]
}
if {[dict size $used] == 0 && [llength $beyond_complete] > 0} {
  fault [format "%d cells beyond %.0f um of a complete group, with no group in use" [llength $beyond_complete] $reach]
}
foreach text $beyond_complete {
  puts "  beyond reach of a complete group: $text"
}

# =============================================================================
# Group table
# =============================================================================

# A reStructuredText table for the integration notes, when asked for
if {[info exists ::env(SPARE_TABLE)] && $::env(SPARE_TABLE) ne ""} {
  set out [open $::env(SPARE_TABLE) w]
  puts $out ".. Generated by 'make spare-table' (scripts/spare_reach.tcl) from the final layout.\n"
  puts $out ".. table:: Spare groups of the final layout\n"
  set rows [list [list Group "Center x (um)" "Center y (um)" Cells]]
  foreach group [lsort [dict keys $groups]] {
    set insts [dict get $groups $group]
    if {[dict exists $complete $group]} {
      lassign [dict get $complete $group] gx gy count
      lappend rows [list $group [format %.1f $gx] [format %.1f $gy] $count]
    } elseif {[dict exists $used $group] && [dict exists $centers $group]} {
      lassign [dict get $centers $group] gx gy
      lappend rows [list $group [format %.1f $gx] [format %.1f $gy] \
                      "[llength $insts], used: [join [dict get $used $group] {, }]"]
    } else {
      lappend rows [list $group - - "[llength $insts], incomplete"]
    }
  }
  set widths {0 0 0 0}
  foreach row $rows {
    set next {}
    foreach cell $row width $widths { lappend next [expr {max($width, [string length $cell])}] }
    set widths $next
  }
  set rule "   [join [lmap width $widths {string repeat = $width}] {  }]"
  puts $out $rule
  set first 1
  foreach row $rows {
    puts $out [string trimright "   [join [lmap cell $row width $widths {format %-*s $width $cell}] {  }]"]
    if {$first} { puts $out $rule; set first 0 }
  }
  puts $out $rule
  close $out
}

# =============================================================================
# Verdict
# =============================================================================

set summary [format "%d groups (%d used by a change), %d spare cells (%s at insertion), %d of %d cells within %.0f um of a complete group, worst %.1f um (%s)" \
  [dict size $groups] [dict size $used] $spare_count $inserted [expr {$cells - [llength $beyond_complete]}] $cells \
  $reach $worst $worst_cell]
if {[llength $faults] > 0} {
  foreach text [lrange $faults 0 19] {
    puts "  $text"
  }
  puts "FAIL spare_reach [llength $faults] faults: [join [lrange $faults 0 2] {; }]; $summary"
  exit 1
}
puts "PASS spare_reach $summary"
