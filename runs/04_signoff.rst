.. ------------------------------------------------------------------
.. 04_signoff.rst  First whole sign-off run
.. ------------------------------------------------------------------

====================================
Run 04: the whole sign-off run
====================================

``make signoff`` rebuilt the design from a clean checkout of commit acec1bd
(RTL frozen at 6aef339) to GDS, ran the sign-off command in both modes at the
slow, typical and fast corners, then the project's own checks and the
hand-off views. The verdict line was:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 201 s
   PASS  slack        36 of 36 items passed, 280 s
   PASS  gatesim      18 of 18 items passed, 416 s
   PASS  mutants      4 of 4 items passed, 628 s
   PASS  rtl          7 of 7 items passed, 650 s
   PASS  ir           2 of 2 items passed, 880 s
   PASS  lvs          10 of 10 items passed, 1125 s
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fsw: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks and the hand-off views passed after it, and each
own check failed on its bad input. The whole target took 26 minutes on 8
threads. The figures of the run are listed below.

========================================  ==================
Figure                                    Value
========================================  ==================
Setup slack, func, slow corner            +1.333 ns
Hold slack, worst (fast corner, both)     +0.030 ns
Setup slack, shift, slow corner           +17.32 ns
Clock skew, port skew                     0.472, 0.313 ns
Clock slew at the typical corner          60 ps
Static IR drop                            0.10% (1.23 mV)
Power on the workload                     100.5 mW
Placed cells, registers                   64,117, 12,708
Utilization (cells and SRAMs over core)   58.7%
Router violations, DRC, LVS               0, 0, pass
Coverage, lines and branches              99.6%, 99.3%
Mutants, all modules and control          26 of 30, 17 of 20
========================================  ==================

The Gray-bus report of the run (``make gray-bus``, slow corner, extracted
parasitics, propagated clocks) begins as follows.

.. code-block:: text

   bus                    bits  launch_ns   early_ns    late_ns  spread_ns  result
   u_lane_rx0.wr_gray        5      0.579      0.415      0.563      0.149  met
   u_lane_rx1.rd_gray        5      0.799      0.937      1.232      0.295  met
   u_lane_rx3.rd_gray        5      1.197      1.287      1.560      0.274  met
   u_tx_fifo_b.wr_gray       5      1.045      1.550      1.710      0.159  met
   FIGURE gray_bus_spread_ns 0.295
   FIGURE gray_bus_launch_ns 1.197

Earlier whole runs on the same layout failed checks that are fixed since. The crossings check found a synchronizer's first stage loading a scan
lockup latch, where a chain changed clock root:

.. code-block:: text

   fail synchroniser/u_lane_rx*.wr_gray: u_lane_rx2.rd_gray[4] to
   u_lane_rx2.u_sync_rd.stage1[4]: stage 1 of 2 must feed one flip-flop of
   its own clock and nothing else, and feeds scan_lockup_5_8, ...

The scan stitching now keeps each first stage next to its own second stage,
and no share of a chain ends between them. The mutant check first could not
run at all, because every bench run failed on the RTL as Yosys writes it: its
variable part-select writes come out with a negative base, which the
simulator reads wrongly. The three such writes are now decoded per entry, and
the check then caught 22 of 30. Sharper bench checks (SKIP spacing, CREDIT
words, frames after re-initialization, a credit of one per VC) took it to 25,
and the exact SKIP spacing that the specification now states, with the model
counterexamples as bench phases, to 26.

==========================  =============  =============
Check                       First whole    Run 04
==========================  =============  =============
crossings                   FAIL           PASS
mutants, all modules        ERROR, 22, 25  26 of 30
record                      ERROR          PASS
Hold slack (ns)             +0.058         +0.030
==========================  =============  =============

The survivors over all modules are a bit of counter 0x88's upper half and the
read-back select of counter 0x96 (each needs more than 65,536 counts, 33 ms of
line), and two changes to queue L's read order that only add idle cycles at
the local egress, which the specification does not bound. In control logic
three survive: link_tx B's trailer select with frame_open stuck at 1, and
link_retry's init_at_base and replay_target base bit. Not run: the kit's
extra DRC rules and its density rules. IR drop is fed over the whole
TopMetal1 pins, not at the chip's TopMetal2 crossings.
