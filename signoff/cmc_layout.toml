# -----------------------------------------------------------------------------
# cmc_layout.toml  Final layout and macros of cmc
# -----------------------------------------------------------------------------
# Release 1.4 is built at 8.0 ns, and both speed grades are signed off on
# the repair round's final layout.
[files]
synth = "build/flow/results/ihp-sg13g2/cmc/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/cmc/eco/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/cmc/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
