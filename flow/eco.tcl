# -----------------------------------------------------------------------------
# eco.tcl  Repair rounds on the routed database
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# =============================================================================
# Design and extracted parasitics
# =============================================================================

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(CMC_SDC)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] dead_cells.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

proc report_state {when} {
  utl::info FLW 960 "$when: setup wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]], hold wns [format %.3f [sta::worst_slack -min]] tns [format %.3f [sta::total_negative_slack -min]]"
  utl::info FLW 961 "$when: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] violations"
}

# One nominal extraction, read at each corner with sign-off's spread on
# capacitance (max at slow, min at fast)
proc read_extraction {spef} {
  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    set handle [open $spef]
    set text [read $handle]
    close $handle
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text] != 1} {
      utl::error FLW 976 "$spef: no capacitance unit of 1 PF"
    }
    set scaled [file rootname $spef]_$corner.spef
    set handle [open $scaled w]
    puts -nonewline $handle $text
    close $handle
    read_spef -corner $corner $scaled
  }
}

# Rebuffer cells of timing repair that stand in series, three or more
proc rebuffer_chains {} {
  set block [ord::get_db_block]
  set next {}
  set rebuffers {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    dict set rebuffers [$inst getName] $inst
  }
  dict for {name inst} $rebuffers {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {$load ne $name && [dict exists $rebuffers $load]} {
        dict set next $name $load
      }
    }
  }
  set heads [dict keys $next]
  foreach tail [dict values $next] {
    set heads [lsearch -all -inline -not -exact $heads $tail]
  }
  set chain {}
  foreach head $heads {
    set run [list $head]
    while {[dict exists $next [lindex $run end]]} {
      lappend run [dict get $next [lindex $run end]]
    }
    if {[llength $run] >= 3} {
      lappend chain {*}$run
    }
  }
  foreach name $chain {
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 978 "rebuffer chain cell $name not found"
    }
  }
  return $chain
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Nets that break a slew or capacitance limit by the extracted parasitics
# after repair_design. The resizer judges its repairs on estimated wires,
# which read these long nets from weak drivers at well under half their
# extracted slew (run 09: 3.26 ns extracted on a divider operand's D pin,
# limit 2.51), so it leaves them. Each gets a strong driver: a buffer driver
# is resized to buf_8, and any other driver, a macro output too, gets a
# buf_8 right after it; a net over a macro input's limit gets the buf_8
# beside its loads.
proc limit_nets {} {
  set report $::env(REPORTS_DIR)/6_0_eco_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    # A macro clock pin over its limit is the one clock net repaired here:
    # its buffer driver becomes a buf_16 (run 13: 0.91 ns on a tap macro's
    # A_CLK, limit 0.595)
    if {[$net getSigType] eq "CLOCK" && [[[$iterm getInst] getMaster] isBlock]} {
      dict set ::macro_clock_nets [$net getName] $net
      continue
    }
    if {[$net getSigType] ne "SIGNAL"} continue
    # A macro input over its limit (0.6 ns at slow) wants the buffer at the
    # end of the wire, next to the macro
    set far [expr {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]}]
    if {[dict exists $nets [$net getName]]} {
      set far [expr {$far || [lindex [dict get $nets [$net getName]] 1]}]
    }
    dict set nets [$net getName] [list $net $far]
  }
  close $handle
  return $nets
}

# Outputs near their load limit. OpenSTA's violation count and its
# -violators report treat an excess under about 1 fF as zero: they passed
# a register's Q at 300.5 fF (limit 300, _8410_ in run 15), which the same
# session's report of that one net shows as VIOLATED and which sign-off
# failed. A tap macro's A_DOUT[34] passed at 63.7 fF and sign-off read
# 64.07 fF (limit 64). Each output's largest load over the corners is held
# 1% under its own limit here, from the Liberty of each corner (the smaller
# limit counts). The kit's SRAM views allow 64 fF on every output. Clock
# nets are left to the tree's own checks.
set ::load_limit_share 0.99
set ::macro_output_cap_max 0.064e-12

proc liberty_load_limits {} {
  set limits {}
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      set handle [open $file]
      set cell ""
      set pin ""
      set default 0.0
      set file_limits {}
      set outputs {}
      while {[gets $handle line] >= 0} {
        if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> default]} continue
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
          set pin ""
          continue
        }
        if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> kind pin]} continue
        if {$cell eq "" || $pin eq ""} continue
        if {[regexp {^\s*direction\s*:\s*"?output} $line]} {
          lappend outputs $cell/$pin
        } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
          dict set file_limits $cell/$pin $limit
        }
      }
      close $handle

      # Liberty's capacitance unit is 1 pF in every view that is read here
      foreach key $outputs {
        set limit $default
        if {[dict exists $file_limits $key]} { set limit [dict get $file_limits $key] }
        set farads [expr {$limit * 1e-12}]
        if {$farads <= 0} continue
        if {![dict exists $limits $key] || $farads < [dict get $limits $key]} {
          dict set limits $key $farads
        }
      }
    }
  }
  return $limits
}
set ::load_limits [liberty_load_limits]
if {[dict size $::load_limits] == 0} {
  utl::error FLW 980 "no output load limit read from the Liberty files"
}

proc load_limit_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set port [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        set limit $::macro_output_cap_max
      } elseif {[dict exists $::load_limits [$master getName]/$port]} {
        set limit [dict get $::load_limits [$master getName]/$port]
      } else {
        continue
      }
      set pin [sta::find_pin [$inst getName]/$port]
      if {$pin eq "" || $pin eq "NULL"} continue
      set sta_net [get_nets -of_objects $pin]
      set load 0.0
      foreach scene [sta::scenes] {
        set load [expr {max($load, [$sta_net capacitance $scene max])}]
      }
      if {$load > $::load_limit_share * $limit} {
        dict set nets [$net getName] [list $net 0]
      }
    }
  }
  return $nets
}

proc drive_limit_nets {round} {
  set block  [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set resized 0
  set added 0
  set ::macro_clock_nets {}
  set nets [dict merge [load_limit_nets] [limit_nets]]
  dict for {name net} $::macro_clock_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] && $master ne "sg13g2_buf_16"} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
      incr resized
    }
  }
  dict for {name entry} $nets {
    lassign $entry net far
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {!$far && [string match sg13g2_buf_* $master]} {
      if {$master in {sg13g2_buf_8 sg13g2_buf_16}} continue
      $inst swapMaster $strong
      incr resized
      continue
    }
    # The buffer stands at the driver's pin, or at the centre of the loads
    # where a macro input is over its limit
    if {$far} {
      set sx 0; set sy 0; set count 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
      set location [list [expr {$sx / $count}] [expr {$sy / $count}]]
    } else {
      set box [$driver getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    # The driver keeps its net, whose name may name a register or a
    # crossing, and the loads move to the buffer's
    set buffer [odb::dbInst_create $block $strong eco_drive_${round}_$added]
    set outer  [odb::dbNet_create $block eco_drive_${round}_${added}_net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $outer
    }
    foreach bterm [$net getBTerms] {
      utl::warn FLW 962 "net $name drives port [$bterm getName] and keeps it"
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $outer
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 966 "round $round: $resized buffer drivers resized, $added drivers buffered on nets over a slew or capacitance limit"
}

# Register clock pins over the clock-pin slew bar, by the extracted
# parasitics. The bar is 150 ps at typical; the slow corner reads about 1.25
# times that below a buffer, and sign-off's extraction a little more than
# the flow's, so 140 ps at slow is taken here. In run 09 the
# misses were leaf nets of the tree whose sinks lie on both sides of a
# histogram macro, up to 490 um apart, driven from the band above it. Such a
# net is split along its longer spread: the far half goes to a copy of the
# leaf buffer, fed from the same net so that both halves keep their depth,
# and each buffer stands at the centre of its half. Where the feeding net
# has no room under the fanout limit, the buffer only moves to its loads.
set ::clock_pin_slew_max 0.140

# Clock buffers whose routed load is far over the estimate, by the extracted
# slew at their output. In run 33 clkbuf_1_1_0_clk_free (sg13g2_buf_4)
# drove 0.409 pF at 0.652 ns, which put the demodulator input registers
# below it 0.70 ns after the mean register arrival, against the port skew
# limit of 0.5 ns. Such a driver is sized to sg13g2_buf_16, whose output
# slew at that load is about a fifth. The bar of 0.4 ns lies above every
# other clock buffer of that build.
set ::clock_driver_slew_max 0.400

proc size_slow_clock_drivers {round} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_16]
  set sized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] || $master eq "sg13g2_buf_16"} continue
    set pin [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $::clock_driver_slew_max} continue
    utl::info FLW 991 [format "round %d: %s (%s) output slew %.3f ns, sized to sg13g2_buf_16" \
      $round [$inst getName] $master $slew]
    $inst swapMaster $strong
    incr sized
  }
  return $sized
}

proc split_clock_leaves {round} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set pin [sta::find_pin [$inst getName]/CLK]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $::clock_pin_slew_max} {
      set net [$clk getNet]
      dict set nets [$net getName] $net
    }
  }
  set split 0
  set moved 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      utl::info FLW 967 "round $round: clock net $name is driven by [[$buffer getMaster] getName], left as it is"
      continue
    }
    set feed [[$buffer findITerm A] getNet]
    set feed_loads 0
    foreach iterm [$feed getITerms] {
      if {[$iterm isInputSignal]} { incr feed_loads }
    }
    set keyed {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend keyed [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set by_x [lsort -integer -index 1 $keyed]
    set by_y [lsort -integer -index 2 $keyed]
    set spread_x [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
    set spread_y [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
    set sorted [expr {$spread_x >= $spread_y ? $by_x : $by_y}]
    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    if {$feed_loads < 8 && [llength $sorted] > 1} {
      set near [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]]
      set far  [lrange $sorted [expr {[llength $sorted] / 2}] end]
      set copy [odb::dbInst_create $block [$buffer getMaster] eco_clk_${round}_$split]
      set copy_net [odb::dbNet_create $block eco_clk_${round}_${split}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $feed
      [$copy findITerm X] connect $copy_net
      set sx 0; set sy 0
      foreach entry $far {
        lassign $entry iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        incr sx $x; incr sy $y
      }
      $copy setLocation [expr {$sx / [llength $far] - $width / 2}] [expr {$sy / [llength $far] - $height / 2}]
      $copy setPlacementStatus PLACED
      incr split
    } else {
      set near $sorted
    }
    set sx 0; set sy 0
    foreach entry $near {
      lassign $entry iterm x y
      incr sx $x; incr sy $y
    }
    $buffer setLocation [expr {$sx / [llength $near] - $width / 2}] [expr {$sy / [llength $near] - $height / 2}]
    $buffer setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 968 "round $round: [dict size $nets] clock nets over $::clock_pin_slew_max ns at slow, $split split, $moved leaf buffers moved to their loads"
}

# Gated branches that run late. Sign-off holds the registers on port paths
# within 500 ps of the mean register arrival; in run 09 the input capture
# registers under one clock-gating cell came 0.56 ns after it at slow. The
# clock pin of each non-root gating cell above a port-path register that
# arrives more than gate_late_max after the mean climbs its branch, one buffer a level (about
# 0.12 ns), as far as the fanout limit of 8 allows, like the macro clock
# pins of the tree stage. Arrivals come from the extracted parasitics; the
# mean is over the registers of clk, which all port budgets of the block use.
set ::gate_late_max 0.35

# Clock arrival of every register of clk, their mean, and the registers on
# the port paths of clk
proc register_arrivals {} {
  set sum 0.0
  set count 0
  set arrivals {}
  foreach register [all_registers -clock clk -edge_triggered] {
    set pin [sta::find_pin [get_full_name $register]/CLK]
    if {$pin eq "" || $pin eq "NULL"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
    dict set arrivals [get_full_name $register] [list [sta::sta_to_db_inst $register] $arrival]
  }

  set port_registers {}
  set inputs  [get_ports {dmd_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set outputs [get_ports {frm_* bist_done bist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  foreach path [find_timing_paths -from $inputs -group_path_count 1000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 1000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  return [list [expr {$sum / $count}] $arrivals $port_registers]
}

# Port-path registers later than the mean by more than late
proc late_port_registers {late} {
  lassign [register_arrivals] mean arrivals port_registers
  set found {}
  dict for {name entry} $arrivals {
    lassign $entry inst arrival
    if {$arrival > $mean + $late && [dict exists $port_registers $name]} {
      lappend found [list $inst $arrival $name]
    }
  }
  return [list $mean $found]
}

# Port-path registers earlier than the mean by more than early
proc early_port_registers {early} {
  lassign [register_arrivals] mean arrivals port_registers
  set found {}
  dict for {name entry} $arrivals {
    lassign $entry inst arrival
    if {$arrival < $mean - $early && [dict exists $port_registers $name]} {
      lappend found [list $inst $arrival $name]
    }
  }
  return [list $mean $found]
}

# An early port-path register gets a chain of sg13g2_buf_2 stages of about
# 0.1 ns each in front of its clock pin, up to 0.3 ns before the mean. In
# run 20 g_lane[1].u_trace_buf/_1050_ arrived 0.502 ns before the mean at
# slow, against sign-off's 0.5 ns.
set ::early_port_max   0.40
set ::early_port_goal  0.30
set ::early_stage      0.10

proc delay_early_registers {round} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  lassign [early_port_registers $::early_port_max] mean early
  set stages_added 0
  foreach entry $early {
    lassign $entry inst arrival name
    set stages [expr {int(ceil(($mean - $::early_port_goal - $arrival) / $::early_stage))}]
    set clk [$inst findITerm CLK]
    set net [$clk getNet]
    dict set ::climbed_nets [$net getName] 1
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $master eco_early_${round}_${stages_added}]
      set stage_net [odb::dbNet_create $block eco_early_net_${round}_${stages_added}]
      $stage_net setSigType CLOCK
      $clk disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $stage_net
      $clk connect $stage_net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      dict set ::climbed_nets [$stage_net getName] 1
      dict set ::new_cells [$buffer getName] 1
      set net $stage_net
      incr stages_added
    }
    utl::info FLW 982 [format "%s: %.3f ns against a mean of %.3f ns, %d clock stages added" \
      [$inst getName] $arrival $mean $stages]
  }
  return $stages_added
}

# The first driver above a clock net that is not a buffer: a gating cell or
# the clock port
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] { $bterm getName }]
      return "port [lsort $ports]"
    }
    set cell [$driver getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} { return [$cell getName] }
    set net [[$cell findITerm A] getNet]
  }
  return none
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# A late port-path register with no gating cell to climb (an ungated branch,
# or one whose gate cannot climb) moves to the nearest leaf net of the same
# clock source whose buffer arrives early enough. In run 14 the dmd_valid
# register hung on a split leaf buffer whose feed crossed a histogram macro
# and came 0.68 ns after the mean at slow. Only buffers stand between the
# source and either leaf, so the register keeps its clock.
set ::rehang_distance_max 200.0
set ::rehang_arrival_max  0.30

proc rehang_register {inst arrival mean} {
  set block [ord::get_db_block]
  set clk [$inst findITerm CLK]
  set old_net [$clk getNet]
  set source [clock_source $old_net]
  if {$source eq "none"} { return 0 }
  lassign [$inst getLocation] x y
  set best {}
  set best_distance [expr {$::rehang_distance_max * [$block getDbUnitsPerMicron]}]
  foreach candidate [$block getInsts] {
    if {![string match sg13g2_buf_* [[$candidate getMaster] getName]]} continue
    set net [[$candidate findITerm X] getNet]
    if {$net eq "NULL" || $net eq $old_net || [$net getSigType] ne "CLOCK"} continue
    if {[input_loads $net] >= 8} continue
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
    }
    if {!$leaf} continue
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance >= $best_distance} continue
    set driven [get_property [sta::find_pin [$candidate getName]/X] arrival_max_rise]
    if {$driven eq "" || $driven > $mean + $::rehang_arrival_max} continue
    if {[clock_source $net] ne $source} continue
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} {
    utl::info FLW 970 [format "%s: %.3f ns against a mean of %.3f ns, no leaf of %s within reach" \
      [$inst getName] $arrival $mean $source]
    return 0
  }
  $clk disconnect
  $clk connect $best
  dict set ::climbed_nets [$old_net getName] 1
  dict set ::climbed_nets [$best getName] 1
  if {[input_loads $old_net] == 0} {
    set driver [$old_net getFirstOutput]
    if {$driver ne "NULL"} {
      set feed [[[$driver getInst] findITerm A] getNet]
      if {$feed ne "NULL"} { dict set ::climbed_nets [$feed getName] 1 }
      odb::dbInst_destroy [$driver getInst]
    }
    dict unset ::climbed_nets [$old_net getName]
    odb::dbNet_destroy $old_net
  }
  utl::info FLW 971 [format "%s: %.3f ns against a mean of %.3f ns, moved to leaf net %s" \
    [$inst getName] $arrival $mean [$best getName]]
  return 1
}

# A late port-path register that neither a gate climb nor a leaf move
# reaches keeps its leaf, and the buffers above it are sized up instead,
# one step at a time and the one with the slowest output first, until the
# register is within gate_late_max of the mean or every buffer is a
# sg13g2_buf_16. A path with a driver over clock_driver_slew_max is left
# to size_slow_clock_drivers later in the round, which mended 33 such
# registers in run 34's first round. In run 34 _8114_ (the dmd_sot capture register) hung below
# the delay chain of the free-branch registers, under a sg13g2_buf_4 that
# drove 0.144 pF at 0.24 ns of slew, and ended 0.53 ns after the mean at
# slow (0.505 ns at sign-off) after five rounds that could not move it.
set ::buffer_steps {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc speed_clock_path {inst arrival mean} {
  set pin [sta::find_pin [$inst getName]/CLK]
  set start $arrival
  set sized 0
  # Every buffer up to the clock port, through delay cells and gates
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      set output [sta::find_pin [$cell getName]/X]
      if {max([get_property $output slew_max_rise], [get_property $output slew_max_fall]) > $::clock_driver_slew_max} {
        utl::info FLW 993 [format "%s: %.3f ns against a mean of %.3f ns, left to the sizing of %s" \
          [$inst getName] $arrival $mean [$cell getName]]
        return 0
      }
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }

  while {$arrival > $mean + $::gate_late_max} {
    set slowest ""
    set slowest_slew 0.0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {![string match sg13g2_buf_* $master]} break
      if {$master ne "sg13g2_buf_16"} {
        set output [sta::find_pin [$cell getName]/X]
        set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
        if {$slew > $slowest_slew} {
          set slowest $cell
          set slowest_slew $slew
        }
      }
      set net [[$cell findITerm A] getNet]
    }
    if {$slowest eq ""} break

    set master [[$slowest getMaster] getName]
    set next [lindex $::buffer_steps [expr {[lsearch $::buffer_steps $master] + 1}]]
    $slowest swapMaster [[ord::get_db] findMaster $next]
    dict set ::new_cells [$slowest getName] 1
    foreach iterm [$slowest getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set ::climbed_nets [$net getName] 1 }
    }
    utl::info FLW 994 "[$inst getName]: [$slowest getName] from $master to $next"
    incr sized
    set arrival [get_property $pin arrival_max_rise]
  }
  utl::info FLW 992 [format "%s: %.3f ns against a mean of %.3f ns, %d clock buffer steps up, now %.3f ns" \
    [$inst getName] $start $mean $sized $arrival]
  return $sized
}

proc climb_late_gates {} {
  lassign [late_port_registers $::gate_late_max] mean late

  # The nearest gating cell above each late register on a port path
  set gates {}
  set ungated {}
  foreach entry $late {
    lassign $entry inst arrival name
    set net [[$inst findITerm CLK] getNet]
    set gate ""
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {$master eq "sg13g2_slgcp_1"} {
        if {![string match u_gate_* [$cell getName]]} {
          set gate $cell
          set worst 0.0
          set registers {}
          if {[dict exists $gates [$cell getName]]} {
            lassign [dict get $gates [$cell getName]] gate_cell worst registers
          }
          dict set gates [$cell getName] [list $cell [expr {max($worst, $arrival)}] [linsert $registers end $entry]]
        }
        break
      }
      if {![string match sg13g2_buf_* $master]} break
      set net [[$cell findITerm A] getNet]
    }
    if {$gate eq ""} { lappend ungated $entry }
  }

  set climbed 0
  dict for {name entry} $gates {
    lassign $entry gate worst registers
    set levels [expr {int(ceil(($worst - $mean - 0.25) / 0.12))}]
    set clk [$gate findITerm CLK]
    for {set level 0} {$level < $levels} {incr level} {
      set net [$clk getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
      set upper [[$buffer findITerm A] getNet]
      if {[input_loads $upper] >= 8} break
      $clk disconnect
      $clk connect $upper
      dict set ::climbed_nets [$net getName] 1
      dict set ::climbed_nets [$upper getName] 1
      if {[input_loads $net] == 0} {
        odb::dbInst_destroy $buffer
        dict unset ::climbed_nets [$net getName]
        odb::dbNet_destroy $net
      }
      incr climbed
    }
    utl::info FLW 969 [format "%s: registers up to %.3f ns against a mean of %.3f ns, clock pin up %d of %d levels" \
      $name $worst $mean $level $levels]
    # A gate that cannot climb leaves its registers to a leaf move
    if {$level == 0} {
      lappend ungated {*}$registers
    }
  }

  foreach entry $ungated {
    lassign $entry inst arrival name
    set moved [rehang_register $inst $arrival $mean]
    if {!$moved} {
      set moved [speed_clock_path $inst $arrival $mean]
    }
    incr climbed $moved
  }
  return $climbed
}

set start_time [clock seconds]

remove_fillers
set cells_before [llength [$block getInsts]]
source $::env(FASTROUTE_TCL)

# =============================================================================
# Repair rounds
# =============================================================================

# Each round after the first repairs on its own extraction, because the new
# buffers' wires are only estimated in the round that adds them. Rounds go
# on until an extraction shows no miss. Run 14 stopped after a fixed three,
# and the third round's edits, judged on estimated wires, left a setup miss
# of 21 ps and three register outputs over 300 fF that only sign-off saw.
# The flow's extraction is sign-off's (the same rules and via resistance),
# so a clean extraction here is the stop.
set rounds_max 5
set spef $::env(ECO_SPEF)
define_process_corner -ext_model_index 0 X

# A resizer command that stops on a net whose fresh route misses a pin
# (RSZ-0074, round 4 of run 15, in repair_design after hold repair) leaves
# its finished repairs in place; the round goes on, and the next extraction
# judges the result
proc resize {round args} {
  if {[catch {{*}$args} message]} {
    utl::warn FLW 979 "round $round: [lindex $args 0] stopped: $message"
    return 0
  }
  return 1
}

proc misses {} {
  set found {}
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  if {$setup < 0.01} { lappend found [format "setup %.3f" $setup] }
  if {$hold < 0.01} { lappend found [format "hold %.3f" $hold] }
  foreach {check count} [list slew [sta::max_slew_violation_count] \
                              capacitance [sta::max_capacitance_violation_count]] {
    if {$count > 0} { lappend found "$check $count" }
  }
  # sta::max_fanout_violation_count crashes here (signal 11 in
  # CheckFanouts), so the report is counted
  with_output_to_variable text { report_check_types -max_fanout -violators }
  set count [regexp -all {VIOLATED} $text]
  if {$count > 0} { lappend found "fanout $count" }
  set near_limit [dict size [load_limit_nets]]
  if {$near_limit > 0} { lappend found "load near limit $near_limit" }
  # Sign-off's port skew limit is 0.5 ns. Arrivals here carry the 5% late
  # derate and sign-off's do not, so 0.45 ns here is about 0.43 ns there.
  set late [llength [lindex [late_port_registers 0.45] 1]]
  if {$late > 0} { lappend found "late port registers $late" }
  set early [llength [lindex [early_port_registers 0.45] 1]]
  if {$early > 0} { lappend found "early port registers $early" }
  return $found
}

# The routed result of each round is filled and written before its
# extraction, because extract_parasitics drops the wires' patches: run 15's
# first sign-off found 9,883 Min_Area violations on Metal2 to Metal4 in a
# database written after the last extraction. The file of the round that
# stops is the result.
proc write_result {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  remove_fillers
}

# Each round's edits are judged on estimated wires, and a round can come out
# worse once routed: in run 27 the third round's edits took the extracted
# setup slack from -0.207 to -2.411 ns. When the rounds end with a miss, the
# written round whose extraction reads the best slack is kept.
set best_round 0
set best_score 0.0

for {set round 1} {1} {incr round} {
  if {$round > 1} {
    write_result
    set spef $::env(RESULTS_DIR)/6_0_eco_round[expr {$round - 1}].spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }

  # Nets that the repair changes lose their extracted parasitics. With the
  # placement estimate as the source they are estimated again. With none,
  # the resizer reads them as bare pins and drives 500 um wires with buf_1.
  estimate_parasitics -placement

  read_extraction $spef
  report_state "round $round extracted"

  set found [misses]
  set score [expr {min([sta::worst_slack -max], [sta::worst_slack -min])}]
  if {$round > 1 && ($best_round == 0 || $score > $best_score)} {
    set best_round $round
    set best_score $score
    file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill_best.odb
    file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill_best.sdc
  }
  if {[llength $found] == 0} {
    utl::info FLW 972 "round $round: no miss on the extraction, [expr {$round - 1}] rounds of repair"
    break
  }
  if {$round > $rounds_max} {
    utl::warn FLW 973 "misses left after $rounds_max rounds of repair: [join $found {, }]"
    break
  }
  utl::info FLW 974 "round $round: [join $found {, }]"

  # Late gated branches, late and early port registers, on the extraction.
  # The nets that they rewire are routed again in this round.
  set ::climbed_nets {}
  set ::new_cells {}
  set climbed [climb_late_gates]
  incr climbed [delay_early_registers $round]

  # A leaf move can leave the chain above the old leaf without a load
  lassign [remove_dead_clock_cells] dead touched
  foreach name [dict keys $::climbed_nets] {
    if {[$block findNet $name] eq "NULL"} { dict unset ::climbed_nets $name }
  }
  foreach name $touched { dict set ::climbed_nets $name 1 }
  if {$dead > 0} {
    utl::info FLW 989 "round $round: $dead clock cells without loads removed"
  }
  if {$climbed == 0 && [llength $found] == 1 && [string match "late port*" [lindex $found 0]]} {
    utl::warn FLW 975 "round $round: the late port registers are out of reach of a gate climb or a leaf move"
    break
  }

  # The resizer stops (EST-0104) on edits made through the database after
  # the estimate, so the estimate and the extraction are read again
  if {$climbed > 0 || $dead > 0} {
    estimate_parasitics -placement
    read_extraction $spef
  }

  # Cells and net pins before the edits
  set placement {}
  foreach inst [$block getInsts] {
    dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  set connections {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_pins $net]
  }

  # Congestion report, and the start of incremental routing. On the routed
  # block global_route routes no net, because every net already has wires,
  # so no guide is renewed here. The resizer therefore sees no global route
  # for the nets that it edits, which is the cause of RSZ-0074 (run 18's
  # repair estimate record).
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start_$round.rpt
  global_route -start_incremental

  # Estimated wires read short against extracted ones, so the repair keeps
  # margins
  resize $round repair_design -slew_margin 20 -cap_margin 10 -verbose

  # Rebuffer chains go before timing repair, which then buffers those nets
  # afresh. The list is checked, because remove_buffers with no names
  # strips every buffer, the clock tree too.
  set chain [rebuffer_chains]
  if {[llength $chain] > 0} {
    utl::info FLW 977 "round $round: [llength $chain] rebuffer cells in chains removed"
    remove_buffers {*}$chain
  }

  # Timing repair runs only where the extraction misses, so that a round
  # called for a load or a late register leaves the rest alone. The margin
  # covers the estimated wires of the buffers that the repair adds; a margin
  # of 0.3 ns strung 36 rebuffers on one lane path (run 09). A setup repair
  # that stops is made again by sizing alone.
  set setup_args {-setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -verbose}
  if {[sta::worst_slack -max] < 0.01} {
    if {![resize $round repair_timing {*}$setup_args]} {
      resize $round repair_timing {*}$setup_args -skip_buffering
    }
  }

  # The 125 MHz grade is timed on this layout at 8.0 ns. Its short paths are
  # sized up, never buffered, to the slack that the setup repair keeps, by a
  # margin that adds the difference of the periods. In run 34 the worst of
  # them (-0.209 ns at 8.0 ns) started at a sg13g2_sdfrbpq_1 with eight loads
  # and ran through a placement sg13g2_buf_1, and no round had touched it,
  # because it met 8.333 ns by 0.124 ns.
  set grade_margin [expr {$::env(CLK_PERIOD) - 8.0 + 0.1}]
  if {[sta::worst_slack -max] < $grade_margin} {
    resize $round repair_timing -setup -setup_margin $grade_margin -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    report_state "round $round, 125 MHz grade sized, estimated wires"
  }

  # The margin covers the estimated wires of the new buffers
  if {[sta::worst_slack -min] < 0.01} {
    resize $round repair_timing -hold -hold_margin 0.08 -verbose
  }

  # Timing repair can undo some of the electrical repair
  resize $round repair_design -slew_margin 20 -cap_margin 10 -verbose
  drive_limit_nets $round

  # Edits made through the database come last: the resizer stops on them
  # (EST-0104) if it runs after them in the same incremental session
  size_slow_clock_drivers $round
  split_clock_leaves $round

  # A repair that rewires a macro net can leave a macro pin, or a new gate
  # that a macro drives, without a diode beside it. The reach allows for
  # the spread of legalization, so that a diode that the placer moved is not
  # doubled.
  set diodes [add_macro_diodes eco_diode_$round [expr {$::diode_reach + $::diode_spread}]]
  if {[llength $diodes] > 0} {
    utl::info FLW 913 "round $round: [llength $diodes] antenna diodes added at macro pins"
  }

  # Nets over the fanout limit
  # Clock nets and some rebuffered nets can keep 9 to 15 loads.
  # The far half of the loads goes to a copy of a buffer driver, fed from the
  # same net, so that clock sinks keep their depth. Any other driver, or a
  # buffer whose input net is full, gets a buffer after it.
  set fanout_max 8
  set split_index 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    if {[llength $loads] <= $fanout_max} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]

    set master [$driver_inst getMaster]
    set input_net $net
    if {[string match sg13g2_buf_* [$master getName]]} {
      set upper [[$driver_inst findITerm A] getNet]
      set upper_loads 0
      foreach iterm [$upper getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { incr upper_loads }
      }
      if {$upper_loads < $fanout_max} {
        set input_net $upper
      }
    }
    if {$input_net eq $net} {
      set master [[ord::get_db] findMaster sg13g2_buf_4]
    }

    # Split along the longer spread of the loads
    set keyed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list $iterm $x $y]
    }
    set by_x [lsort -integer -index 1 $keyed]
    set by_y [lsort -integer -index 2 $keyed]
    set spread_x [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
    set spread_y [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
    set sorted [expr {$spread_x >= $spread_y ? $by_x : $by_y}]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]

    set name eco_split_${round}_$split_index
    set buffer [odb::dbInst_create $block $master $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType [$net getSigType]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $buffer_net
    set sum_x 0
    set sum_y 0
    foreach entry $moved {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $buffer_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 963 "[$net getName]: [llength $moved] of [llength $loads] loads moved to $name ([$master getName])"
    incr split_index
  }

  report_state "round $round repaired, estimated wires"

  # Only new, resized and moved cells move. The rest are locked around the
  # placer. The clock stages of early registers are new too, though they
  # were made before the cells were listed.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placement $name] || [dict exists $::new_cells $name]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $placement $name] 0] ne [[$inst getMaster] getName]} continue
    if {[lrange [dict get $placement $name] 1 2] ne [$inst getLocation]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of every net whose pins changed, moved or were resized are removed,
  # so that the router builds them again from the new guides
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $placement $name] && [dict get $placement $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach name [dict keys $::climbed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 964 "round $round: [dict size $touched] nets touched, $destroyed wires removed"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
                    -output_maze $::env(RESULTS_DIR)/maze.log \
                    -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args

  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
}

# =============================================================================
# Fill and write
# =============================================================================

set missing [unserved_diode_targets]
if {[llength $missing] > 0} {
  utl::error FLW 914 "[llength $missing] macro pins without a diode within [expr {$::diode_reach + $::diode_spread}] um: [lrange $missing 0 9]"
}

# A stop in the first round leaves the routed database as it was read
if {$round == 1} {
  write_result
}

if {[llength $found] > 0 && $best_round > 0 && $best_score > $score} {
  file copy -force $::env(RESULTS_DIR)/6_1_fill_best.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_1_fill_best.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  utl::info FLW 990 [format "round %d's result kept: worst slack %.3f ns against %.3f ns in round %d" \
                       $best_round $best_score $score $round]
}

set cells_after 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} { incr cells_after }
}
utl::info FLW 965 "cells [expr {$cells_after - $cells_before}] added, [expr {[clock seconds] - $start_time}] s"
