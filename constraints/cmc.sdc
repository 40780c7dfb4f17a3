# -----------------------------------------------------------------------------
# cmc.sdc  Timing constraints of cmc for every mode
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow reads the merged mode, which has the
# func clocks and leaves the scan and BIST controls free, so that repair sees
# functional, BIST and shift paths together.
set mode merged
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist merged}} {
  error "cmc.sdc: unknown mode $mode"
}

# =============================================================================
# Clocks
# =============================================================================

# Speed grade: clk in func and bist runs at 8.0 ns (125 MHz) unless
# CLK_PERIOD gives the 120 MHz grade's 8.333 ns. The flow builds the layout
# at 8.333 ns.
set grade_period 8.0
if {[info exists ::CLK_PERIOD]} {
  set grade_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
  set grade_period $::env(CLK_PERIOD)
}
if {$grade_period ni {8.0 8.333}} {
  error "cmc.sdc: no speed grade at $grade_period ns"
}

#                     func           shift    bist           merged
set clk_periods  [dict create \
                      func $grade_period shift 40.0 bist $grade_period merged $grade_period]
set clk_period      [dict get $clk_periods $mode]
set ring_period     40.0
set setup_margin    0.25
set hold_margin     0.05

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Mode controls
# =============================================================================

if {$mode eq "func"} {
  # Functional mode: scan shift off, raw resets unused, macros on their
  # functional ports
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: memory test off
  set_case_analysis 0 [get_ports bist_en]
} elseif {$mode eq "shift"} {
  # Scan shift: every flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: raw resets bypass the synchronizers
  set_case_analysis 1 [get_ports test_mode]
  # Scan shift: memory test off
  set_case_analysis 0 [get_ports bist_en]
} elseif {$mode eq "bist"} {
  # Memory test: scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # Memory test: reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
  # Memory test: macros on their BIST ports
  set_case_analysis 1 [get_ports bist_en]
}

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports ring_out_*]

# =============================================================================
# clk interfaces
# =============================================================================

set outside [at_mean_arrival clk]

# Demodulator input
set_input_delay  {*}$outside -max 3.3  [get_ports dmd_*]
set_input_delay  {*}$outside -min 0.0  [get_ports dmd_*]

# Framer output
set_output_delay {*}$outside -max 3.75 [get_ports frm_*]
set_output_delay {*}$outside -min 0.0  [get_ports frm_*]

# BIST status, read by the tester at half a clk period
set_output_delay {*}$outside -max [expr {$clk_period / 2}] [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -min 0.0                      [get_ports {bist_done bist_fail}]

# Scan chains 0 to 6, half a period at the tester
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$outside -max [expr {$clk_period / 2}] $clk_scan_in
set_input_delay  {*}$outside -min 0.0                      $clk_scan_in
set_output_delay {*}$outside -max [expr {$clk_period / 2}] $clk_scan_out
set_output_delay {*}$outside -min 0.0                      $clk_scan_out

# =============================================================================
# ring_clk interfaces
# =============================================================================

set ring_outside [at_mean_arrival ring_clk]

# Ring bytes
set_input_delay  {*}$ring_outside -max 20.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0  [get_ports ring_out_*]

# Scan chain 7
set_input_delay  {*}$ring_outside -max [expr {$ring_period / 2}] [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0.0                       [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max [expr {$ring_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0                       [get_ports {scan_out[7]}]

# =============================================================================
# Asynchronous inputs
# =============================================================================

# rst_n and bist_start enter through two-flop synchronizers on clk, so only a
# bound of one clk period is kept on the wire and hold is not checked
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n bist_start}]
# Hold is meaningless on an asynchronous input (see the bound above)
set_false_path -hold -from [get_ports {rst_n bist_start}]

# ring_rst_n enters through a two-flop synchronizer on ring_clk, bounded to
# one ring_clk period like the main reset
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold is meaningless on an asynchronous input (see the bound above)
set_false_path -hold -from [get_ports ring_rst_n]

if {$mode eq "merged"} {
  # Static controls
  set_input_delay 0.0 -clock clk [get_ports {scan_en test_mode bist_en}]

  # The static controls are held by case analysis at sign-off. Free here,
  # they are bounded to one clk period so that their trees are built and
  # repaired without a hold target.
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports {scan_en test_mode bist_en}]
  # Static controls change only while the clocks are stopped
  set_false_path -hold -from [get_ports {scan_en test_mode bist_en}]
}

# =============================================================================
# Clock domain crossings
# =============================================================================

# The configuration and status handshakes and the two-flop synchronizers
# carry every path between the asynchronous clk and ring_clk. The
# configuration set includes HOLD, which crosses from
# u_cdc.cfg_transfer_hold to main_hold under the same request. Each path is
# bounded to one clk period of wire and logic, so the held register set is
# settled well before its synchronized request is seen.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous crossing, bounded above, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound from the ring side to the main side
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous crossing, bounded above, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
