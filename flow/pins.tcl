# -----------------------------------------------------------------------------
# pins.tcl  Pin sides and pin windows
# -----------------------------------------------------------------------------

set block   [ord::get_db_block]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set dbu     [$block getDbUnitsPerMicron]
set die_lx  [expr {[$die xMin] / double($dbu)}]
set die_ux  [expr {[$die xMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set center  [expr {($die_lx + $die_ux) / 2}]

# Pin windows
# The demodulator and framer pins use the center gap of each macro row. The
# west pins stay within the logic band, clear of the macro rows by their halo.
set gap_half   18.0
set row_height 191.34
set row_halo   20.0
set band_ly    [expr {$core_ly + $row_height + $row_halo}]
set band_uy    [expr {$core_uy - $row_height - $row_halo}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# North: demodulator input, clock and reset
set_io_pin_constraint -region top:[expr {$center - $gap_half}]-[expr {$center + $gap_half}] \
  -pin_names [port_names {clk rst_n dmd_*}]

# South: framer output
set_io_pin_constraint -region bottom:[expr {$center - $gap_half}]-[expr {$center + $gap_half}] \
  -pin_names [port_names {frm_*}]

# West: ring, scan, test and BIST
set_io_pin_constraint -region left:${band_ly}-${band_uy} \
  -pin_names [port_names {ring_* scan_* test_mode bist_*}]
