# -----------------------------------------------------------------------------
# cmc_125mhz.toml  Sign-off configuration of the 125 MHz grade
# -----------------------------------------------------------------------------
include = ["signoff/cmc_125mhz.limits.toml", "signoff/cmc_layout.toml", "signoff/cmc_taps.toml",
           "signoff/cmc_block.toml"]
design = "design_125mhz.json"
patience = 4

# Timing modes of the 125 MHz grade
[[mode]]
name = "func"
sdc  = ["constraints/cmc.sdc"]
vars = { CLK_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/cmc.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/cmc.sdc"]
vars = { CLK_PERIOD = "8.0" }
