# -----------------------------------------------------------------------------
# views.tcl  Hand-off views of the final layout
# -----------------------------------------------------------------------------

# VIEW names the view (lef, netlist, spef, lib or sdc). A timing model is
# written for one corner per session (VIEW_CORNER), because with several
# corners loaded it would mix their delays. An SDC is written for one mode
# per session (VIEW_MODE), at the clk period of one speed grade (VIEW_PERIOD,
# with the grade's name VIEW_GRADE).
set view     $::env(VIEW)
set out      $::env(VIEW_DIR)
set design   $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set srams    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
file mkdir $out

# Corner libraries
# The kit's SRAMs have no fast view at -40 C, so they are read at -55 C.
#   corner  cells                 macros                capacitance
set corners {
  slow    {slow_1p08V_125C      slow_1p08V_125C       1.12}
  typ     {typ_1p20V_25C        typ_1p20V_25C         1}
  fast    {fast_1p32V_m40C      fast_1p32V_m55C       0.88}
}

proc read_corner_libraries {corner {scene ""}} {
  global corners platform sram_dir srams
  if {![dict exists $corners $corner]} {
    error "views.tcl: unknown corner $corner"
  }
  lassign [dict get $corners $corner] cells macros
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$option $platform/lib/sg13g2_stdcell_$cells.lib
  foreach sram $srams {
    read_liberty {*}$option $sram_dir/lib/${sram}_$macros.lib
  }
}

proc corner_spef {corner} {
  return $::out/${::design}_$corner.spef
}

# =============================================================================
# Abstract
# =============================================================================

# The clock ports are taken from the SDC before the tree, where it needs no
# timing, and marked as clock pins
if {$view eq "lef"} {
  read_corner_libraries typ
  read_db $::env(VIEW_ODB)
  set ::SIGNOFF_MODE func
  source $::env(VIEW_SDC)
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      [[ord::get_db_block] findBTerm [get_full_name $source]] setSigType CLOCK
    }
  }

  # The TopMetal1 straps are the supply pins. They were made block pins
  # over their whole length by the grid script.
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# =============================================================================
# Netlists
# =============================================================================

# Physical cells by their LEF class: fill, decap, tap, end cap and antenna
# diodes. The netlist with them carries the supply pins too, since fill and
# decap cells connect to nothing else.
if {$view eq "netlist"} {
  read_db $::env(VIEW_ODB)
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
          || [string match ENDCAP* [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  puts "Physical masters: [lsort $physical]"
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_physical.v
  exit
}

# =============================================================================
# Parasitics
# =============================================================================

# Cut resistances of the kit's technology LEF, in place of the flow's
# estimates in the database (Via1 at 2 ohm). Note that the extractor of this
# OpenROAD build writes the same SPEF whatever is set here, so the files hold
# wire resistance only.
if {$view eq "spef"} {
  read_db $::env(VIEW_ODB)
  set tech [ord::get_db_tech]
  foreach {layer ohms} {
    Cont     22
    Via1     20
    Via2     20
    Via3     20
    Via4     20
    TopVia1  4
    TopVia2  2.2
  } {
    [$tech findLayer $layer] setResistance $ohms
  }

  # Some flat names hold a slash, escaped only where the database name has
  # the escape. The '/' divider is kept, because a session on the database
  # then annotates every driven net, and a '|' divider loses the escaped ones.
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [corner_spef typ]

  # The kit's rules hold only the nominal model, so the slow and fast files
  # are the nominal one with its capacitance unit scaled by the spread of the
  # kit's other rule sets, as sign-off does. Resistance stays nominal.
  set file [open [corner_spef typ]]
  set text [read $file]
  close $file
  set header "*C_UNIT 1 PF"
  set at [string first $header $text]
  if {$at < 0 || $at > 1000} {
    error "views.tcl: no '$header' in the header of [corner_spef typ]"
  }
  foreach corner {slow fast} {
    set scale [lindex [dict get $corners $corner] 2]
    set file [open [corner_spef $corner] w]
    puts -nonewline $file [string replace $text $at [expr {$at + [string length $header] - 1}] "*C_UNIT $scale PF"]
    close $file
  }
  exit
}

# =============================================================================
# Constraints of one mode
# =============================================================================

# Every corner is loaded, so that each port budget is measured from a
# register near the mean clock arrival at all three corners
if {$view eq "sdc"} {
  define_corners {*}[dict keys $corners]
  foreach corner [dict keys $corners] {
    read_corner_libraries $corner $corner
  }
  read_db $::env(VIEW_ODB)
  foreach corner [dict keys $corners] {
    read_spef -corner $corner [corner_spef $corner]
  }

  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $::env(VIEW_MODE)
  set ::CLK_PERIOD $::env(VIEW_PERIOD)
  source $::env(VIEW_SDC)
  write_sdc -no_timestamp $out/$::env(VIEW_GRADE)_$::SIGNOFF_MODE.sdc
  exit
}

# =============================================================================
# Timing model of one corner
# =============================================================================

if {$view ne "lib"} {
  error "views.tcl: unknown view $view"
}
set corner $::env(VIEW_CORNER)
read_corner_libraries $corner
read_db $::env(VIEW_ODB)
read_spef [corner_spef $corner]

# The SDC drives every input through a buffer. On a clock port that driver
# would be counted into every arc of the model, so the clock ports are left
# undriven. The SDC is read in the functional mode.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(VIEW_SDC)

# Read the parasitics again, because the loads that the SDC set after its
# first arrival query would otherwise be timed on stale net models
read_spef [corner_spef $corner]
report_parasitic_annotation

# The model counts from the block's pins, so the source latency outside is
# zero
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
