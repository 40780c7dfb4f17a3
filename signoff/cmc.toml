# -----------------------------------------------------------------------------
# cmc.toml  Sign-off configuration of the cmc block
# -----------------------------------------------------------------------------
include = ["signoff/cmc.limits.toml", "signoff/cmc_layout.toml", "signoff/cmc_taps.toml",
           "signoff/cmc_block.toml"]
design = "design.json"
patience = 4

# Timing modes of the 120 MHz grade
[[mode]]
name = "func"
sdc  = ["constraints/cmc.sdc"]
vars = { CLK_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc  = ["constraints/cmc.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/cmc.sdc"]
vars = { CLK_PERIOD = "8.333" }
