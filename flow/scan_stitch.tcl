# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Clock domain of a register
# The clock net is followed back through buffers, inverters and clock gates
# to the port that drives it.
proc clock_port {net} {
  global clock_ports
  set start $net
  set seen {}
  while {![dict exists $clock_ports $net]} {
    if {[lsearch -exact $seen $net] >= 0} { return "" }
    lappend seen $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      dict set clock_ports $net [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  set port [dict get $clock_ports $net]
  foreach visited $seen { dict set clock_ports $visited $port }
  return $port
}

set ::clock_ports {}
set domains {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [string match *slgcp* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk ring_clk}} {
    utl::error FLW 930 "[$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $x $y $inst]
}

# Chains
# Chains 0 to 6 share the clk registers in vertical strips from west to
# east, chain 7 holds every ring_clk register. Each strip is walked as a
# snake in columns of 50 um.
proc snake {flops} {
  set column [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set index [expr {$x / $column}]
    set key   [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $key $inst]
  }
  set ordered {}
  foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $flop 2]
  }
  return $ordered
}

set main_flops [lsort -integer -index 0 [dict get $domains clk]]
set ring_flops [dict get $domains ring_clk]
set per_chain  [expr {int(ceil([llength $main_flops] / 7.0))}]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $per_chain}]
  lappend chains [snake [lrange $main_flops $first [expr {$first + $per_chain - 1}]]]
}
lappend chains [snake $ring_flops]

# Chain ends
# A synchronizer's first stage must not drive a scan_out pin, which would
# carry its possibly metastable output straight out of the block. Where a
# chain ends on one, its last other flop moves to the end.
proc first_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  return [expr {$net ne "NULL" && [regexp {\.meta(\[\d+\])?$} [string map {\\ {}} [$net getName]]]}]
}

set ordered {}
foreach chain $chains {
  if {[first_stage [lindex $chain end]]} {
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
      if {![first_stage [lindex $chain $last]]} break
    }
    if {$last < 0} {
      utl::error FLW 932 "a scan chain holds only synchronizer first stages"
    }
    set tail  [lindex $chain $last]
    set chain [concat [lreplace $chain $last $last] [list $tail]]
    utl::info FLW 933 "scan chain [llength $ordered] ends on [$tail getName], not on a synchronizer"
  }
  lappend ordered $chain
}
set chains $ordered

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set shift_in [$inst findITerm SCD]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [output_net [$inst findITerm Q] "scan_chain${index}_[$inst getName]"]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      odb::dbNet_destroy $old
      odb::dbInst_destroy $tie
    }
  }
  utl::info FLW 931 "scan chain $index: [llength $chain] flops"
  incr index
}
