.. ------------------------------------------------------------------
.. 13_release_1_1.rst  Release runs of release 1.1
.. ------------------------------------------------------------------

=======================================
Runs 13 to 16: release of release 1.1
=======================================

Runs 13, 14 and 16 were ``make release`` from a clean checkout with an
empty home folder and 8 threads: the prerequisites, release 1.0 rebuilt to GDS, ECO 1
on its routed database, the supply feeds of both layouts, the sign-off
command with the release bars on ``signoff/fsw.toml`` and
``signoff/fsw_eco1.toml``, then the own checks and hand-off views of both.

Run 13: ECO checks on the wrong layout
======================================

Run 13, on commit bad3587, ended the sign-off command in ``SIGNOFF PASS
fsw: 31 passed`` and ``SIGNOFF PASS fsw_eco1: 32 passed``, with the record
of both within 2%, and the own checks and views of release 1.0 passed. The
routed DEF and GDS of both layouts had the SHA-256 of runs 10 and 12.

The own checks and hand-off views of the ECO did not check the ECO layout.
The scan shift simulation printed ``scan shift: build/flow/final.v`` and
traced 12,794 scan flops where the ECO netlist has 12,814, and the hand-off
netlist's chain 6 held 1,599 flops. The Makefile exports ``FLOW_DIR`` and
``SYNTH_DIR`` to every sub-make, and an exported value wins over a
sub-make's ``?=`` default, so the sub-make that was given
``BUILD=build/eco`` still read release 1.0's folders. The same fault made
an earlier check of the views, outside the release run, find the 3,528
port figures of the two releases equal. Commit 7992195 names both folders
on the sub-make's command line and makes the SRAM views in the ECO's
folder, which the timing reports read from there. On the ECO layout the
own checks then passed with chains 1 and 6 at 1,609 flops, the views passed
their checks, and the abstract, outline and pins equalled release 1.0's.

Runs 14a to 14c: runs cut short
===============================

Run 14a, on commit 7992195, was stopped after 7 minutes, so that the
release commit would also hold the floorplan and scan check of both layouts
(``make floorplan-check``, commit bb3a81e). Run 14b, on commit bb3a81e,
ended unfinished when its build machine was replaced, after it had printed
``SIGNOFF PASS fsw: 31 passed``. Run 14c, on the same commit on the new
machine, was checked out in a folder where the lock check finds no
original of the locked limits. That check was then not applicable, and the
verdict read ``SIGNOFF PASS fsw: 30 passed; not applicable: lock, frozen,
levels, faults``. A release compares the lock, so run 14c was stopped
during the checks of ``fsw_eco1`` and run again as run 14.

Run 14: release of commit bb3a81e
=================================

Run 14 took 83 minutes 29 seconds and passed: ``SIGNOFF PASS fsw: 31
passed; not applicable: frozen, levels, faults``, ``SIGNOFF PASS fsw_eco1:
32 passed; not applicable: levels, faults``, then the own checks of both
layouts, their bad inputs, the hand-off views of both releases with their
checks and the comparison of the release views. The routed DEF of release
1.0 had the SHA-256 of runs 10 and 13 (cbff0397...), and that of the ECO
the one of runs 12 and 13 (00fdd986...).

Its report showed three figures of the ECO layout that release 1.0 did not
have, each within its limit:

- clock slew 106.9 ps at ``u_align_b.watch_count[8]``, against 53.0 ps at
  worst in release 1.0 (limit 150 ps);
- recovery slack of the core reset 2.50 ns at the slow corner, to
  ``u_local.in_main_last``, against 2.90 ns;
- minimum pulse width in shift mode 28 ps less, at the same new flops.

The ECO script had joined each new flop to the net of the nearest peer
flop (an existing flop that synthesis gave the same clock, reset or scan
enable net) with room under the fanout limit. The new flops' seeds lie
between the loads of their cones, 400 to 490 um from the lane alignment's
own flops, and the peer's net ends where the peer is. Clock leaf
``clknet_leaf_724__000756_``, driven by a ``sg13g2_buf_4`` at (2414.9,
653.9) um, took two new flops at (1991.5, 729.5) um, and reset net
``net11151``, driven by a ``sg13g2_buf_1`` at (1554.2, 604.8) um, took one
at (2026.6, 722.0) um, which slowed every reset load behind it. Commit
1783be2 changes the rule: a new flop joins a net of the same tree as its
peers, found by the root above the tree's plain buffers (a clock mux or
gate, a reset synchronizer, a port), and of those with room the one whose
nearest pin is closest. Release 1.0 and its flow are unchanged.

Run 15: the new rule on the same database
=========================================

Run 15 ran ``make eco`` with the new rule on the build of run 14 (the ECO
script took 23 seconds), then the sign-off command's ``frozen``,
``electrical``, ``slack``, ``clocks`` and ``routing`` on the new ECO
layout, which ended in ``SIGNOFF PARTIAL fsw_eco1 (not signed off): 5
passed``. The new flops' pins lie 0 to 138 um from the nearest pin of their
clock leaf, up to 259 um from that of their reset net and up to 309 um from
that of their scan-enable net. The worst clock slew fell to 65.8 ps (at
``u_align_b.watch_count[2]``), the recovery slack returned to 2.90 ns, and
the layout has 6.3 mm less signal wire. The worst hold slack, 47.5 ps,
lies 1.4% below the 48.1 ps that run 12 recorded, within the 2% of the
record check, so the record of run 12 stands and run 16 is held to it.

Run 16: release of commit 1783be2
=================================

Run 16 took 88 minutes 27 seconds and ended with exit 0. Both sign-off runs
passed with the release bars, each with its record check against
``runs/signoff.csv`` (29 figures of ``fsw``, recorded by run 09b, and 34 of
``fsw_eco1``, recorded by run 12). Of the lines of ``fsw_eco1``, those
below are kept with both verdicts; the other checks (rebuilt, size,
structure, antenna, placement, grid, crossings, macros, parasitics,
corners, exceptions, constrained and sdc) passed too, and the run of
``fsw`` passed the same checks but ``frozen``, which its configuration
does not have.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  bench        21 of 21 items passed, 479 s
   PASS  frozen       7 of 7 items passed, 644 s
   PASS  electrical   19 of 19 items passed, 715 s
   PASS  slack        36 of 36 items passed, 726 s
   PASS  coverage     3 of 3 items passed, 809 s
   PASS  routing      6 of 6 items passed, 1116 s
   PASS  clocks       25 of 25 items passed, 1135 s
   PASS  gatesim      24 of 24 items passed, 1170 s
   PASS  power        8 of 8 items passed, 1308 s
   PASS  mutants      4 of 4 items passed, 1332 s
   PASS  rtl          7 of 7 items passed, 1334 s
   PASS  ir           2 of 2 items passed, 1559 s
   PASS  lvs          10 of 10 items passed, 1738 s
   PASS  drc          3 of 3 items passed, 1785 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS fsw: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fsw_eco1: 32 passed; not applicable: levels, faults

The own checks printed the lines below on release 1.0 (first) and on the
ECO layout, and every own check, hand-off check and the release comparison
then failed on its bad input (twelve lines ``bad input caught``).

.. code-block:: text

   PASS  scan shift: 8 chains, each pattern read back after its traced length
   PASS  reset (rtl): 9692 output samples after reset, none unknown
   PASS  reset (netlist): 9692 output samples after reset, none unknown
   PASS  replay loop: 54 replays, at most 8 cycles, bound 8
   PASS  gray bus: 12 buses within 1.0 ns spread and 6.0 ns launch (final)
   PASS  clock tree: 6 clocks within their insertion and skew limits (final)
   PASS  starting utilization: 52.1% (target 52% +/- 1)
   PASS  scan chains: 8 chains stitched, 12794 flops
   PASS  floorplan: build/flow/final.def
   PASS  handoff layout: 17 files, abstract agrees with the netlist
   PASS  handoff port timing: 6 models within 0.015 ns

   PASS  scan shift: 8 chains, each pattern read back after its traced length
   PASS  reset (rtl): 9692 output samples after reset, none unknown
   PASS  reset (netlist): 9692 output samples after reset, none unknown
   PASS  replay loop: 54 replays, at most 8 cycles, bound 8
   PASS  gray bus: 12 buses within 1.0 ns spread and 6.0 ns launch (final)
   PASS  clock tree: 6 clocks within their insertion and skew limits (final)
   PASS  starting utilization: 52.2% (target 52% +/- 1)
   PASS  scan chains: 8 chains stitched, 12814 flops
   PASS  scan enable tree: 12856 enable pins, largest fanout 8
   PASS  floorplan: build/eco/flow/final.def
   PASS  handoff layout: 17 files, abstract agrees with the netlist
   PASS  handoff fsw.gds: read back by gdstk 1.0.2
   PASS  handoff fsw.v: scan chains traced
   PASS  handoff timing: 6 models and 3 parasitics files read back
   PASS  handoff port timing: 6 models within 0.015 ns
   PASS  release views: abstract, outline and pins of both releases equal

The routed DEF of release 1.0 has the SHA-256 of runs 10, 13 and 14
(cbff0397...); that of the ECO layout is a75c902f..., since the new flops
join other nets than in runs 12 to 14.

The ECO
-------

The ECO script added 147 cells (20 scan flops, 125 gates, 2 fanout
buffers), reused 74 existing gates for the cone, swept 18 dead gates and
gave 265 nets new wires, in 21 seconds; the largest move of a new cell from
its seed was 39.4 um. It spliced the 10 new flops of each lane alignment
between ``u_align_a.word_data[41]`` and ``u_align_a.word_data[40]`` (chain
1) and between ``u_align_b.stage0[11]`` and ``u_align_b.word_data[13]``
(chain 6), all core_clk flops. The frozen check against the release 1.0
database that the run rebuilt counted 147 cells added, 18 removed, none
moved or resized, and 366 nets rerouted: the router moved wires of 101 nets
beside those that the script touched. Ports, pins, pin order, outline,
placement and clock tree show no change beyond the 20 added flops and 18
removed gates of ``[frozen] except``.

Slack by class, mode and corner (ns; the sign-off command's ``slack``
items, OCV 5%):

======================================  ============  ============  ============
Class, mode, corner                     Release 1.0   ECO, run 14   ECO, run 16
======================================  ============  ============  ============
setup, func, slow                       +1.445        +1.445        +1.445
setup, func, typ                        +2.742        +2.742        +2.742
setup, func, fast                       +3.252        +3.250        +3.251
hold, func, slow                        +0.230        +0.233        +0.230
hold, func, typ                         +0.118        +0.119        +0.118
hold, func, fast                        +0.045        +0.048        +0.047
output setup, func, slow                +2.016        +2.016        +2.016
output setup, func, typ                 +2.997        +2.997        +2.997
output setup, func, fast                +3.544        +3.544        +3.544
output hold, func, slow                 +0.637        +0.636        +0.636
output hold, func, typ                  +0.370        +0.370        +0.370
output hold, func, fast                 +0.221        +0.221        +0.221
recovery, func, slow                    +2.901        +2.500        +2.900
recovery, func, typ                     +4.098        +4.097        +4.097
recovery, func, fast                    +4.751        +4.750        +4.750
removal, func, slow                     +0.554        +0.554        +0.554
removal, func, typ                      +0.314        +0.314        +0.314
removal, func, fast                     +0.189        +0.189        +0.189
pulse width, func, slow                 +3.687        +3.687        +3.687
pulse width, func, typ                  +3.789        +3.789        +3.789
pulse width, func, fast                 +3.871        +3.871        +3.871
setup, shift, slow                      +17.426       +17.424       +17.425
setup, shift, typ                       +17.927       +17.926       +17.927
setup, shift, fast                      +18.223       +18.222       +18.223
hold, shift, slow                       +0.198        +0.201        +0.202
hold, shift, typ                        +0.118        +0.119        +0.118
hold, shift, fast                       +0.045        +0.048        +0.047
output setup, shift, slow               +26.694       +26.695       +26.695
output setup, shift, typ                +27.570       +27.571       +27.571
output setup, shift, fast               +28.066       +28.067       +28.067
output hold, shift, slow                +0.562        +0.560        +0.561
output hold, shift, typ                 +0.324        +0.324        +0.325
output hold, shift, fast                +0.191        +0.190        +0.191
pulse width, shift, slow                +19.549       +19.548       +19.549
pulse width, shift, typ                 +19.782       +19.754       +19.782
pulse width, shift, fast                +19.869       +19.840       +19.869
======================================  ============  ============  ============

Figures of the layouts:

========================================  ====================  ====================
Figure                                    Release 1.0           Release 1.1
========================================  ====================  ====================
Synthesized cells                         52,990                53,064
Placed cells, registers                   65,125, 12,794        65,254, 12,814
Signal wire                               6,234,634 um          6,257,418 um
Timed endpoints                           69,150                69,270
Clock slew, worst (typical corner)        53.0 ps               65.8 ps
Clock skew, port skew (sign-off)          0.505, 0.391 ns       0.505, 0.391 ns
core_clk insertion, skew (own check)      1.893, 0.532 ns       1.893, 0.532 ns
Lane clocks, worst insertion, skew        1.609, 0.329 ns       1.612, 0.330 ns
Power, workload                           103.3 mW              103.2 mW
IR drop VDD, VSS                          0.132%, 0.106%        0.131%, 0.106%
Coverage, lines and branches              99.6%, 99.3%          99.6%, 99.3%
Mutants, all modules and control          26 of 30, 19 of 20    26 of 30, 19 of 20
Router DRC, kit DRC, LVS                  0, 0, pass            0, 0, pass
========================================  ====================  ====================

The bench figures of ``fsw_eco1`` are those of run 12, since the patched
RTL and testbench are the same: detection exactly 1,024 cycles in run
handshake, pin bounds 1,023.55, 1,024.50 and 1,024.73 cycles, longest
healthy gap 258.54 cycles (256.70 in the workload run, limit 341), other
link's rate while one is silent 1.10 and 1.02 of before, configuration
response while down 96 cycles (limit 160), no replay time-out while down.

Of the 3,528 port timing figures of the hand-off models (both modes, three
corners), 2,393 differ between the releases and 195 by more than 1 ps. The
largest is 30.1 ps, ``loc_out_data[57]`` clock-to-output at the slow
corner, where the output net of register ``u_local.loc_out_data[57]``
(``net13450``) has 9.7 fF less nominal capacitance in release 1.1: the
router moved wires of neighbouring nets that the ECO did not touch. Each
release's models are held to their own routed timing.

Not run: the kit's extra DRC rules and its density rules (a release of
over 10,000 cells leaves them out, as for release 1.0), metal fill, a DRC
or LVS of the hand-off copies, whose GDS has the checksum of the one that
the sign-off read, and a new record of ``fsw_eco1`` (run 15).
