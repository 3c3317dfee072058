.. ------------------------------------------------------------------
.. 15_release_2_0.rst  New layout with spare cells, release 2.0
.. ------------------------------------------------------------------

=============================================
Runs 20 and 21: release 2.0 with spare cells
=============================================

Release 2.0 lays the function of release 1.2 out again from synthesis for
the next tape-out, which takes new base layers, and places spare cells for
a metal-only ECO (specification section 11.6). ``make r2-gds`` builds it
under ``build/release2`` from its own copy of the twice-patched sources,
with the floorplan, pins, SRAM places, grid and constraints of release 1.0,
on 6 threads. The synthesized netlist of that copy equals release 1.2's
byte for byte (SHA-256 91d943bb). Run 20 was made on the working build of
commit b4f3a1f, run 21 is ``make release`` from a clean checkout.

Spare stage
===========

``flow/spares.tcl`` runs between placement and the clock tree. It finds the
logic region between the SRAM halos (core y 211.34 to 974.14 um) and the ten
strip gaps from the SRAM instances, sets 42 grid groups and 10 gap groups
on their targets, and adds link groups near the centres of the cells of
``u_align``, ``u_tx`` and ``u_rx`` of each link until each unit has six
group targets within 175 um. Detailed placement legalizes the groups, the
gates and tie cells are marked against repair, and the flops are held in
place.

A first version placed each link group on a ring round the first unit that
was short, and added 27 link groups (79 groups, 2.60% of the placed cells).
Placing each new group where it serves most of the short units (a unit's
centre, midway between two, or the middle of three) cut that to 22.

The flow's constraint check stopped the first spare stage on 156 unclocked
register pins, the clock pins of the spare flops, which are tied low. The
check now leaves out the clock pins of spare instances by name. The sign-off
command's ``constrained`` check passed with them, in the early run on the
spare placement and in run 20.

=================================  ==============================
Figure (working build, b4f3a1f)    Release 2.0
=================================  ==============================
Spare groups: grid, gap, link      42, 10, 22 (10 for link A)
Spare cells                        1,554 (21 a group)
Worst group centre off its target  3.8 um
Setup slack after placement        +1.333 ns (release 1.0: +1.332)
Setup slack at global route        +1.381 ns (release 1.0: +1.438)
Setup slack routed, extracted      +1.383 ns (release 1.0: +1.466)
Router violations, antennas        0, 0
=================================  ==============================

Run 20: sign-off of release 2.0
===============================

Run 20 was the whole sign-off of ``signoff/fsw2.toml`` with ``--record`` on
the working build of commit b4f3a1f (30 min 1 s, at most 7.2 GB). It ended
in ``SIGNOFF PASS fsw2: 30 passed; not applicable: frozen, levels, faults,
record`` and wrote 37 figures to ``runs/signoff.csv``. Its main figures are
listed below against release 1.2 (run 17e) and release 1.0 (run 16).

==========================================  ===============  ===============  ===============
Figure                                      Release 1.0      Release 1.2      Release 2.0
==========================================  ===============  ===============  ===============
Setup slack, func, slow corner              +1.445 ns        +0.785 ns        +1.366 ns
Hold slack, worst corner and mode           +0.045 ns        +0.052 ns        +0.041 ns
Shift-mode setup slack                      +17.426 ns       +17.414 ns       +17.081 ns
Clock slew at the registers, typical        53.0 ps          79.3 ps          64.1 ps
Placed cells                                65,125           66,590           66,407
IR drop, VDD and VSS                        0.132%, 0.106%   0.131%, 0.106%   0.111%, 0.108%
Power, workload, typical corner             103.3 mW         104.4 mW         100.1 mW
==========================================  ===============  ===============  ===============

The worst setup path of release 2.0 is the read of queue A bank 1, from
``A_DOUT[42]`` to ``u_queue_a.rdata1[42]``, as release 1.0's is the read of
queue B bank 1. The clock-tree stage clocks that SRAM 0.12 ns ahead of its
read registers, against 0.17 ns in release 1.0, and that lead sets the
slack. The worst hold path is the write data of queue A bank 0 at the fast
corner, as in the earlier releases.

The own checks passed on the same layout (``make r2-own-checks``): 8 scan
chains of 1,605 to 1,607 flops, four-state reset of RTL and netlist, the
replay loop at 8 cycles over 54 replays, 12 Gray buses within 0.150 ns,
clock trees (``core_clk`` 1.655 ns insertion, 0.491 ns skew), 52.2%
starting utilization and every floorplan, scan and spare target, with the
lines below.

.. code-block:: text

   PASS  spare groups: 42 grid, 10 gap and 22 link groups of 21 cells
   PASS  spare places: 52 grid and gap groups within 25 um of target, worst r1c13 at 3.47 um
   PASS  spare coverage: 0 of 64853 logic cells beyond 200 um of a group, worst u_queue_a.u_bank1.u_macro_13736 at 179.35 um
   PASS  spare reach u_rx_b: 12 flops, 12 XOR or XNOR, 66 other gates within 200 um of (1998.15, 607.89) (at least 12, 10, 60)
   PASS  spare ties: 2664 inputs of 1554 unused spares on their group's tie nets
   PASS  spare clock trees: no input of an unused spare on any of 2409 clock nets

``make test-spare-check`` showed the check failing on a grid group moved by
150 um, a grid group missing, a column of three groups missing (2,071 logic
cells out of reach) and an unused spare input on a signal net.

Hand-off
========

``make r2-handoff`` on the same layout first failed three checks. The SPEF
check counted the 1,258 open outputs of the unused spares as drivers
without parasitics; it now counts an open output apart, and a new bad input
(a slow SPEF without the net of one cell output) shows it still failing on
a real gap. The release comparison failed on the abstract, whose pins'
antenna figures describe the new nets behind them (273 of 311 pins); for a
new layout it now leaves those lines out and counts them, and everything
else of the abstract, the routed pins, SRAM places, supply grid, both SDCs
and the pin order equal release 1.0's. The port comparison failed on the
hold of ``loc_in_valid`` in four models, 15 to 27 ps above the routed
figure.

That path runs from the port's input buffer over a 75 fF net through a
NAND2 and an a22oi_1 to ``u_local.expect_header``. With the same SPEF, SDC
and tables, the two timers read it as below.

=========================  ================  ================
Stage, slow corner         Layout tool       OpenSTA
=========================  ================  ================
a22oi_1 A1 to Y, derated   0.128 ns          0.157 ns
Slew at Y                  0.061 ns          0.072 ns
Library hold time          0.225 ns          0.229 ns
Hold slack                 +0.587 ns         +0.613 ns
=========================  ================  ================

OpenSTA gives both conditional arcs of the cell the same table value
(0.165 ns before derating), and neither its delay calculators nor the
layout tool's ``set_delay_calculator`` moved the layout tool's figure. The
model, which the layout tool writes, therefore asks the chip for up to 27
ps more hold than the block needs. The comparison now lists that one figure
with a 30 ps allowance on the safe side, held to 15 ps on the other. After
these changes every hand-off check of release 2.0 passed.

Against release 1.2, all 3,528 port figures moved, 3,512 by more than 1 ps:
by up to 896.1 ps in functional mode (``loc_out_data[25]`` late output,
which became faster with the 0.2 ns shorter core tree), 1,090.9 ps in shift
mode (``scan_en`` setup) and 716.8 ps on ``scan_out[5]`` (``make
r2-port-changes``). Every port budget passed at sign-off.

Run 21: release run
===================

Run 21 is ``make release`` from a clean checkout of commit 9ad18ff, with
the release 1.x chain on 8 threads and release 2.0 on 6 side by side. It
rebuilt the routed DEF of release 1.0 (cbff0397), release 1.1 (a75c902f),
release 1.2 (0a4b1bd8) and release 2.0 (4c8a4acc, the layout of run 20),
and ended with exit 0 after 2 h 20 min 55 s. With the release bars the
sign-off command gave:

.. code-block:: text

   SIGNOFF PASS fsw: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fsw_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fsw_eco2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fsw2: 31 passed; not applicable: frozen, levels, faults

``fsw2`` compared its 39 recorded items with run 20's record, and its
figures equal run 20's. The own checks of the four layouts, the hand-off
views of the four releases with their checks, the spare check and its four
bad inputs, the ECO 2 proof bad inputs, the two-switch runs, the release
comparison of release 2.0 with release 1.0 and its port comparison with
release 1.2 passed, each bad input caught. The release 2.0 chain ended
about 80 minutes before the release 1.x chain, whose three sign-offs ran
one after another as before. The whole sign-off of run 20 took at most
7.2 GB, so two side by side fit the 47 GB of the machine.

CI on a clean checkout of commit 09e9bf4, which changes only documents
after 9ad18ff, ended in ``ci: 4 passed, 0 failed`` after 15 min 2 s while
run 21 ran beside it. Its release 2.0 step took 150 s.

Not run: the kit's extra DRC and density rules and metal fill, as for the
earlier releases, and no metal-only ECO on the spares.
