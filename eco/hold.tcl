# -----------------------------------------------------------------------------
# hold.tcl  Tap hold on release 1.2's spares, metal only
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(CMC_SDC)
source $::env(LAYER_PARASITICS_FILE)

# =============================================================================
# Queries
# =============================================================================

proc net {name} {
  set found [$::block findNet $name]
  if {$found eq "NULL"} { set found [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$found eq "NULL"} { utl::error FLW 1001 "no net $name" }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc register_of {name} {
  set iterm [driver [net $name]]
  if {$iterm eq "NULL" || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
    utl::error FLW 1002 "net $name is not a register output"
  }
  return [$iterm getInst]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Up a clock, reset or data pin through buffers and inverters to the first
# other cell: its instance, or NULL at a port
proc source_cell {net} {
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} { return NULL }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} { return $inst }
    set net [pin_net $inst A]
  }
}

# The clock source of a clock net by name: a clock gate, or the port
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set iterm [driver $net]
    if {$iterm eq "NULL"} { return "" }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|dly)} [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [pin_net $inst A]
  }
}

proc is_flop {inst} {
  return [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
}

proc is_spare {inst} {
  return [regexp {^spare_g[0-9]+_} [$inst getName]]
}

# Scan flops of the functional design, by the clock gate above them
set ::gated {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [is_spare $inst]} continue
  set clock [pin_net $inst CLK]
  if {$clock eq "NULL"} continue
  dict lappend ::gated [clock_source $clock] $inst
}

proc nearest {insts point} {
  set best ""
  set best_distance 1e18
  foreach inst $insts {
    set d [distance [location $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

# A net by the logic above it, for finding terms by function: a port, a
# register output, an inverted net (!), or a gate with its inputs
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc describe {net depth} {
  foreach bterm [$net getBTerms] { return [plain [$bterm getName]] }
  set iterm [driver $net]
  if {$iterm eq "NULL"} { return [plain [$net getName]] }
  set inst [$iterm getInst]
  set master [string map {sg13g2_ ""} [[$inst getMaster] getName]]
  if {[regexp {^(buf|dlygate)} $master]} { return [describe [pin_net $inst A] $depth] }
  if {[regexp {^inv} $master]} { return "![describe [pin_net $inst A] $depth]" }
  if {[regexp {df|slgcp|tie} $master] || $depth == 0} { return [plain [$net getName]] }
  set inputs {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} { lappend inputs [describe [$input getNet] [expr {$depth - 1}]] }
  }
  return "$master\([join [lsort $inputs] ,]\)"
}

# The output of the first cell of a master whose inputs match the patterns
# one to one (a pattern ending in * matches by prefix)
proc find_term {master patterns} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs [describe [$iterm getNet] 1] }
    }
    if {[llength $inputs] != [llength $patterns]} continue
    set left $inputs
    foreach pattern $patterns {
      set index -1
      for {set i 0} {$i < [llength $left]} {incr i} {
        set text [lindex $left $i]
        if {$text eq $pattern || ([string index $pattern end] eq "*" &&
            [string equal -length [expr {[string length $pattern] - 1}] $text $pattern])} {
          set index $i
          break
        }
      }
      if {$index < 0} break
      set left [lreplace $left $index $index]
    }
    if {[llength $left] == 0} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
      }
    }
  }
  utl::error FLW 1003 "no $master on $patterns"
}

# Liberty limits every net to 8 loads. A new load goes on the given net or
# on another net of its buffer tree with room, whichever is nearest.
set fanout_max 8
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc with_room {net point} {
  set top $net
  while {1} {
    set iterm [driver $top]
    if {$iterm eq "NULL" || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} break
    set top [pin_net [$iterm getInst] A]
  }
  set tree [list $top]
  for {set i 0} {$i < [llength $tree]} {incr i} {
    foreach iterm [[lindex $tree $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
          [pin_net $inst X] ne "NULL"} {
        lappend tree [pin_net $inst X]
      }
    }
  }
  set best ""
  set best_distance 1e18
  # A port's own net stays as it is: its loads are the port buffers
  foreach candidate $tree {
    if {[loads $candidate] >= $::fanout_max} continue
    set iterm [driver $candidate]
    if {$iterm eq "NULL"} continue
    set d [distance [location [$iterm getInst]] $point]
    if {$d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  if {$best eq ""} { utl::error FLW 1004 "no net of [$net getName]'s buffer tree has room for a load" }
  return $best
}

# The buffer output of an input port
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 1005 "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [pin_net $inst X] }
  }
  utl::error FLW 1006 "port $port has no input buffer"
}

# =============================================================================
# Spare groups
# =============================================================================

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}

proc group_center {group} {
  set sum_x 0
  set sum_y 0
  set insts [dict get $::groups $group]
  foreach inst $insts {
    lassign [location $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# A spare cell is used once: its inputs leave their tie nets and it loses
# the do-not-touch flag, which the database honours on every connection.
# Each cell comes from the nearest group whose cell of that kind is free.
set ::used {}
proc free_spare {group kind} {
  set inst [$::block findInst ${group}_$kind]
  if {$inst eq "NULL" || [dict exists $::used [$inst getName]]} { return NULL }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_g*_tie*_net [$net getName]]} {
      return NULL
    }
  }
  return $inst
}

proc take {inst} {
  $inst setDoNotTouch 0
  dict set ::used [$inst getName] 1
  return $inst
}

proc spare_near {kind point} {
  set best NULL
  set best_distance 1e18
  foreach group [dict keys $::groups] {
    set inst [free_spare $group $kind]
    if {$inst eq "NULL"} continue
    set d [distance [location $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq "NULL"} { utl::error FLW 1008 "no free spare $kind" }
  return [take $best]
}

# =============================================================================
# Edits
# =============================================================================

# Each edit is recorded for the patch table: the cell, its function and
# its pins, and every load moved from one net to another
set ::cell_rows {}
set ::cut_rows  {}

set ::new_nets {}
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { utl::error FLW 1010 "net $name exists" }
  set created [odb::dbNet_create $::block $name]
  $created setSigType SIGNAL
  dict set ::new_nets $name 1
  return $created
}

proc wire {inst pins function} {
  set text {}
  foreach {pin target} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old isDoNotTouch]} { $old setDoNotTouch 0 }
      $iterm disconnect
    }
    if {[$iterm isInputSignal] && $pin ni {CLK SCD} && ![dict exists $::new_nets [$target getName]]} {
      set target [with_room $target [location $inst]]
    }
    $iterm connect $target
    lappend text "$pin=[plain [$target getName]]"
  }
  lappend ::cell_rows [list [$inst getName] [[$inst getMaster] getName] $function [join $text ", "]]
}

proc move_loads {iterms target reason} {
  foreach iterm $iterms {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $target
    lappend ::cut_rows [list [$old getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$target getName] $reason]
  }
}

# A load on the scan path alone: a scan data pin, or a buffer or delay cell
# (a hold fix of the chain) that feeds nothing else. Such loads stay where
# they are when a net is cut, so that no chain runs through the change.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return 0 }
  foreach load [[pin_net $inst X] getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} { return 0 }
  }
  return 1
}

# A new register: a spare scan flop on a leaf of the given clock source,
# beside the nearest register of that source whose leaf has room. It takes
# that neighbour's scan enable, a reset of the given root, and its place in
# the scan chain, ahead of the neighbour.
proc add_register {q_name d_net source reset_root function} {
  set candidates {}
  foreach inst [dict get $::gated $source] {
    set chain [pin_net $inst SCD]
    if {$chain eq "NULL" || [driver $chain] eq "NULL"} continue
    if {[string match sg13g2_tie* [[[[driver $chain] getInst] getMaster] getName]]} continue
    if {[loads [pin_net $inst CLK]] < $::fanout_max} { lappend candidates $inst }
  }
  if {[llength $candidates] == 0} { utl::error FLW 1011 "no register of $source with room on its leaf" }

  # The free spare scan flop and leaf register nearest each other, so that
  # the leaf's new branch is short
  set flop NULL
  set best_distance 1e18
  foreach group [dict keys $::groups] {
    set spare [free_spare $group sdfrbpq]
    if {$spare eq "NULL"} continue
    set inst [nearest $candidates [location $spare]]
    set d [distance [location $inst] [location $spare]]
    if {$d < $best_distance} {
      set flop $spare
      set neighbour $inst
      set best_distance $d
    }
  }
  if {$flop eq "NULL"} { utl::error FLW 1010 "no free spare scan flop" }
  take $flop
  set point [location $flop]

  # A register without reset takes the nearest tie-high net with room, as
  # synthesis gives every flop without reset its own tie cell
  set resets {}
  foreach inst [$::block getInsts] {
    if {![is_flop $inst] || [is_spare $inst] || [pin_net $inst RESET_B] eq "NULL"} continue
    set net [pin_net $inst RESET_B]
    if {$reset_root eq ""} {
      set tie [driver $net]
      if {$tie ne "NULL" && [string match sg13g2_tiehi [[[$tie getInst] getMaster] getName]] &&
          [loads $net] < $::fanout_max} { lappend resets $inst }
      continue
    }
    set root [source_cell $net]
    if {$root ne "NULL" && [$root getName] eq $reset_root} { lappend resets $inst }
  }
  set reset_net [pin_net [nearest $resets $point] RESET_B]

  set q [new_net $q_name]
  set chain [pin_net $neighbour SCD]
  wire $flop [list D $d_net CLK [pin_net $neighbour CLK] RESET_B $reset_net \
                   SCE [pin_net $neighbour SCE] SCD $chain Q $q] $function
  move_loads [list [$neighbour findITerm SCD]] $q "scan chain, ahead of [$neighbour getName]"
  utl::info FLW 1012 [format "%s: %s on %s, %.1f um from %s, which it precedes on the chain" [plain $q_name] \
    [$flop getName] [plain [[pin_net $flop CLK] getName]] [expr {$best_distance / double($::dbu)}] [$neighbour getName]]
  return $q
}

# =============================================================================
# Base state
# =============================================================================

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

# A wire's encoding, which any rerouting changes
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}

set placement {}
foreach inst [$block getInsts] {
  dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections {}
set base_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [net_pins $net]
  dict set base_wires [$net getName] [wire_shapes $net]
}

# On the routed block global_route routes no net, since every net has
# wires. It sets up the grid for the incremental route of the changed nets.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_start.rpt
global_route -start_incremental

# =============================================================================
# Places of the change
# =============================================================================

set start_time [clock seconds]

# Reset roots: the synchronized reset of each domain, as the cells that
# drive the reset trees of a ring register and of a main register
set ring_reset [[source_cell [pin_net [register_of {u_ring.claimed}] RESET_B]] getName]
set main_reset [[source_cell [pin_net [register_of {rb_start}] RESET_B]] getName]

# Clock gates of the registers that the new ones join
#   cfg_transfer_hold  the transfer register's gate (load on cfg_load)
#   main_hold          the main set's gate (capture on cfg_take)
#   copy_hold          the trace copy's gate (load on accept)
#   tap_hold           each lane's gate of the rb_start registers
set transfer_gate [clock_source [pin_net [register_of {u_cdc.cfg_transfer[0]}] CLK]]
set main_gate     [clock_source [pin_net [register_of {main_cfg[0]}] CLK]]
set copy_gate     [clock_source [pin_net [register_of {copy_init}] CLK]]
foreach lane {0 1} {
  set lane_gate($lane) ""
  set most 0
  foreach inst [$block getInsts] {
    if {[string first "g_lane\[$lane\].u_lane/" [plain [$inst getName]]] != 0} continue
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    if {[describe [pin_net $inst GATE] 0] ne "rb_start"} continue
    set count [llength [dict get $::gated [$inst getName]]]
    if {$count > $most} {
      set lane_gate($lane) [$inst getName]
      set most $count
    }
  }
  if {$lane_gate($lane) eq ""} { utl::error FLW 1013 "no rb_start clock gate in lane $lane" }
}

# The free ring clock: the clock source above the ring node's byte position
set ring_free [clock_source [pin_net [register_of {u_ring.position[0]}] CLK]]

foreach {name source} [list transfer $transfer_gate main $main_gate copy $copy_gate \
                           lane0 $lane_gate(0) lane1 $lane_gate(1) ring_free $ring_free] {
  utl::info FLW 1014 "clock source $name: [plain $source], [llength [dict get $::gated $source]] registers"
}

# =============================================================================
# Ring side: ADAPT register, its read and the transfer bit
# =============================================================================

# Write select of 0x0A, from the address decode of the other registers:
#   {u_ring.addr[6:4] == 0, addr[1:0] == 2}      nand of the MU select (0x06)
#   {wr_valid, addr[3] == 1, addr[2] == 0}       nand of the 0x08 and 0x09 selects
# so 0x0A is their nor, as for every register of 0x08 to 0x0F.
set select_low  [find_term sg13g2_nand3_1 \
                  {{nor3_1(reg_wr_addr[4],reg_wr_addr[5],reg_wr_addr[6])} {reg_wr_addr[1]} {!reg_wr_addr[0]}}]
set select_high [find_term sg13g2_nand3_1 {{reg_wr_addr[3]} {!reg_wr_addr[2]} {and4_1(*}}]
set write_data  [pin_net [register_of {ring_cfg[2]}] D]


# ADAPT.HOLD holds itself unless written. It sits on a free ring clock leaf
# with a feedback mux, so it needs no clock gate of its own.
set adapt_next [new_net eco_adapt_next]
set adapt_hold [add_register adapt_hold $adapt_next $ring_free $ring_reset \
                  "ADAPT.HOLD, ring domain, reset 0"]
set adapt_place [location [[driver $adapt_hold] getInst]]
set write_select [new_net eco_adapt_write]
wire [spare_near nor2 $adapt_place] [list A $select_low B $select_high Y $write_select] \
  "ADAPT write select, address 0x0A with wr_valid"
wire [spare_near mux2 $adapt_place] [list A0 $adapt_hold A1 $write_data S $write_select X $adapt_next] \
  "ADAPT.HOLD next state: write data when selected, else held"

# Read of 0x0A: every other address reads 0 at bit 0 of an unmapped
# register, so bit 0's read value takes HOLD in place of the mux output
# when ring_in_data[6:0] is 0x0A.
#   ring_in_data[6:4] == 0 and [1:0] == 2   existing terms of the read mux
#   [2] == 0, [3] == 1                      added
set read_flop [register_of {u_ring.read_value[0]}]
set read_mux  [pin_net $read_flop D]

# Read-mux terms of ring_in_data[6:4] == 0 and ring_in_data[1:0] == 2, found
# by their inputs
set upper_net [find_term sg13g2_nor3_1 {{ring_in_data[4]} {ring_in_data[5]} {ring_in_data[6]}}]
set low_term  [find_term sg13g2_nor2_1 {{ring_in_data[0]} {!ring_in_data[1]}}]
set data2     [port_net {ring_in_data[2]}]
set data3     [port_net {ring_in_data[3]}]

set read_place [location $read_flop]
set read_a [new_net eco_adapt_read_a]
set read_b [new_net eco_adapt_read_b]
set read_c [new_net eco_adapt_read_select_n]
set read_next [new_net eco_adapt_read_value]
wire [spare_near nand2 $read_place] [list A $upper_net B $low_term Y $read_a] \
  "not (ring_in_data\[6:4\] == 0 and \[1:0\] == 2)"
wire [spare_near nor2 $read_place] [list A $read_a B $data2 Y $read_b] \
  "and ring_in_data\[2\] == 0"
wire [spare_near a21oi $read_place] [list A1 $read_b A2 $data3 Y $read_c] \
  "not (and ring_in_data\[3\] == 1): read select of 0x0A, low active"
wire [spare_near mux2 $read_place] [list A0 $adapt_hold A1 $read_mux S $read_c X $read_next] \
  "read value bit 0: HOLD at 0x0A, else the read mux"
move_loads [list [$read_flop findITerm D]] $read_next "read of ADAPT at 0x0A"

# Transfer bit beside the transfer register, loaded on cfg_load by its gate.
# It has no reset, like the rest of the transfer register, so that a ring
# reset never sends HOLD at 0 with the old settings.
set transfer_hold [add_register {u_cdc.cfg_transfer_hold} $adapt_hold $transfer_gate \
                     "" "HOLD in the configuration transfer register, ring domain, no reset"]

# =============================================================================
# Main side: main set, trace copy and the lanes
# =============================================================================

set main_hold [add_register main_hold $transfer_hold $main_gate $main_reset \
                 "HOLD in the main set, captured on cfg_take"]

set copy_hold [add_register copy_hold $main_hold $copy_gate $main_reset \
                 "HOLD in the trace copy, loaded on accept"]

# The copy reaches both lanes, 1 to 1.5 mm away, through a 4x buffer
set copy_far [new_net eco_copy_hold_buffered]
wire [spare_near buf4 [location [[driver $copy_hold] getInst]]] [list A $copy_hold X $copy_far] \
  "drives the trace copy's HOLD to both lanes"

foreach lane {0 1} {
  set valid [net "g_lane\\\[$lane\\\].tap_wr_valid"]
  set tap_hold [add_register "g_lane\\\[$lane\\\].tap_hold" $copy_far $lane_gate($lane) \
                  $main_reset "lane $lane HOLD, sampled at rb_start"]

  # The tap bank's loads of tap_wr_valid move behind the hold; the lane's
  # own loads (rb_done and the scan chain) stay on it
  set enable [new_net "g_lane\\\[$lane\\\].tap_wr_enable"]
  wire [spare_near mux2 [location [[driver $valid] getInst]]] [list A0 $valid S $tap_hold X $enable] \
    "lane $lane tap write enable: tap_wr_valid and not HOLD (A1 stays on its tie)"
  set bank_loads {}
  foreach iterm [$valid getITerms] {
    if {[string first "g_lane\[$lane\].u_tap_bank/" [plain [[$iterm getInst] getName]]] == 0 &&
        [$iterm isInputSignal] && ![scan_only $iterm]} {
      lappend bank_loads $iterm
    }
  }
  if {[llength $bank_loads] == 0} { utl::error FLW 1015 "lane $lane: no tap bank load on tap_wr_valid" }
  move_loads $bank_loads $enable "lane $lane tap writes behind HOLD"
}

set used_groups [lsort -unique [lmap name [dict keys $::used] { regsub {_[a-z0-9]+$} $name "" }]]
utl::info FLW 1016 "[dict size $::used] spare cells of [llength $used_groups] groups used: $used_groups"

# =============================================================================
# Routing
# =============================================================================

# Wires of every net whose pins changed are removed, and only those nets are
# routed again. No cell is added, moved or resized, and antennas are
# repaired by jumpers alone, so that every layer below Metal1 stays as it is.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $::new_nets $name] || ![dict exists $connections $name] ||
      [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 1030 "[dict size $touched] nets touched by the change"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
                  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas are mended by jumpers alone, since no diode can be added. A net
# that still breaks a rule after a jumper repair is routed again alone, with
# the rest of the routing in place, at most five rounds. A violation left
# after that stops the change: the patch must then give the long net to a
# nearer spare or split it with a group's buffer.
proc antenna_nets {} {
  set nets {}
  sta::redirect_string_begin
  set count [check_antennas -verbose]
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} { set current $name }
    if {[string match *VIOLATED* $line] && [info exists current]} { dict set nets $current 1 }
  }
  if {$count > 0 && [dict size $nets] == 0} {
    utl::error FLW 1034 "check_antennas reports $count violations, but no net was read from its report"
  }
  return [dict keys $nets]
}
for {set round 1} {$round <= 5} {incr round} {
  set violating [antenna_nets]
  if {[llength $violating] == 0} break
  utl::warn FLW 1033 "antenna round $round: [join $violating {, }]"
  if {[catch {repair_antennas -jumper_only} message]} {
    utl::warn FLW 1036 "antenna round $round: jumper repair stopped: $message"
  }
  global_route -start_incremental
  foreach name $violating {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}
set violating [antenna_nets]
if {[llength $violating] > 0} {
  utl::error FLW 1035 "antenna violations left after jumper repair: [join $violating {, }]"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# =============================================================================
# Checks and results
# =============================================================================

# Every cell of the base keeps its master, place and orientation, and no
# cell comes or goes
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $placement $name] || [dict get $placement $name] ne $now} { incr moved }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $placement]} {
  utl::error FLW 1031 "$moved cells differ from the base, which a metal-only change forbids"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Nets whose wires differ from the base, for the GDS comparison
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne [wire_shapes $net]} {
    lappend rerouted [plain $name]
  }
}
set handle [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle
utl::info FLW 1032 "[llength $rerouted] nets rerouted, [expr {[clock seconds] - $start_time}] s"

# Patch table for the integration notes
proc rst_table {handle title header rows} {
  set widths {}
  foreach column $header { lappend widths [string length $column] }
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule [join [lmap w $widths { string repeat = $w }] "  "]
  puts $handle ".. table:: $title\n"
  puts $handle "   $rule"
  puts $handle [string trimright "   [join [lmap c $header w $widths { format %-${w}s $c }] {  }]"]
  puts $handle "   $rule"
  foreach row $rows {
    puts $handle [string trimright "   [join [lmap c $row w $widths { format %-${w}s $c }] {  }]"]
  }
  puts $handle "   $rule\n"
}

set handle [open $::env(RESULTS_DIR)/eco_patch.rst w]
puts $handle ".. Generated by eco/hold.tcl from release 1.2's final layout.\n"
rst_table $handle "Spare cells used by the tap hold change" {Cell Master Function Connections} $::cell_rows
rst_table $handle "Loads moved by the tap hold change" {From Load To Reason} \
  [lmap row $::cut_rows { lreplace $row 0 0 [plain [lindex $row 0]] }]
close $handle
