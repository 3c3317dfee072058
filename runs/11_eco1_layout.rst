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

Release 1.0 placed no spare cells, so the ECO adds cells to the base
layers and is not a metal-only change: new standard cells stand where fill
cells stood, and every other cell keeps its place.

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
those. (Run 14 later showed that the net of the nearest such flop can
end far from the new one; since commit 1783be2 the script picks among every
net whose tree has the same root as the peers' nets, by the distance to
its nearest pin, record 13.) The same run had aligned at a fanout of 10 and 9 against the limit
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
fast corners.

Run 11b: existing logic reused
==============================

Run 11 copied every gate of the changed cones, 199 of them, although most
of that logic was already in the layout. Both 36-bit ALIGN compares, the
rd_count tests of the lane receivers and the old loss terms came in a
second time, because no net inside a cone shares its name with the old
layout. The plan expected 60 to 100 cells.

The cone list now looks up each cone gate, in topological order from the
register outputs, in the release 1.0 synthesized netlist. A gate matches
when its cell function (the cell name without drive strength) and its
input signals are the same, with alike pins sorted and buffers passed on
both sides. A matched gate is not copied, and its loads connect to the
output of the instance of that name in the routed database, which the
layout flow keeps. A match is dropped if the layout removed the instance
or mapped it to another function, and the cone list fails if the layout
instance reads other cells than the synthesized one. ``make
test-eco-reuse`` rewires one reused gate in a copy of the layout netlist
and is caught with ``FAIL  eco cone: _044042_ reads other signals in the
layout than in the synthesized netlist``. The old gates that lose their
last load are swept as before, and ``make eco-frozen`` rewrites the except
list of the frozen check from the removed cells of the last run.

``make eco`` with 4 threads on commit 7780048 reused 74 of the 199 cone
gates and copied 125. No key matched more than one gate. On commit
d042bd4 the cone list came out the same, and ``make eco`` found the edit's
inputs unchanged. The summary of the edit is the following.

.. code-block:: text

   cells added                  147: 20 flops, 2 fanout buffers
   cone gates reused            74
   gates swept                  18
   fillers under new cells      263
   nets with new wires          261
   largest move from a seed     39.40 um
   scan splice                  10 flops between u_align_a.word_data\[41\]$_DFFE_PP0P_ and u_align_a.word_data\[40\]$_DFFE_PP0P_
   scan splice                  10 flops between u_align_b.stage0\[11\]$_DFFE_PP_ and u_align_b.word_data\[13\]$_DFFE_PP0P_
   router violations            0
   antenna violations           0
   runtime                      19 s

Of the 125 copied gates, 69 read the new watch_count flops. The other 56
read only existing registers, but release 1.0 holds no gate of the same
function and inputs (for example an inverter of a stage bit, or a nor4 of
four rd_count bits), because synthesis mapped the patched logic otherwise.
A match by function rather than by structure would be needed for them.
The router met 163 violations in its first pass and none after the
second. The global router found 6 antenna violations on the new wires,
which the detailed router cleared without a jumper or diode.

The sign-off command passed the logic and layout checks, each group with
its own output folder and 2 cores.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  crossings    7 of 7 items passed, 102 s
   PASS  frozen       7 of 7 items passed, 161 s
   PASS  rtl          7 of 7 items passed, 256 s
   PASS  placement    3 of 3 items passed, 31 s
   PASS  antenna      1 of 1 items passed, 83 s
   PASS  grid         7 of 7 items passed, 284 s
   PASS  electrical   19 of 19 items passed, 647 s
   PASS  slack        36 of 36 items passed, 648 s
   PASS  routing      6 of 6 items passed, 747 s
   PASS  clocks       25 of 25 items passed, 1120 s

The frozen check counted 147 cells added, 18 removed, none resized or
moved, and 358 nets rerouted. The rtl check left 206 of 40,853 compare
points to 20,000 random cycles (count_held bits of the link units). The
scan shift simulation passed with chains 1 and 6 at 1,609 flops, and the
four-state reset simulation of the ECO netlist read 9,692 output samples
after reset, none unknown. The figures are listed below against run 11.

========================================  ====================  ====================
Figure                                    Run 11 (b0bd0ec)      Run 11b (7780048)
========================================  ====================  ====================
Cells of the changed cones, synthesized   219                   219
Cone gates reused                         --                    74
Cells added                               221                   147
Gates swept                               22                    18
Nets rerouted (frozen check)              607                   358
Setup slack, func, slow corner            +1.445 ns             +1.445 ns
Hold slack, worst (fast corner)           +0.047 ns             +0.048 ns
Setup slack, shift, slow corner           +17.42 ns             +17.42 ns
Placed cells, registers                   65,324, 12,814        65,254, 12,814
Cell area                                 1,304,300 um2         1,303,650 um2
Signal wire                               6,268,400 um          6,263,750 um
Worst setup slack through the new cones   +3.24 ns              +3.01 ns
Worst hold slack through the new cones    +0.32 ns              +0.33 ns
========================================  ====================  ====================

Not run on the ECO layout: DRC, LVS, the IR drop and power, the gate-level
simulation, the bench, coverage and mutants of the patched RTL, the
project's Gray-bus and clock-tree reports, the hand-off views and a whole
sign-off run.
