# ------------------------------------------------------------------
# fsw.toml  Sign-off configuration of the frame switch
# ------------------------------------------------------------------

include = ["signoff/fsw.limits.toml", "signoff/fsw.feeds.toml"]
design  = "design.json"

[files]
synth = "build/synth/fsw.v"
def   = "build/flow/final.def"
gds   = "build/flow/fsw.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Port budgets that the specification gives only by mode
# ------------------------------------------------------------------

# Every chain ends on a core flop, so in functional mode a scan output
# follows core_clk and takes the local port's budget.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.9]

# In scan mode the tester drives and observes every port on scan_clk with
# the scan ports' budget.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_rx*.wr_gray", "u_lane_rx*.rd_gray", "u_lane_rx*.overrun_flag",
          "u_tx_fifo_*.wr_gray", "u_tx_fifo_*.rd_gray"]
reason = "Gray pointers of the elastic buffers and transmit FIFOs, and the sticky overrun flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_rx*.mem", "u_tx_fifo_*.mem"]
to     = ["u_lane_rx*.rd_word", "u_tx_fifo_*.rd_word"]
reason = "FIFO entries, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "rx_rst_n*", "tx_rst_n"]
reason = "asynchronous resets, released through a two-stage synchronizer in every domain they clear"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between clock roots in the scan chains"

# ------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------

# The kit's clock-gate and mux models drive their outputs only through
# specify paths, which Yosys drops, so these wrappers run as written.
[[mutants.keep]]
module = "clk_gate"
reason = "the kit cell's model drives its output only through specify delays"

[[mutants.keep]]
module = "clk_mux"
reason = "the kit cell's model drives its output only through specify delays"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# The kit's extra DRC rules run on one core and take over an hour on this
# 4.2 mm2 die; a release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The supplies are fed where the chip's TopMetal2 straps cross the TopMetal1
# pins, from signoff/fsw.feeds.toml. make signoff generates the feeds again
# from the layout, and they must equal the committed ones.
[power]
workload = "test=workload"

[[rebuilt]]
committed = "signoff/fsw.feeds.toml"
built     = "build/power/fsw.feeds.toml"

# The block's own share of the 2.5% per rail. The chip grid above takes the
# rest, since the two drops add.
[[goal]]
figure = "ir_drop_pct"
max    = 1.0
