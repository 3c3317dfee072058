.. ------------------------------------------------------------------
.. 17_release_3_0.rst  Clock gating, release 3.0
.. ------------------------------------------------------------------

==============================================
Runs 24 to 26: release 3.0, with clock gates
==============================================

Release 3.0 is the function of release 2.1 with 228 clock gates, laid out
anew with the place, abstract, constraints and spare-cell plan of release
2.0 (specification section 13). Run 24 is the sign-off command's function
checks on the release 3.0 RTL, run 25 the whole sign-off with ``--record``
on the working build, and run 26 ``make release`` from a clean checkout.

Census
======

``make census`` read the release 2.1 RTL flat, ran the workload in the
unchanged testbench with a counter on each load enable, and paired every
flop with the release 2.1 netlist (12,848 flops, 1,100 groups). The rule
picked 235 groups with 7,314 flops. The register census document gives
every group of 8 flops or more with its share and power, and the classes
were:

================================  ======  ======
Class                             Groups  Flops
================================  ======  ======
Picked for a gate                 235     7,314
Behind a gate of release 2.1      42      2,688
Loaded every cycle                41      1,129
Enable high in 90% or more        4       48
Receive capture                   8       72
Under 8 flops                     770     1,597
================================  ======  ======

The budget from the per-instance power of a sign-off power run of release
2.1 on this machine (100.17 mW, as run 22) estimated 61.96 mW after
gating: sequential 52.21 to 22.17 mW, clock tree 22.85 to 14.69 mW.

RTL
===

The first gated RTL failed the workload, lane and errors runs of the
testbench (9,363 replay time-outs in the workload run). Four copies of the
sources, each with the gates of one unit, showed the fault in ``cfg_regs``
alone, and a copy with its counters ungated still failed. A register whose
clock is gated and whose asynchronous reset is low from the first instant
gets no reset edge in the simulator, and no clock edge while its enable is
low, so ``TIMEOUT`` kept a random value. Every gate of a register with an
asynchronous reset now also opens while that reset is asserted. The same
copy had each counter written on two gated clocks, which the simulator
flags as a vector with two clockings, and the halves are now separate
variables for it. With both changes all twelve runs passed. A first layout
stopped at the floorplan, because the constraints' ``mem*`` patterns found
no entry after they moved into a generate block, and the block is now
named ``mem_entry``.

Run 24: function checks
=======================

``signoff run signoff/fsw3.toml --only lock,design,bench,coverage,mutants``
on the release 3.0 RTL started beside the first layout of the same sources
and ended after it; no source changed after it.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        21 of 21 items passed, 642 s
   PASS  coverage     3 of 3 items passed, 794 s
   PASS  mutants      4 of 4 items passed, 895 s

The bench figures equal release 2.1's. The mutants caught 27 of 30 over all
modules and 18 of 20 in control logic. The survivors are:

=========  ==================================================  ==========================================
Mutant     Change                                              Reason
=========  ==================================================  ==========================================
0 (all)    bit 14 of counter 8's high-half increment stuck     shows only once the high half counts, after
           at 1                                                65,536 events, as in release 1.0
18 (all)   ``u_link_b.init_word`` stuck at 0                   as release 1.0 (runs/06_mutants.rst)
20 (all)   ``count_select[19]`` stuck at 0 in one bit of the   the drawn bit is bit 18 of link B's replay
           read-back                                           counter, 262,144 replays away
92 (ctl)   ``u_tx_b.frame_open`` stuck at 1 in the trailer     as release 1.0
           select
96 (ctl)   ``wr_carries & fifo_ready`` stuck at 1 in the       the gate opens more often beside its kept
           enable of ``u_tx_b``'s ack and credit gate          load enable, so no output changes
=========  ==================================================  ==========================================

The same select stuck at 0 on all 32 bits is caught by the testbench runs
``errors`` and ``directed`` and by the two-switch hold runs' new replay
counter check (``make r3-mutants``); the drawn bit is not. Mutant 96 is
listed in ``make r3-mutants`` to show that it survives.

Run 25: sign-off of release 3.0
===============================

Run 25 was the whole sign-off of ``signoff/fsw3.toml`` with ``--record``
on the working build of commit cea9b86 (about 35 minutes beside run 24).
It ended in ``SIGNOFF PASS fsw3: 30 passed; not applicable: frozen, levels,
faults, record`` and wrote 47 figures to ``runs/signoff.csv``.

=========================================  ===============  ===============
Figure                                     Release 2.1      Release 3.0
=========================================  ===============  ===============
Power, workload, typical corner            100.17 mW        60.06 mW
Sequential, clock tree                     52.21, 22.85 mW  22.56, 12.27 mW
SRAMs, combinational                       18.46, 6.65 mW   18.46, 6.76 mW
Power, both links up and idle (own)        73.12 mW         23.44 mW
Setup slack, func, slow corner             +1.366 ns        +1.454 ns
Hold slack, worst corner and mode          +0.041 ns        +0.039 ns
Shift-mode setup slack                     +17.081 ns       +16.656 ns
IR drop, VDD and VSS                       0.111%, 0.108%   0.169%, 0.111%
Clock gates                                42               270
Clock-tree cells at the tree stage         2,352            2,725
Synthesized, placed cells                  53,298, 66,407   53,645, 69,452
Coverage, lines and branches               99.8%, 99.5%     99.8%, 94.3%
Mutants, all and control                   26/30, 19/20     27/30, 18/20
=========================================  ===============  ===============

The idle power comes from the project's own netlist simulation of a 40 us
window with both links up and no frame, and its power script at the
typical corner (``make r3-idle-power``), not from the sign-off command.
The sign-off power took 0.043 pJ a cycle for an idle scan flop's clock
pin, twice the Liberty's clock-pin table, so the clock pins carried most of
the sequential power of release 2.1 and the gates saved more than the plan
estimated.

Worst paths by class
====================

``make path-classes`` reports the worst setup path of each class at the
slow corner after placement, after the clock tree (estimated parasitics)
and on the routed database (extracted), here for release 3.0 against
release 2.0, whose layout release 2.1 keeps (release 2.1 routed: the same
figures as 2.0 within 1 ps).

=====================================  ======  ======  ======  ======  ======  ======
Class, slack in ns                     2.0     2.0     2.0     3.0     3.0     3.0
                                       place   tree    routed  place   tree    routed
=====================================  ======  ======  ======  ======  ======  ======
Register to register, core_clk         1.330   1.365   1.383   0.857   1.431   1.474
Register to register, lane clocks      1.316   1.651   2.316   1.364   1.693   2.240
Transmit clock, registers and pins     2.125   1.583   2.305   1.946   1.238   1.607
SRAM read                              1.330   1.365   1.383   1.331   1.431   1.474
SRAM inputs                            6.199   6.049   6.273   5.966   5.609   5.993
Input ports                            2.066   1.457   2.085   1.883   1.845   2.276
Output ports                           2.125   1.623   2.305   2.214   1.238   1.607
Clock-gate enables, gates of 2.1       2.384   1.457   2.085   2.361   1.772   2.276
Clock-gate enables, new gates          --      --      --      2.127   1.825   2.186
=====================================  ======  ======  ======  ======  ======  ======

The worst path of release 3.0 stays the read of queue A bank 1 (1.474 ns
routed). After placement the worst ``core_clk`` path was the queue's SRAM
address register (0.857 ns with ideal clocks), which the tree's useful skew
at the SRAMs recovers as in release 2.0. The worst new gate enable is that
of ``entry_tag`` of queue A's second source (``enqueue | mark_newest``),
+2.186 ns routed, so no gate enable needed a fix. The transmit paths lose
0.70 ns to release 2.0 routed, because ``tx_clk`` reaches its registers
0.58 ns later (1.57 ns against 0.99 ns) behind the gates of the read word
and the SKIP count, and the output budget is taken against the clock port.

Clock trees
===========

``make clock-tree`` on the routed database of run 25, against release 2.0
(run 20, the tree that release 2.1 keeps):

===========  ====================  ====================  ============
Clock        Release 2.0           Release 3.0           Limit
===========  ====================  ====================  ============
core_clk     1.655 ns, 0.491 ns    2.041 ns, 0.528 ns    2.7, 0.6 ns
Lane clocks  1.879 ns, 0.248 ns    1.995 ns, 0.360 ns    2.7, 0.5 ns
tx_clk       0.990 ns, 0.038 ns    1.569 ns, 0.100 ns    2.7, 0.5 ns
===========  ====================  ====================  ============

Each figure is insertion and skew over every register of the clock, gated
sinks and capture registers included, and for the lanes the worst lane
(release 3.0: insertion 1.995 ns on ``rx_clk0``, skew 0.360 ns on
``rx_clk2``). The capture branches lead their lanes by 0.23
to 0.30 ns routed. The clock slew at the registers was 66.5 ps at the
typical corner (limit 150 ps).

Own checks
==========

On the layout of run 25: 8 scan chains of 1,605 to 1,607 flops shifted,
no control output unknown after reset in RTL or netlist (9,692 samples),
the replay loop at 8 cycles over 55 replays, 12 Gray buses within 0.251 ns
spread and 1.137 ns launch, starting utilization 52.4%, 77 spare groups
(42 grid, 10 gap, 25 link; 1,617 spares, 2.53% of the placed cells) with
every logic cell within 200 um of one and at least 12 flops, 12 XOR or
XNOR and 66 other gates within 200 um of each link unit, the hand-off views
with their bad inputs, the spare check and its bad inputs, the proof of
the netlist against release 2.1 (``make r3-gate-proof``: 41,089 register
inputs equal with the 228 gates read as load enables, 270 s; a gate enable
moved to another gate caught) and the two-switch hold runs on release 3.0
(12 replayed headers on ``base``, 8 replay counter reads equal to the
replays seen, 1,541 and 1,469 frames delivered once).

The spare check with the used-spare stand-in first refused a spare flop
on the scan enable tree, because the tree of release 3.0 starts with a
delay cell that hold repair put at ``scan_en``, which the check did not
follow; the scan enable tree check had passed that layout counting one
enable pin. Both now follow delay cells, and the tree check requires every
scan enable pin to be reached (13,118 of 13,118 in release 3.0), with a bad
input (``make test-scan-enable``).

Run 26: release run
===================

Run 26 is ``make release`` from a clean checkout of commit 4bdeee9, the
release 1.x chain on 8 threads beside the release 2.x and 3.0 chains on 6
each. A first start from commit ec7d5b9 (run 26a) ran three sign-off runs
and a CI run at once, ran out of the machine's 47 GB and lost a process of
the sign-off runs of ``fsw``, ``fsw2`` and ``fsw3``, and was stopped. In
run 26 the sign-off runs of the release 1.x and 3.0 chains take turns on
a lock, so at most two overlap. It ended with exit 0
after 6,224 s (1 hour 43 minutes 44 seconds).

.. code-block:: text

   SIGNOFF PASS fsw: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fsw_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fsw_eco2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fsw2: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fsw_eco3: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fsw3: 31 passed; not applicable: frozen, levels, faults

``fsw3`` passed with the release bars, ``record`` 49 of 49 against run 25
and ``goals`` 17 of 17, with the figures of run 25: 60.056 mW, setup
+1.454 ns, hold +0.0386 ns. The six routed DEF files that it rebuilt are
those of the earlier runs:

=========  ==========  ==================
Release    DEF         Earlier run
=========  ==========  ==================
1.0        cbff0397    16, 19, 21, 23
1.1        a75c902f    16, 19, 21, 23
1.2        0a4b1bd8    17e, 19, 21, 23
2.0        4c8a4acc    20, 21, 23
2.1        d61a9fcd    22, 23
3.0        1b97592f    25 (working build)
=========  ==========  ==================

The workload power of the five earlier releases came out at 103.33,
103.18, 104.43, 100.14 and 100.17 mW. After the sign-off runs, the release
3.0 chain passed its own checks, hand-off views with their bad inputs,
spare checks with their bad inputs, ``make test-scan-enable``, its
mutants for the own benches (the select of link B's replay counter stuck
at 0 killed by the hold runs, the widened gate enable surviving) and the
power with both links up and idle (23.442 mW, a VCD of another scope
caught). The other chains passed their own checks, hand-off views,
spare checks, two-switch runs and ECO 3 mutants as in run 23. Once all
chains had ended, the comparison of release 3.0 with release 2.1 found the
abstract (pin antenna figures aside), outline, pins, SRAM places, supply
grid, SDC and pin order equal, and of 3,528 port figures 3,521 moved by
more than 1 ps, by up to 1,202.3 ps in function mode (``tx_data0[15]``
output) and 1,248.1 ps in shift mode (``rx_data2[7]`` setup), as on the
working build; the gate proof passed at 41,089 register inputs with its
moved-enable bad input caught, and the two-switch hold runs on release 3.0
passed (1,541 and 1,469 frames delivered once) with all three bad inputs
caught.

Not run: the kit's extra DRC and density rules and metal fill, as for the
earlier releases.
