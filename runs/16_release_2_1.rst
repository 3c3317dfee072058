.. ------------------------------------------------------------------
.. 16_release_2_1.rst  Metal-only ECO 3, release 2.1
.. ------------------------------------------------------------------

================================================
Runs 22 and 23: release 2.1, a metal-only ECO
================================================

Release 2.1 adds the link hold register ``LINK_HOLD`` (specification
section 3.11) to the routed layout of release 2.0 with its spare cells and
wires only (specification section 11.7). ``make eco3`` applies
``eco/fsw_eco3.patch`` to a copy of the release 2.0 sources under
``build/release21``, synthesizes it, and edits the rebuilt release 2.0
routed database on 6 threads. Run 22 is the whole sign-off of the ECO
layout with ``--record`` on the working build, run 23 is ``make release``
from a clean checkout.

ECO stage
=========

The proof of the release 2.0 layout netlist against the synthesized netlist
of the patched sources found 14 register inputs that differ and none
undecided, exactly the inputs that the RTL change touches: ``aligned``,
``align_lost`` and ``word_valid`` of both lane alignments, ``wr_request``,
``wr_carries`` and ``wr_align`` of both transmitters and ``reg_rdata`` bits
0 and 1. The patch script (``scripts/eco_spares.py``) checks that list
against the inputs that it patches and the patch against the new netlist
on 3,072 random patterns, then assigns each gate the nearest unused spare
of its type.

Three versions of the stage were run on the working build before the one
kept.

=========  =========================================  =============================
Version    Change                                     Result
=========  =========================================  =============================
1          read-back through an AOI21 and an          proved equal, routed clean;
           inverter, gates assigned in name order     sign-off setup +0.749 ns, the
                                                      old counter read path through
                                                      the AOI21 and an inverter
                                                      250 um away
2          read-back through a mux on the old read    setup +1.383 ns at the
           path, gates that drive changed inputs      layout tool's nominal
           take the nearest spares first              extraction, as release 2.0
3          spare flops on a clock leaf of their own   floorplan and scan check
           from a kept spare buffer                   passed with the used list
=========  =========================================  =============================

Version 1 also joined the two spare flops' clock pins to a net of the tree
level above the leaves, since every flop leaf of the ``core_clk`` register
tree drives 8 flops, the fanout limit. The floorplan and scan check refused
that net as no leaf of the register tree. In version 3 the spare buffer of
the flops' group drives a leaf of their own from that net, as the tree's
own leaf buffers do. A first proof of version 1 failed on
``u_align_b.align_lost``, whose patch had taken a layout net that equalled
``u_align_b.aligned`` on the patterns only. A register's output is since
taken from its own net or a buffered copy of it, and the proof of every
later version passed at all 12,954 inputs.

=================================  ==========================================
Figure (working build)             Release 2.1
=================================  ==========================================
Register inputs changed            14, and 2 new registers
Spares used                        49 in 20 groups: 2 flops, 14 buffers,
                                   12 inverters, 11 NOR2, 8 muxes, 2 NAND2
Layout nets reused                 2 (address nibbles of the decode)
Farthest spare from its anchor     379.1 um
Nets routed again                  116
Cells added, removed, moved        0, 0, 0
Router violations, antennas        0, 0
Proof of the routed netlist        12,954 inputs equal
Setup, hold (layout tool, nominal) +1.383 ns, +0.055 ns
Routed DEF                         SHA-256 d61a9fcd
=================================  ==========================================

The unused spares within 200 um of each link unit still number at least
12 flops, 12 XOR or XNOR and 60 other gates, so a change of ECO 1's size
still fits in each link (``make r21-spare-checks``, spare summary).

Run 22: sign-off of release 2.1
===============================

Run 22 was the whole sign-off of ``signoff/fsw_eco3.toml`` with
``--record`` on the working build of commit c584477 (46 min 39 s, at most
8.0 GB, beside model and testbench runs). It ended in ``SIGNOFF PASS
fsw_eco3: 31 passed; not applicable: levels, faults, record`` and wrote 47
figures to ``runs/signoff.csv``. The frozen check compared the layout with
the rebuilt release 2.0 routed DEF:

.. code-block:: text

   frozen base_layers 0 changes
   frozen clock_tree 0 changes
   PASS  frozen       7 of 7 items passed, 464 s
         note: clock_tree: frozen.except allows 3 changes
   PASS  goals        17 of 17 items passed, 0 s

=========================================  ===============  ===============
Figure                                     Release 2.0      Release 2.1
=========================================  ===============  ===============
Setup slack, func, slow corner             +1.366 ns        +1.366 ns
Hold slack, worst corner and mode          +0.041 ns        +0.041 ns
Shift-mode setup slack                     +17.081 ns       +17.081 ns
Cells added, removed, resized, moved       --               0, 0, 0, 0
Nets routed again (sign-off count)         --               138
Power, workload, typical corner            100.1 mW         100.2 mW
IR drop, VDD and VSS                       0.111%, 0.108%   0.111%, 0.108%
Coverage, lines and branches               99.8%, 99.5%     99.8%, 99.5%
Mutants, all and control                   26/30, 19/20     26/30, 19/20
=========================================  ===============  ===============

The worst setup and hold paths are those of release 2.0, the read of queue
A bank 1 and the write data of queue A bank 0. The bench figures of
release 2.1 were: drain words 0 (drain 21.41 cycles), release to up 1,452
cycles against release 1.2 rules and 1,320 against release 1.1 rules after
the minimum hold, periodic ALIGN wait 8,989.7 cycles, frames lost 0, the
other link 58.94 cycles a frame from 10 us after the set packet (58.96 from
5 us), blocked VC frames 0.

The own checks passed on the same layout (``make r21-own-checks``): 8 scan
chains of 1,605 to 1,608 flops (chain 1 holds the two spare flops), reset
of RTL and netlist, the replay loop at 8 cycles, 12 Gray buses within 0.150
ns, clock trees (``core_clk`` 1.655 ns insertion, 0.491 ns skew), 52.2%
starting utilization and every floorplan, scan and spare target, among them
the used-spare rules:

.. code-block:: text

   PASS  spare used list: 49 spares used, listed in spare_used.txt
   PASS  spare used places: 49 listed spares with the cell and place of the list
   PASS  spare used wiring: 47 gates and 2 flops, inputs driven and off the ties, outputs loaded, flops on core_clk leaves, core reset, scan_en and chains
   PASS  spare ties: 2581 inputs of 1505 unused spares on their group's tie nets

``make r21-spare-checks`` showed the check failing on a used spare left out
of the list, a listed spare of another cell, one moved, an unreadable line
and a listed spare still on its ties. The hand-off views, their bad inputs
(``make r21-test-handoff``), the comparison with release 2.0 (LEF, pins,
SRAM places, grid, SDC and pin order equal) and the port comparison (1,522
of 3,528 figures moved, 56 by more than 1 ps, at most 18.7 ps) passed after
the change of the SPEF check for unloaded tie cells.

Not run: the kit's extra DRC and density rules and metal fill, as for the
earlier releases.

Run 23: release run
===================

Run 23 is ``make release`` from a clean checkout of commit ab75722, the
release 1.x chain on 8 threads beside the release 2.x chain on 6. Its first
start was cut off when its machine was shut down, during the sign-off of
release 2.1; its logs were lost with the machine, so none of its verdicts
are counted here. It was started again from a clean checkout of the same
commit on a replaced machine with 15 cores and 47 GB, and ended with exit 0
after 8,184 s (2 hours 16 minutes 24 seconds).

.. code-block:: text

   SIGNOFF PASS fsw: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fsw_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fsw_eco2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fsw2: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fsw_eco3: 32 passed; not applicable: levels, faults

``fsw_eco3`` passed with the release bars: ``frozen`` 7 of 7 (``cells_added``
0, the base layers unchanged, the three clock-tree changes of its
``except``), ``goals`` 17 of 17 and ``record`` 49 of 49, with the figures of
run 22: setup slack +1.3656 ns, hold +0.0415 ns, 100.17 mW, 53,298
synthesized cells, drain words 0 (21.41 cycles), release to up 1,452 and
1,320 cycles, periodic wait 8,989.7 cycles, frames lost 0, the other link
58.94 cycles a frame (58.96 in the first window), blocked VC frames 0. The
bench's runs took 45 s in all.

The five routed DEF files that it rebuilt are those of the earlier runs:

=========  ==========  ==================
Release    DEF         Earlier run
=========  ==========  ==================
1.0        cbff0397    16, 19, 21
1.1        a75c902f    16, 19, 21
1.2        0a4b1bd8    17e, 19, 21
2.0        4c8a4acc    20, 21
2.1        d61a9fcd    22 (working build)
=========  ==========  ==================

After the sign-off runs, both chains passed their own checks, hand-off views
and bad inputs: on release 2.1 the own checks, the used-spare check and its
bad inputs, the hand-off views and ``make r21-test-handoff``, the
two-switch hold run and its bad input, and 20 of 20 ECO 3 mutants killed by
14 runs with the bad input (a mutant that changes only a comment) seen to
survive. The comparison of release 2.1 with release 2.0 found the
abstract, outline, pins, SRAM places, supply grid and handed-off files
equal, and of 3,528 port figures 1,522 moved, 56 by more than 1 ps, at most
6.2 ps in function mode (``rx_clk0`` insertion), 8.7 ps in shift mode and
18.7 ps on ``scan_out[7]``, as in run 22.
