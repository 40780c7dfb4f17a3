# -----------------------------------------------------------------------------
# dead_cells.tcl  Removal of clock cells that drive nothing
# -----------------------------------------------------------------------------

proc dead_cell_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# Every buffer or delay cell on a clock net with no load goes, up its chain,
# until a net still has a load. The count is returned with the nets that
# lost a load and stay, whose wires must be routed again.
proc remove_dead_clock_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set touched {}
  set found 1
  while {$found} {
    set found 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
      if {[dead_cell_loads $net] > 0} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
      set input [[$cell findITerm A] getNet]
      if {$input ne "NULL"} { dict set touched [$input getName] 1 }
      dict unset touched [$net getName]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  return [list $removed [dict keys $touched]]
}
