# -----------------------------------------------------------------------------
# cmc_hold_power.toml  Block power at full load with every trace held
# -----------------------------------------------------------------------------
include = ["signoff/cmc.limits.toml", "signoff/cmc_layout.toml", "signoff/cmc_taps.toml"]
name = "cmc_hold_power"
design = "design.json"
patience = 4

# The workload of sign-off's power figure with ADAPT.HOLD set before the
# first trace, run alone with --only power
[power]
workload = "test=workload +hold=1"

# At the 120 MHz grade's clock
[[mode]]
name = "func"
sdc  = ["constraints/cmc.sdc"]
vars = { CLK_PERIOD = "8.333" }
