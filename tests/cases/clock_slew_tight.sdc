# -----------------------------------------------------------------------------
# clock_slew_tight.sdc  Project constraints with a clock-path slew limit
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../constraints/cmc.sdc]

# A limit that no clock net of the design meets
set_max_transition -clock_path 0.02 [all_clocks]
