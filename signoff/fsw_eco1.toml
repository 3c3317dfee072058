# ------------------------------------------------------------------
# fsw_eco1.toml  Sign-off configuration of ECO 1 (release 1.1)
# ------------------------------------------------------------------

include = ["signoff/fsw.limits.toml", "signoff/fsw.feeds.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/fsw.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/fsw.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------
# Release 1.0 layout
# ------------------------------------------------------------------

# The ECO edits the rebuilt release 1.0 routed database. The watch counts
# of both lane alignments are new flops, hung on existing core_clk clock
# leaves. The gates below fed only the old loss term of aligned,
# align_lost and word_valid, and are swept once the new cones feed those
# registers. make eco-frozen rewrites the list below from the removed
# cells of the last ECO run, and keeps the watch_count entries.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_align_a.watch_count*", "u_align_b.watch_count*",
          "_050209_", "_050213_", "_050219_", "_060382_", "_060383_",
          "_060384_", "_069547_", "_075859_", "_075987_", "_078482_",
          "_078922_", "_078923_", "_078924_", "_078925_", "_080138_",
          "_080139_", "_080140_", "_080141_"]
reason = "ECO 1 adds the watch_count flops of u_align_a and u_align_b as new core_clk sinks, and removes the gates of the old loss term that no register reads any more"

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
reason = "scan flops, chains and lockup latches are added by the layout flow and the ECO script"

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

# The ECO leaves the grid as it is, so the supply feeds of release 1.0
# hold. make signoff generates them again from the ECO layout, and they
# must equal the committed ones.
[power]
workload = "test=workload"

[[rebuilt]]
committed = "signoff/fsw.feeds.toml"
built     = "build/power/fsw_eco1.feeds.toml"

# The block's own share of the 2.5% per rail. The chip grid above takes the
# rest, since the two drops add.
[[goal]]
figure = "ir_drop_pct"
max    = 1.0

# ------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------

# The changed cones of the patched netlist hold 219 cells (199 gates and
# the 20 watch_count flops), so the layout may add at most twice that.
[[goal]]
figure = "cells_added"
max    = 438

# A silent far end takes its link down within ALIGN_WATCH = 1,024 cycles
# of the last link word read (specification section 3.6).
[[goal]]
figure = "bench_max_silent_detect_cycles"
max    = 1024

# The longest gap between link words of a healthy far end, in every run,
# stays within a third of ALIGN_WATCH (specification section 3.6).
[[goal]]
figure = "bench_max_healthy_gap_cycles"
max    = 341
