# ------------------------------------------------------------------
# fsw3.toml  Sign-off configuration of release 3.1
# ------------------------------------------------------------------

include = ["signoff/fsw.limits.toml", "signoff/fsw.feeds.toml"]
design  = "build/release3/src/design.json"

# The release 2.1 sources with the clock gates of release 3.0 and the
# fixes of release 3.1, synthesized and laid out anew with the place,
# abstract and spare cells of release 2.0. The bench is release 2.1's
# with the runs of release 3.1.
[files]
synth = "build/release3/synth/fsw.v"
def   = "build/release3/flow/final.def"
gds   = "build/release3/flow/fsw.gds"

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
from   = ["u_lane_rx*.mem_entry*", "u_tx_fifo_*.mem_entry*"]
to     = ["u_lane_rx*.rd_word", "u_tx_fifo_*.rd_word"]
reason = "FIFO entries, read only once the synchronized write pointer shows them"

# The core reset clears the control registers of every domain at once,
# so its asynchronous assertion leaves no two of them disagreeing.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
reason = "asynchronous reset of every domain, released through a synchronizer in each"

# A lane or transmit reset is asserted asynchronously only into its own
# domain, whose control registers it clears at once.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rx_rst_n*", "tx_rst_n"]
to     = ["u_rst_lane_rx*.stage*", "u_rst_tx.stage*"]
reason = "lane and transmit resets, asserted asynchronously in their own domain and released through a two-stage synchronizer there"

# In core_clk the same resets clear only the first stage of a three-stage
# synchronizer, so the core side of each crossing takes both edges on a
# core_clk edge, in the same cycle for every core register.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rx_rst_n*", "tx_rst_n"]
to     = ["u_rst_lane_core*.stage*", "u_rst_tx_core.stage*"]
stages = 3
reason = "lane and transmit resets into core_clk, asserted and released through a three-stage synchronizer of which they clear only the first stage"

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

# Release 3.1 keeps the grid and supply pins of releases 1.0 and 2.0, so
# the supply feeds of release 1.0 hold. make signoff generates them again
# from the release 3.1 layout, and they must equal the committed ones.
[power]
workload = "test=workload"

[[rebuilt]]
committed = "signoff/fsw.feeds.toml"
built     = "build/power/fsw3.feeds.toml"

# The block's own share of the 2.5% per rail. The chip grid above takes the
# rest, since the two drops add.
[[goal]]
figure = "ir_drop_pct"
max    = 1.0

# ------------------------------------------------------------------
# Goals of releases 1.1 to 2.0
# ------------------------------------------------------------------

# With the far end up, a side that lost alignment is aligned again within
# R + 212 cycles, 902 at the bench's round trip of 690 cycles
# (specification section 3.9).
[[goal]]
figure = "bench_max_realign_cycles"
max    = 902

# No ALIGN answer to a pair that the far end wrote while it was up, over
# every run
[[goal]]
figure = "bench_max_answers_to_up_pairs"
max    = 0

# No two ALIGN words of an up side closer than ALIGN_GUARD and no second
# IDLE word at the transmit pins, over every run
[[goal]]
figure = "bench_max_tx_rule_violations"
max    = 0

# A silent far end takes its link down within ALIGN_WATCH = 1,024
# cycles of the last link word read (specification section 3.6).
[[goal]]
figure = "bench_max_silent_detect_cycles"
max    = 1024

# The longest gap between link words of a healthy far end, in
# every run, stays within a third of ALIGN_WATCH (specification section
# 3.6).
[[goal]]
figure = "bench_max_healthy_gap_cycles"
max    = 341

# ------------------------------------------------------------------
# Goals of release 2.1 (specification section 3.11)
# ------------------------------------------------------------------

# No lane word but SKIP at a held link's transmit pins later than 36
# cycles after the set command, over every hold
[[goal]]
figure = "bench_max_hold_drain_words"
max    = 0

[[goal]]
figure = "bench_max_hold_drain_cycles"
max    = 36

# Release to link up against a far end of release 1.2 rules after any
# hold, 2R + 395 = 1,775 cycles at the bench's round trip of 690
[[goal]]
figure = "bench_max_hold_up_cycles"
max    = 1775

# The same against a far end of release 1.1 rules after at least the
# minimum hold of 1,100 cycles, 2R + 165 = 1,545
[[goal]]
figure = "bench_max_hold_up_cycles_r11"
max    = 1545

# Shorter holds against release 1.1 rules wait for the far end's
# periodic ALIGN, at most 399,360 cycles on an idle line
[[goal]]
figure = "bench_max_hold_periodic_wait_cycles"
max    = 399360

# No frame lost or delivered twice across any hold and its release
[[goal]]
figure = "bench_max_hold_frames_lost"
max    = 0

# The other link while one is held in the stated order, over a window
# from 10 us after the last configuration packet (review case H1)
[[goal]]
figure = "bench_max_hold_frame_cycles"
max    = 59

# Bit set first: no frame of the blocked VC leaves the other link's far
# end once its share of the held queue is full
[[goal]]
figure = "bench_max_hold_blocked_vc_frames"
max    = 0

# ------------------------------------------------------------------
# Goal of release 3.0
# ------------------------------------------------------------------

# Workload power at the typical corner, 20% below release 2.1's
# 100.2 mW (specification section 13)
[[goal]]
figure = "power_mw"
max    = 80
