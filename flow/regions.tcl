# -----------------------------------------------------------------------------
# regions.tcl  Per-lane placement regions
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set mid   [expr {([$core xMin] + [$core xMax]) / 2}]

# Lane halves
# Lane 0 owns the west half and lane 1 the east half. The placer keeps all
# other cells out of a region, so each region stops short of the center
# strip (600 um, shared units and clock root) and of the west end (150 um,
# ring node and register file).
set center_half [expr {300 * $dbu}]
set west_end    [expr {150 * $dbu}]
set halves [dict create \
  0 [list [expr {[$core xMin] + $west_end}] [$core yMin] [expr {$mid - $center_half}] [$core yMax]] \
  1 [list [expr {$mid + $center_half}] [$core yMin] [$core xMax] [$core yMax]]]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict lappend lanes $lane $inst
  }
}

if {[dict size $lanes] == 2} {
  dict for {lane insts} $lanes {
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[dict get $halves $lane]
    set group [odb::dbGroup_create $region lane$lane]
    foreach inst $insts {
      $group addInst $inst
    }
    utl::info FLW 910 "region lane$lane holds [llength $insts] cells"
  }
} else {
  utl::info FLW 911 "[dict size $lanes] lane found, no lane regions"
}
