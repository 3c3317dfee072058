.. ------------------------------------------------------------------
.. 11_eco1_layout.rst  ECO 1 on the release 1.0 layout
.. ------------------------------------------------------------------

=======================================
Run 11: ECO 1 on the release 1.0 layout
=======================================

``make eco`` with 4 threads on commit b0bd0ec rebuilt nothing of release
1.0 (every stage reported its inputs unchanged), applied the ECO patch to a
fresh copy of the sources and synthesized it with the release script. The
patched netlist has 53,072 cells, 74 more than release 1.0. The cone list
found 26 changed registers in the two lane alignments: the 20 new
watch_count flops, and aligned, align_lost and word_valid, whose cones read
them. Their cones hold 199 gates, so the synthesized change is 219 cells.

The ECO script then edited the routed database. The lines of its summary
are the following.

.. code-block:: text

   cells added                  221: 20 flops, 2 fanout buffers
   gates swept                  22
   fillers under new cells      366
   nets with new wires          453
   largest move from a seed     37.06 um
   scan splice                  10 flops between u_align_a.word_data\[41\]$_DFFE_PP0P_ and u_align_a.word_data\[40\]$_DFFE_PP0P_
   scan splice                  10 flops between u_align_b.stage0\[11\]$_DFFE_PP_ and u_align_b.word_data\[13\]$_DFFE_PP0P_
   router violations            0
   antenna violations           0

The router met 327 violations in its first pass over the new wires and
none after the second. It cured 10 antenna violations on the new routes
with metal jumpers, and no diode was needed. The edit took 14 to 17 s and
the whole target about 25 s.

Run 11a, the first edit, failed the equivalence check with ``15 of 12814
registers' resets and sets differ from the synthesised netlist``. Each new
flop had taken the nearest reset net of its lane alignment that had room
under the fanout limit, and 15 of them landed on the tie-high nets of the
stage registers, which have no reset. The cone list now names, for the
clock and the reset of each new flop, the existing flops whose nets have
the same root in the patched netlist, and the script picks only among
those. The same run had aligned at a fanout of 10 and 9 against the limit
of 8, so the cone's loads of a register output over the limit now get a
buffer of their own. A second attempt named that buffer and its output net
alike, which the sign-off netlist reader refused, and the net was renamed.

The sign-off command then passed the logic and layout checks of
``signoff/fsw_eco1.toml``, each group with its own output folder.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  rtl          7 of 7 items passed, 243 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  crossings    7 of 7 items passed, 97 s
   PASS  placement    3 of 3 items passed, 26 s
   PASS  routing      6 of 6 items passed, 290 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  electrical   19 of 19 items passed, 149 s
   PASS  clocks       25 of 25 items passed, 360 s

The frozen check counted 221 cells added, 22 removed, none resized or
moved, and 607 nets rerouted, since the router also moved some neighbours'
wires. The scan shift simulation and the four-state reset simulation of the
ECO netlist passed, with chains 1 and 6 grown from 1,599 to 1,609 flops and
no lockup latch added. The figures are listed below against run 10.

========================================  ====================  ====================
Figure                                    Run 10 (5239b4b)      Run 11 (b0bd0ec)
========================================  ====================  ====================
Setup slack, func, slow corner            +1.445 ns             +1.445 ns
Hold slack, worst (fast corner)           +0.045 ns             +0.047 ns
Setup slack, shift, slow corner           +17.43 ns             +17.42 ns
Worst setup slack through the new cones   --                    +3.24 ns
Worst hold slack through the new cones    --                    +0.32 ns
Placed cells, registers                   65,125, 12,794        65,324, 12,814
Cell area                                 1,301,390 um2         1,304,300 um2
Signal wire                               6,234,630 um          6,268,400 um
Router violations                         0                     0
========================================  ====================  ====================

The slack rows are the sign-off command's, and the cone rows are the ECO
script's, with parasitics extracted by the nominal rules at the slow and
fast corners. Not run on the ECO layout: DRC, LVS, the IR drop and power,
the gate-level simulation, the bench, coverage and mutants of the patched
RTL, the project's Gray-bus and clock-tree reports, the hand-off views and
a whole sign-off run.
