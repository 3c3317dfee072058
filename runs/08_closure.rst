.. ------------------------------------------------------------------
.. 08_closure.rst  Whole run after the review-case fixes
.. ------------------------------------------------------------------

==============================================
Run 08: whole run after the review-case fixes
==============================================

``make signoff`` rebuilt the design from a clean checkout of commit 4aa53fe,
which holds the RTL changes for cases C1, C2 and C4 of the review of the
changed architecture (run 05), the feeds at the chip's TopMetal2 crossings
(run 07), the bench cases for the mutant survivors (run 06), the read-data
pins of the SRAMs under their Liberty limit, and the clock report with the
capture registers. It ran on 8 threads.

A first attempt, on commit d04aac2, was stopped at placement. The floorplan
script still sized the outline from the synthesized netlist, so the RTL
changes grew the die to 3584.16 x 1213.38 um (4.349 mm2), over the die-area
goal of 4,328,500 um2 that holds the outline fixed at RTL freeze. The script
now holds the frozen figures (core 3558.24 x 1186.92 um), and the starting
utilization moved from 52.0% to 52.1%.

The verdict lines of the sign-off command were the following.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 324 s
   PASS  mutants      4 of 4 items passed, 702 s
   PASS  ir           2 of 2 items passed, 779 s
   PASS  drc          3 of 3 items passed, 956 s
   PASS  lvs          10 of 10 items passed, 968 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       16 of 21 items passed, 0 s
         fail power_mw: 103.33, recorded as 100.51 (within 2.01)
         fail bench_single_vc_share_of_line: 0.59, recorded as 0.63 (within 0.0126)

Every check passed but ``record``, whose figures of run 04 no longer hold:
the RTL changes raise the power by 2.8%, the single-VC run now measures with
a busy reverse line (case C3), and the new bench figures were not recorded
yet. They are recorded by the next whole run. The project's own checks all
passed and each failed on its bad input. Of the hand-off, every view was
written and read back, but the port timing comparison failed by its own
tolerance in one model:

.. code-block:: text

   FAIL  port timing fsw_shift_slow_1p08V_125C.lib: scan_in[1] hold against scan_clk: model 2.175 ns, netlist 2.185 ns, -0.010 apart

The scan clock's tree grew from 2.9 to 3.3 ns of insertion, and the model's
hold figures in shift mode at the slow corner lie 7 to 10 ps below the
routed ones. That is followed up in doc/handoff.rst.

Figures before and after
========================

The figures that the closure work was to settle are listed below against run
04. The SRAM read-data loads are those of the sign-off electrical check,
whose worst pin at the slow corner is a flip-flop output, so the table gives
the typical corner.

==============================================  ==========================  ==========================
Figure                                          Run 04 (acec1bd)            Run 08 (4aa53fe)
==============================================  ==========================  ==========================
RTL                                             frozen at 6aef339           C1, C2, C4 fixes
Setup slack, func, slow                         +1.333 ns                   +1.445 ns
Hold slack, worst (fast)                        +0.030 ns                   +0.045 ns
IR drop VDD / VSS                               0.103 / 0.101%, whole pins  0.132 / 0.106%, crossings
SRAM A_DOUT limit, worst load                   exempted                    64 fF, 9.7 fF
Lane skew, capture registers included           0.177 to 0.206 ns           0.126 to 0.329 ns
Capture lead against the other lane registers   0.30 to 0.39 ns (tree)      0.112 to 0.297 ns
core_clk insertion, skew                        1.683, 0.465 ns             1.893, 0.532 ns
Mutants, all / control                          26 of 30 / 17 of 20         26 of 30 / 17 of 20
Power on the workload                           100.5 mW                    103.3 mW
Placed cells, registers                         64,117, 12,708              65,125, 12,794
Die                                             3578.40 x 1209.60 um        3578.40 x 1209.60 um
==============================================  ==========================  ==========================

The capture lead of run 04 was the clock-tree stage's figure with estimated
parasitics. Measured on that layout once routed and extracted, it was 0.160
to 0.181 ns, which is why its skew over all lane registers stayed at 0.206
ns (case C5). In run 08 the lead ranges from 0.112 to 0.297 ns, and the
worst lane skew over every register, capture registers included, is 0.329 ns
(rx_clk2), within 0.5 ns.

Worst paths by class
====================

The worst setup path at the slow corner and the worst hold path at the fast
corner of each path group in functional mode are listed below, from the
sign-off timing reports.

=============  =========  ======================================  ======================================
Group          Slack      Startpoint                              Endpoint
=============  =========  ======================================  ======================================
setup core     +1.445     u_queue_b.u_bank1.u_macro (SRAM read)   u_queue_b.rdata1[31]
setup rx_clk   +2.578     u_lane_rx3.mem[15][20]                  scan_lockup_5_9
setup tx_clk   +1.905     u_tx_fifo_b.rd_ptr[1]                   u_tx_fifo_b.rd_word[30]
setup bounds   +2.433     u_tx_fifo_b.mem[0][30]                  u_tx_fifo_b.rd_word[30]
recovery       +2.905     u_rst_core.stage2                       u_local.in_main_last
hold core      +0.045     u_queue_b.bank_wdata0[13]               u_queue_b.u_bank0.u_macro (SRAM write)
hold rx_clk    +0.116     u_lane_rx2.capture_data[0]              u_lane_rx2.mem[11][25]
hold tx_clk    +0.168     u_rst_tx.stage1                         u_rst_tx.stage2
removal        +0.189     u_rst_lane_rx2.stage2                   u_lane_rx2.half_align
=============  =========  ======================================  ======================================

The core's setup is bound by the SRAM read path, as in every run since run
03, and its hold by the write data into an SRAM at the fast corner, which the
flow repairs with a margin of 0.1 ns at every corner.

Not run
=======

The kit's extra DRC rules and its density rules were not run
(``[decks] extra_rules = false``, as a release of over 10,000 cells does).
The IR drop assumes the chip's TopMetal2 grid of the integration notes, and
the chip's own share of the drop is not computed here.
