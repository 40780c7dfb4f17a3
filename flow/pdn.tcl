# -----------------------------------------------------------------------------
# pdn.tcl  Power grid on Metal1, Metal5 and TopMetal1
# -----------------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes
#   block length W       die width
#   pair pitch           W / 60, so that a pair is centered on every chip tap
#                        at x = (2i + 1) W / 12, which is pair 10i + 5
#   TopMetal1 strap      4.0 um wide, 3.0 um apart within a pair; VDD west,
#                        offset counted to the first strap's center line
#   Metal5 macro strap   2.0 um wide, pairs every 30 um over each macro
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set core_lx   [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pitch     [expr {$die_width / 60}]
set width     4.0
set spacing   3.0
set offset    [expr {$pitch - $spacing / 2 - $width / 2 - $core_lx}]

# Standard-cell grid
# TopMetal1 straps run the full height and are the block's supply pins. They
# reach the Metal1 rails through via stacks, since Metal5 runs the same way
# as the rails.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $spacing \
  -pitch $pitch -offset $offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid
# Metal5 straps cross the macros' Metal4 supply stripes (VDD!, VDDARRAY!,
# VSS!) and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -grid_over_boundary -starts_with POWER \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 10.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
