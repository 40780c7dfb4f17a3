# -----------------------------------------------------------------------------
# cmc_block.toml  Scan, power, decks, ports and crossings of both grades
# -----------------------------------------------------------------------------
# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[power]
workload    = "test=workload"

# The kit's extra rules run on one core and take hours on this die, and a
# release run above 10,000 cells leaves them out too. They run once on the
# release GDS from signoff/cmc_extra_drc.toml (make drc-extra).
[decks]
extra_rules = false

# Budgets of the ports that the specification leaves open: the demodulator's
# budget at least, the same driver and load as the data ports
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_2"
load_ff   = 10

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["bist_start"]
to     = ["u_ctrl.u_sync_bist.meta"]
reason = "asynchronous outside pin, two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.cfg_ack", "u_cdc.cfg_req", "u_cdc.status_ack", "u_cdc.status_req"]
reason = "request and acknowledge toggles of the configuration and status handshakes"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_rst_ring.meta", "u_rst_ring.release_q"]
reason = "ring reset, asynchronous assertion and two-flop release"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_main.meta", "u_rst_main.release_q"]
reason = "main reset, asynchronous assertion and two-flop release"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.status_transfer"]
to     = ["ring_status"]
reason = "held status set, captured on ring_clk only when the synchronized status request toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.cfg_transfer", "u_cdc.cfg_fresh_transfer", "u_cdc.cfg_transfer_hold"]
to     = ["clear_request", "init_request", "main_cfg", "main_hold", "u_cdc.clear_seen", "u_cdc.init_seen"]
reason = "held configuration set, captured on clk only when the synchronized configuration request toggles"
