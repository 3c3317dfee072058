.. ------------------------------------------------------------------
.. 14_release_1_2.rst  ECO 2 layout and release 1.2
.. ------------------------------------------------------------------

======================================
Runs 17 and 18: ECO 2 and release 1.2
======================================

ECO 2 makes a link that is up answer a far end that is down with one ALIGN
word, writes each periodic ALIGN and IDLE once, and takes frame words from
the cycle in which an INIT_ACK is applied (specification sections 3.7 to
3.10 and 5.3). Its patch, ``eco/fsw_eco2.patch``, applies to the copy that
ECO 1's patch made, and ``make eco2`` edits the routed database of release
1.1 that ``make eco`` rebuilds. Runs 17 were made on the working build of
run 16's databases with 8 threads, runs 18 and 19 are ``make release`` from
a clean checkout.

Function
========

The sign-off bench of the patch (``signoff run --only design,bench`` on the
patched copy, commit b24529c) passed 21 of 21 items. Its new figures are
listed below with those of the same bench on the release 1.1 RTL, where
the far end follows the rules of release 1.2 and answers the switch.

=================================  ==================  ==================
Figure (every run unless named)    Release 1.2 RTL     Release 1.1 RTL
=================================  ==================  ==================
``tx_rule_violations``             0                   24 to 369 a run
``answers_to_up_pairs``            0                   not read
``realign_cycles``, handshake      797.68 (bound 902)  805.71
``far_realign_cycles``             742.5               far end not up
                                                       again (fail)
``old_far_end_realign_cycles``     1,024               1,024
``frame_cycles``, workload         58.97               58.99
=================================  ==================  ==================

The release 1.1 counts are nearly all the doubled IDLE words of review
case F1, with 20 doubled periodic ALIGN pairs a link in the lane runs. The
far end of release 1.1 rules writes its periodic ALIGN every 8 link words
in that bench, to keep the run short, so its 1,024 cycles stand for the
3,072-word spacing of the real transmitter. Coverage was 99.83% of lines
and 99.52% of branches, and the mutants 26 of 30 and 19 of 20, with the five
survivors of release 1.0 (counter carry and bit 18, ``init_word``,
``ready_busy``, ``frame_open`` of link B) and none in ECO 2 logic. That
draw put only two mutants into ECO 2 logic, and no other seed was run.

The two-switch testbench (``make two-switch``, 56 s, and ``make
two-switch-before``, 59 s) gave the figures below, on the patch of commit
b24529c in the working copy. The long case puts
5,400 ns on one line and one lane word on the other, the short case one
lane word on each, with clocks 100 ppm apart and 12 lane words of skew.

=====================================  ================  ================
Figure, cycles                         Long case         Short case
=====================================  ================  ================
Realignment, worst of 12 (bound)       807 (835.8)       152 (224)
Realignment on release 1.1, loaded     10,677 to 13,114  10,085 to 12,494
Realignment on release 1.1, idle       173,677 to        177,729 to
                                       397,391           398,243
First frame toward the realigned side  746 to 773        131 to 161
ALIGN words at the pins (answers)      981 (150)         380 (26)
Answers to pairs written while up      0                 0
Frames delivered once, in order        3,258             3,218
=====================================  ================  ================

The release 1.1 idle cases ran only with ``TWO_SWITCH_BEFORE_IDLE=1`` (7
minutes), outside ``make signoff``. The first version of the patch dropped
a replayed header read right behind its INIT_ACK in 1 of about 6
realignments, a defect that release 1.1 shares: the first frame toward the
realigned side then came after 1,577 cycles in the long case against the
bound of 802, and after 361 against 182 in the short one, on both
releases. The patch now takes frame words from the cycle in which the
INIT_ACK is applied (``up_next``), and the same runs give the figures
above with no word dropped.

The Murphi model (``make model``) was extended with the answer rule. It
passed from a core reset (5,854,821 states) and with one alignment loss or
core reset from both ends up (13,947,652 states), and the variants without
the answer and without the guard failed as expected, in 15 min 48 s on 2
threads.

ECO stage
=========

Synthesis of the twice-patched sources gave 53,222 cells with 12,846
registers, 32 of them new. The changed next-state logic reaches the
transmitter's word selection and frame start, so it spreads over
``link_tx``, ``link_retry``, ``link_rx`` and the queues of both links. The
release 1.1 netlist was synthesized whole, and its gates rarely match the
new netlist's by structure: copying the cones of the changed registers, as
ECO 1 did, would have copied about 39,000 cells.

=====  ============================================  ============================
Run    Patch                                         Result
=====  ============================================  ============================
17a    24 patch points found on random patterns,     equiv: 690 of 12,846
       193 cells added, layout nets reused where     registers differ
       they agreed on the patterns
17b    11 points, only register outputs and ports    equiv: 665 differ;
       reused, 771 cells                             electrical: 6 nets with 9
                                                     loads
17c    points found on patterns with simulated       own proof: 328 and 349
       states and counterexamples, 795 and 839       inputs differ
       cells
17d    inputs that differ proved by ABC, cone nets   own proof and sign-off
       proved equal to layout nets reused, the rest  equiv pass
       copied and repaired
=====  ============================================  ============================

Random patterns almost never met a condition on many bits, such as a frame
start or a stage register holding the 36-bit ALIGN entry, so the searches
of runs 17a to 17c found patches that agreed on every pattern and still
differed. Run 17d, which ``make eco2`` runs, needs no pattern to be right.

* ``scripts/eco_distinguish.py`` cuts both netlists at their registers,
  clock gates, macros and ports and proves every register, clock-gate and
  macro input of the release 1.1 layout netlist against the ECO 2 netlist
  with ABC. 1,028 inputs differ, each with a counterexample.
* ``scripts/eco_match.py`` pairs each net of the new cones of those inputs
  with a layout net of the same value on the counterexamples and random
  patterns, and proves each pair: 2,720 of the 6,142 nets equal a layout
  net.
* ``scripts/eco_cone.py --endpoints`` copies the rest, 3,045 gates, back to
  those nets and to the register outputs, and moves each changed input to
  its new net, at the head of any buffer or delay chain that feeds it
  alone so that its hold delays stay.
* ``flow/eco.tcl`` places the new cells with every existing cell locked.
  In run 17d, placed as they were, setup read -8.447 ns, with existing
  gates of drive 1 loading copied gates across the die. The ECO script
  therefore repairs slew, load and setup on the new cells and nets with
  every existing cell held (``ECO_REPAIR``, ECO 2 only), before the
  incremental routing.
* The routed netlist is proved again at all 12,952 inputs against the ECO 2
  netlist (``make eco2``, stage ``proof``), and the proof must refuse the
  release 1.1 netlist (``make test-eco-proof``).

ECO 1 rebuilt to the routed DEF of run 16 (SHA-256 a75c902f) after every
change of ``flow/eco.tcl``. The fanout rule of the ECO script now also
takes more than eight cone loads behind several buffers, and moves the
existing loads nearest the cone behind them where the net would pass eight
loads with the buffer (run 17b).

Run 17d's layout passed 12 checks of ``signoff/fsw_eco2.toml`` (rebuilt,
placement, structure, antenna, equiv, crossings, electrical, slack, frozen,
rtl, clocks, routing): setup +0.838 ns and hold +0.052 ns. Three edits on
the same inputs added 4,088, 4,108 and 4,116 cells, with the same 2,781
cells swept. The repair step does not repeat exactly, though every result
was proved.

ECO 2 changes the base layers, as ECO 1 did, since the layout has no spare
cells.

Run 17e: sign-off of release 1.2
================================

Run 17e edited the release 1.1 database of the working build with the patch
script of commit 02f7619, whose seeds no longer depend on the order of
Python's sets, and ran the whole sign-off of ``signoff/fsw_eco2.toml`` with
``--record`` (36 min 34 s). It ended in ``SIGNOFF PASS fsw_eco2: 31 passed;
not applicable: levels, faults, record`` and wrote the 37 figures of
``runs/signoff.csv`` (commit 066a31b). Its main figures are listed below
against those of release 1.1 in run 16.

==========================================  ================  ================
Figure                                      Release 1.1       Release 1.2
==========================================  ================  ================
Setup slack, func, slow corner              +1.445 ns         +0.785 ns
Hold slack, worst corner and mode           +0.047 ns         +0.052 ns
Shift-mode setup slack                      +17.425 ns        +17.414 ns
Clock slew at the registers, typical        65.8 ps           79.3 ps
Cells added, removed (against the start)    147, 18           4,117, 2,781
Nets rerouted                               366               11,898
Placed cells                                65,254            66,590
IR drop, VDD and VSS                        0.131%, 0.106%    0.131%, 0.106%
Power, workload, typical corner             103.2 mW          104.4 mW
Coverage, lines and branches                99.6%, 99.3%      99.8%, 99.5%
Mutants, all and control                    26 of 30, 19/20   26 of 30, 19/20
==========================================  ================  ================

The worst setup path of release 1.2 runs from ``u_rx_a.peer_ack[0]`` to
``u_tx_a.wr_data[4]`` through copied logic, and the worst hold paths are
those of release 1.0 into the SRAM inputs. Every goal passed:
``bench_max_realign_cycles`` 797.68 (at most 902),
``bench_max_answers_to_up_pairs`` and ``bench_max_tx_rule_violations`` 0,
``bench_max_silent_detect_cycles`` 1,024, ``bench_max_healthy_gap_cycles``
258.54, ``cells_added`` 4,117 (at most 12,348), ``ir_drop_pct`` 0.131. The
frozen check found the ports, pins, pin order, outline, placement and clock
tree of release 1.1 unchanged, but for the 32 new flops and the 2,781 swept
gates that ``[frozen] except`` lists.

On the same layout ``make eco2-own-checks`` passed: scan shift through 8
chains of 1,599 to 1,623 flops (chains 2 and 6 hold the 32 new flops),
four-state reset of RTL and netlist with no unknown output, replay loop at
most 8 cycles over 54 replays, Gray buses 0.457 ns spread and 1.010 ns
launch, clock trees (core_clk 1.935 ns insertion and 0.527 ns skew), 52.2%
starting utilization, floorplan and scan targets. ``make eco2-handoff``
wrote the views of release 1.2 and passed their checks, with every port arc
of the six models within 0.015 ns of the routed timing, and the abstract,
outline and pins equal to those of release 1.0. ``make two-switch`` passed
on the twice-patched copy.

Runs 18 and 19: release runs
============================

Run 18, ``make release`` from a clean checkout of commit 59ba9b3, rebuilt
release 1.0 and ECO 1 to the routed DEF of runs 10 and 16 (cbff0397 and
a75c902f) and was stopped by hand during the sign-off of release 1.0. Two
faults had come to light: ``fsw_eco2`` had no record, which the release
bars require, and the clean build had placed the ECO 2 cells from other
seeds than the working build (4,108 cells added against 4,088), although
the netlists, the changed inputs and the proved pairs were the same. The
patch script had walked Python's sets, whose order changes from run to run,
in its seed relaxation. Commit 02f7619 sorts them, and two runs with other
hash seeds then wrote the same patch. Run 17e then made the record.

Run 19, ``make release`` from a clean checkout of commit 066a31b for all
three releases, rebuilt the routed DEF of release 1.0 (cbff0397), release
1.1 (a75c902f) and release 1.2 (0a4b1bd8, the layout of run 17e), and the
ECO 2 proof passed at all 12,952 inputs. With the release bars it ended
in ``SIGNOFF PASS fsw: 31 passed; not applicable: frozen, levels, faults``,
``SIGNOFF PASS fsw_eco1: 32 passed; not applicable: levels, faults`` and
``SIGNOFF PASS fsw_eco2: 32 passed; not applicable: levels, faults``, the
last with its record of run 17e compared. The own checks and hand-off views
of the three releases, the comparison of the release views, the bad inputs
of the ECO 2 proof (``test-eco-proof``, ``test-eco-rectify``) and the
two-switch runs passed after it, each bad input caught, and the run ended
with exit 0 after 2 h 7 min 33 s on 8 threads. Its figures of release 1.2
equal those of run 17e. The two-switch runs gave the figures above, and on
the release 1.1 sources worst realignments of 13,114 and 12,494 cycles. CI on a clean checkout of the same commit took 13 min 58 s and
ended in ``ci: 3 passed, 0 failed``.
