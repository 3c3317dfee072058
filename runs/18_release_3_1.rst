.. ------------------------------------------------------------------
.. 18_release_3_1.rst  Fixes of release 3.0, release 3.1
.. ------------------------------------------------------------------

=====================================================
Runs 27 to 29: release 3.1, the fixes of release 3.0
=====================================================

Release 3.1 mends eight faults that were found at the ports of the release
3.0 sources and lays the result out anew (releases, section 7). Run 27 is
the whole sign-off of the new layout with ``--record``, run 27b the
sign-off command's function checks with ``--record`` on the final
testbench, runs 27c and 27d the same testbench and the crossing check on
release 3.0, and runs 28 and 29 ``make release`` from clean checkouts.

Faults and tests
================

Each fault was mended in a copy of the release 3.0 sources and given a
testbench case that fails before the mend. The cases run in the simulator
on the release 3.0 RTL with the release 3.1 testbench (``make
r31-before``) and on release 3.1 (``make r31-runs``), seed 1.

==============  =====  ==========================================================  ======
Case            Fault  Release 3.0                                                 3.1
==============  =====  ==========================================================  ======
nack_in_replay  1      ``offsets_follow_numbers`` fails at 127.34 us               pass
timeout_count   5      replay time-outs 121 against 83 ABORT words                 pass
hold_at_nack    8      ``assert_replay_bound`` fails at 579.14 us                  pass
restart_ack     2      control word ``fc`` without restart carries ack 0           pass
idle_cut        6      2 transmitter rule violations                               pass
init_mark       7      INIT written away from the ALIGN of its 32-cycle mark       pass
silent_align    7      first ALIGN 8.48 cycles after the loss of an up link        pass
lane_reset      3      ``rx_rst_n2`` low for 160 cycles, 2 alignment losses        pass
lane_slip       3      slip on lane 0, 2 alignment losses                          pass
==============  =====  ==========================================================  ======

The reset-edge check (``make reset-edge``) found 40 of 80 core-side reset
changes off a ``core_clk`` edge on release 3.0 and none on release 3.1.

The bench takes at most twelve runs, so each case follows a run of its
kind (``+then``) or is called inside it. ``nack_in_replay`` first followed
the ``errors`` run. There its sweep brought no NACK(next) without a replay,
since the numbers and timer phases that ``errors`` leaves differ from a
fresh start, and the run failed in run 27 (see below). It follows the
``ingress`` run since commit c4c6319, with both kinds of NACK (9 below
``next``, 3 equal to it). The end-of-run check of frames ahead of the
expected number now looks at every run of the sequence. The hold sweep
around a NACK was given steps of a fifth of a cycle from 8 to 16 cycles,
because the replay bound can break in one cycle only.

Run 27c is the sign-off command's bench check on the release 3.0 RTL with
the release 3.1 testbench. It failed 5 of its 21 items, one for each run
that holds a case:

.. code-block:: text

   FAIL  bench        16 of 21 items passed, 1472 s
     fail run/test=timeout,then=timeout_count: BENCH FAIL
     fail run/test=config,then=lane_reset,lane_slip: BENCH FAIL
     fail run/test=reset: BENCH FAIL
     fail run/test=ingress,then=nack_in_replay: %Error: link_retry.v:634:
          Assertion failed in fsw_tb.dut.u_link_a.offsets_follow_numbers
     fail run/test=directed,then=hold_at_nack: %Error: link_tx.v:886:
          Assertion failed in fsw_tb.dut.u_tx_a.assert_replay_bound

Run 27d is the crossing check of ``signoff/fsw3.toml``, with its reset
entries narrowed to the synchronizers, on the release 3.0 layout. It failed
on every lane and transmit reset, and the same check passed 9 of 9 items on
release 3.1 in run 27:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 42 s
     fail reset/rx_rst_n*#2: rx_rst_n0 to u_rst_lane_core0.stage1: stage 2
          of 3 (u_rst_lane_core0.stage2) must feed one flip-flop of its own
          clock and nothing else, and feeds u_lane_rx0.lane_ready,
          u_lane_rx0.rd_count[0], u_lane_rx0.rd_count[1] and 30 more, ...

Run 27: sign-off of release 3.1
===============================

Run 27 was the whole sign-off of ``signoff/fsw3.toml`` with ``--record``
on the working build of commit 9d49ea1 (routed DEF SHA-256 5aeb22f8, the layout of
run 28). Every layout check passed. The bench, coverage, mutants and
gatesim checks failed on the ``errors`` run that ``nack_in_replay`` then
followed, and the run ended in ``SIGNOFF FAIL fsw3: 26 passed; failed:
bench, coverage, mutants, gatesim``. Run 27b, ``signoff run signoff/fsw3.toml
--only lock,design,bench,coverage,mutants,gatesim,goals,record --record`` on
the testbench of commit c4c6319, passed lock, design, bench (21 of 21),
coverage, mutants and gatesim (24 of 24) and renewed their figures. Its
goals check could not judge the layout figures that ``--only`` leaves out,
which run 27 had measured.

=========================================  ===============  ===============
Figure                                     Release 3.0      Release 3.1
=========================================  ===============  ===============
Power on the workload, typical corner      60.06 mW         61.20 mW
Sequential, clock tree, SRAMs              22.6, 12.3,      22.7, 13.3,
                                           18.5 mW          18.5 mW
Setup slack, func, slow corner             +1.454 ns        +1.337 ns
Hold slack, worst corner and mode          +0.039 ns        +0.043 ns
Shift-mode setup slack                     +16.656 ns       +17.090 ns
IR drop, VDD and VSS                       0.169%, 0.111%   0.232%, 0.119%
Synthesized cells, placed cells            53,645, 69,452   53,532, 67,918
Clock gates                                270              268
Coverage, lines and branches               99.8%, 94.3%     99.8%, 94.3%
Mutants, all and control                   27/30, 18/20     26/30, 18/20
=========================================  ===============  ===============

The worst VDD drop lies at a lane capture clock buffer on the die's left
edge (2.79 mV), within the block's 1.0%. The mutant draw differs from
release 3.0's, since the RTL changed. Its six survivors are bit 14 of
counter 8's high half, ``u_link_b.init_word``, bit 18 of link B's replay
counter read-back and ``u_tx_b.frame_open`` as before, the gate enable
stuck open beside its load enable (``make r3-mutants``), and a new one:
``u_tx_b.state[0]`` stuck at 0 in the compare that makes ``up_next`` of
link B's receiver. With it the receiver drops a replayed header right
behind the INIT_ACK that makes it up, the defect of releases 1.0 and 1.1
(specification section 3.10), and the frame comes a NACK round trip later,
none lost. The same mutant written as ``up_next`` of link B held at 0
survived every bench run and both two-switch hold runs in the simulator.
No run measures the first frame after a realignment of link B, so no
check catches it (listed in releases, section 9.12).

Clock trees and Gray buses at slow-corner RC
============================================

The clock-tree and Gray-bus reports now extract the routed database at the
sign-off's slow-corner RC (technology LEF via resistances, capacitance
scaled by 1.12). On the same release 3.0 layout (DEF SHA-256 1b97592f) they moved
as below, and release 3.1 is given beside it.

===========================  ==============  ==============  ==============  ============
Figure                       3.0 nominal     3.0 slow RC     3.1 slow RC     Limit
===========================  ==============  ==============  ==============  ============
core_clk insertion, skew     2.041, 0.528    2.171, 0.549    2.132, 0.510    2.7, 0.6 ns
Lane clocks, worst           1.995, 0.360    2.077, 0.426    2.103, 0.458    2.7, 0.5 ns
tx_clk                       1.569, 0.100    1.642, 0.074    1.810, 0.092    2.7, 0.5 ns
Gray spread, launch          0.251, 1.137    0.280, 1.152    0.360, 1.206    1.0, 6.0 ns
===========================  ==============  ==============  ==============  ============

The old extraction took the platform's via resistance, a tenth of the
technology LEF's, which the layout databases keep. The new figures agree
with the same scripts timed on the sign-off command's own slow-corner
parasitics within 12 ps (clocks) and 10 ps (Gray buses).

CI
==

CI proves the netlist of its placement with spare cells (``spares.v``)
equal to the RTL again, beside the floorplan check and the early sign-off,
and a copy with one NOR gate turned into a NAND on the input of
``u_local.loc_in_ready`` must fail the proof (``make test-equivalence``).
On the release 3.1 build both took 89 s on 4 threads.

Run 28: release run
===================

Run 28 is ``make release`` from a clean checkout of commit 096751f, the
release 3.1 chain beside the release 3.0 chain (6 threads each), with a CI
run of the same commit beside it. It rebuilt the release 3.1 layout to the
routed DEF of run 27 (SHA-256 5aeb22f8) and release 3.0's to that of run
26 (1b97592f), and ended with exit 2 after 73 minutes 37 seconds.

.. code-block:: text

   SIGNOFF PASS fsw3: 30 passed; not applicable: lock, frozen, levels, faults

``record`` passed 55 of 55 against runs 27 and 27b. ``lock`` had nothing to
compare in a checkout outside the work folder, and passed in runs 27 and
27b. The own checks (scan shift of 8 chains of 1,605 to 1,607 flops, reset
in RTL and netlist, the replay loop at 8 cycles over 55 replays, clock
trees and Gray buses as above, utilization 52.4%, floorplan and spares),
the scan enable tree check, the mutants of the own benches, the idle power
(24.50 mW, 100% of the pins annotated), the nine cases on release 3.1 and
on release 3.0 (``make r31-runs r31-before``), the reset-edge check and its
bad input, the comparison of the views with release 3.0 and the two-switch
hold runs with their bad inputs passed. Three of the project's own checks
failed on the new layout:

* The hand-off parasitics check failed the three SPEF files on 4 drivers
  without annotation. They are four inverters (``rebuffer174``,
  ``rebuffer6150``, ``rebuffer6171``, ``rebuffer14575``) that timing repair
  left without a load, which the spare table lists too. The check now
  counts a driver whose net has no other pin apart (commit b169e05). Its
  bad inputs still fail, the dropped net with loads among them.
* The used-spare stand-in found no core reset leaf, and the spare check
  refused the stand-in's flop on the core reset. Both took the scan-mode
  gate behind the reset synchronizer as the first load of its second stage,
  and timing repair has put two buffers there in this layout. Both now walk
  past buffers (commits 75636b5 and 6bd5eb0).

With those commits, ``make check-handoff-timing test-handoff``, the spare
check of the layout with its bad inputs and ``make test-spare-used`` passed
on run 28's build. No whole release run was made after them.

CI of commit 096751f beside run 28 ended in ``ci: 2 passed, 0 failed`` after
30 minutes 21 seconds (function step 1,821 s, flow step 99 s with the
proof and its bad input), above the 20 minutes aimed at, since the bench
runs take 101 s and the release run shared the machine.
CI of commit b78c320, the commit of run 29, on a quiet machine ended in
``ci: 2 passed, 0 failed`` after 25 minutes (function step 1,500 s, flow
step 89 s), so the bench runs alone keep CI above its aim.

Run 29: release run at the final commit
=======================================

Run 29 is ``make release`` from a clean checkout of commit b78c320, which
holds the three mended checks, on a quiet machine. It rebuilt the release
3.1 layout to the routed DEF of runs 27 and 28 (SHA-256 5aeb22f8) and
release 3.0's to 1b97592f, and ended with exit 0 after 3,720 s.

.. code-block:: text

   SIGNOFF PASS fsw3: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  record       55 of 55 items passed, 0 s
   PASS  handoff port timing: 6 models within 0.015 ns
   PASS  spare table: 1617 spares in 77 groups, 0 used, 4 cells without a load
   PASS  spare used wiring: 1 gates and 1 flops, inputs driven and off the ties,
         outputs loaded, flops on core_clk leaves, core reset, scan_en and chains
   PASS  reset edges: 80 core-side reset changes, all on core_clk edges
   PASS  release views: abstract (pin antenna figures aside), outline, pins,
         SRAM places, supply grid and handed-off files of both releases equal

Every sign-off figure equals run 27's (setup +1.337 ns, hold +0.043 ns,
61.204 mW, 70,134 timed endpoints), and the own figures equal run 28's:
scan chains of 1,605 to 1,607 flops, replay loop 8 cycles over 55 replays,
``core_clk`` 2.132 ns insertion and 0.510 ns skew at slow-corner RC, Gray
spread 0.360 ns, idle power 24.502 mW, 3,509 port figures moved by more
than 1 ps against release 3.0, at most 866.6 ps. All bad inputs of the
hand-off, spare, used-spare, scan enable, idle power, reset-edge and
two-switch checks were caught, the nine cases failed on release 3.0 and
passed on release 3.1, and the own mutants left ``last_gate_wide`` as the
one listed survivor. The mutant draw of the sign-off command left the six
survivors named above.
