# -----------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block
# -----------------------------------------------------------------------------

# VIEW names the view (lef, lib, spef or sdc), VIEW_CORNER the corner of a
# timing model and VIEW_MODE the mode of an SDC. Each run loads one corner
# and one mode, because with several corners loaded a timing model mixes
# their delays.
set view     $::env(VIEW)
set out      $::env(VIEW_DIR)
set design   $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set srams    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
file mkdir $out

# =============================================================================
# Abstract
# =============================================================================

if {$view eq "lef"} {
  read_db $::env(VIEW_ODB)
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# =============================================================================
# One corner
# =============================================================================

# Corner libraries
#   corner  cells                 macros
set corners {
  slow    {slow_1p08V_125C      slow_1p08V_125C}
  typ     {typ_1p20V_25C        typ_1p20V_25C}
  fast    {fast_1p32V_m40C      fast_1p32V_m55C}
}
set corner [expr {$view eq "lib" ? $::env(VIEW_CORNER) : "typ"}]
if {![dict exists $corners $corner]} {
  error "views.tcl: unknown corner $corner"
}
lassign [dict get $corners $corner] cells macros

read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$macros.lib
}
read_db $::env(VIEW_ODB)

# The kit's extraction rules hold one model, so one SPEF serves every corner
if {$view eq "spef"} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$design.spef
  exit
}

# =============================================================================
# Constraints on the built tree
# =============================================================================

set ::clock_tree_built 1
set ::SIGNOFF_MODE [expr {$view eq "sdc" ? $::env(VIEW_MODE) : "func"}]
source $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

if {$view eq "sdc"} {
  write_sdc -no_timestamp $out/${design}_$::SIGNOFF_MODE.sdc
  exit
}

# Timing model in the functional mode. It counts from the block's pins, so
# the source latency outside is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
