.. ------------------------------------------------------------------
.. releases.rst  Releases, closed and open items, running
.. ------------------------------------------------------------------

==================================
Funafuti-FSW: releases
==================================

This document holds the detail of the README: how each release was made,
what each closed, what is open, and what the make targets run. The figures
of the releases are in the README's targets table and in the run records
(runs/runs.rst).

1 Release 1.0
=============

Release 1.0 is the design of commit 5239b4b as run 10 built it: the RTL
with the fixes for cases C1, C2 and C4 of the review of the changed
architecture (doc/design_review.rst), its testbench with the lane test,
the constraints of both modes, the layout flow from synthesis to GDS, and
the hand-off views that ``make handoff`` writes from the routed database
(GDS, LEF abstract, Liberty for both modes at three corners, scan-inserted
netlist, SPEF at three corners, SDC of both modes, pin order and the
Gray-bus report), each read back by another tool and the models held to the
routed port timing (doc/handoff.rst). Chip integration is described in
doc/integration.rst. The same sources on later commits rebuild the same
layout (runs 14 and 16).

2 Release 1.1
=============

Release 1.1 is release 1.0 with ECO 1, built by run 16 from commit
1783be2. In release 1.0 a link stays up while its far end sends only SKIP
words, with no acknowledgments or credits, so its replay time-out fires
without end and local frames for it leave the ingress one time-out at a
time. In release 1.1 each link's lane alignment counts the core cycles since
its last link word read and loses alignment at ``ALIGN_WATCH`` = 1,024,
which is over three times the longest gap of a healthy far end
(specification section 3.6). The link then goes down, its alignment-loss
counter counts once, and it comes up through the handshake when the far
end's words return.

The change is a patch in ``eco/``, RTL and testbench, that ``make eco``
applies to a copy of the sources. The copy is synthesized by the release
synthesis script, and ``flow/eco.tcl`` edits the routed database of release
1.0, which ``make`` still rebuilds unchanged: the changed registers' cones
are copied in where no existing gate computes the same, 18 dead gates are
swept, the 20 new flops join two core_clk segments of scan chains 1 and 6
and the clock, reset and scan-enable nets of their peers' trees nearest to
them, and the 147 new cells are placed with every existing cell locked and
routed incrementally. The first release run of the ECO (run 14) had joined
each new flop to the net of its nearest peer flop, which left wires of
about 450 um on a clock leaf and a reset net (clock slew 106.9 ps, core
reset recovery slack 2.50 ns); with the rule of commit 1783be2 they read
65.8 ps and 2.90 ns (runs/13_release_1_1.rst). Release 1.0 placed no spare
cells, so the ECO changes the base layers. The sign-off configuration
``signoff/fsw_eco1.toml`` holds the same limits and supply feeds as release
1.0, and its frozen check keeps the ports, pins, pin order, outline,
placement and clock tree of release 1.0 with the new flops and removed
gates excepted. The abstract, the pin order and the SDC are the same files
in both releases (doc/integration.rst, section 7, and doc/handoff.rst,
section 7).

3 Release 1.2
=============

Release 1.2 is release 1.1 with ECO 2, built and signed off by run 17e from
commit 02f7619. In releases 1.0 and 1.1 a side that lost alignment waits for
the far end's next periodic ALIGN word, which a far end that stays up sends
only after 3,072 link words: up to 399,360 cycles (3.47 ms) on an idle line
against a far end of release 1.0 or 1.1. In release 1.2 a side that is up
and reads two ALIGN pairs 8 to 64 cycles apart, which only a far end that is
down or initializing writes, owes it one ALIGN word, sent between frames
once 128 cycles have passed since its own last ALIGN. A side of release 1.2
facing a far end of release 1.2 is aligned again within R + 212 cycles of
its loss (902 cycles, 7.8 us, at R = 690; specification sections 3.7 to
3.9). Release 1.2 also writes each periodic ALIGN and each IDLE once, where
releases 1.0 and 1.1 write both twice, and takes a replayed header read
right behind its INIT_ACK, which releases 1.0 and 1.1 drop about one time
in six (specification section 3.10). No port, register or counter is
added.

The change is a second patch in ``eco/`` that ``make eco2`` applies to the
copy that ECO 1's patch made. The copy is synthesized by the release script,
and ``flow/eco.tcl`` edits the routed database of release 1.1, which ``make
eco`` still rebuilds unchanged. The register, clock-gate and macro inputs
whose function changes (1,028 of 12,920) are found by a proof of the
release 1.1 layout netlist against the new netlist, the nets of their new
cones that equal a layout net are proved so and reused, and only the rest is
copied, placed with every existing cell locked, repaired on its own cells
and nets, and routed incrementally. The routed netlist is then proved equal
to the new netlist at every register, clock-gate and macro input. The
sign-off configuration ``signoff/fsw_eco2.toml`` holds the same limits and
supply feeds, and its frozen check keeps the ports, pins, pin order,
outline, placement and clock tree of release 1.1 with the new flops and
removed gates excepted (runs/14_release_1_2.rst). The abstract, the pin
order and the SDC are the same files in all three releases
(doc/integration.rst, section 8).

4 Release 2.0
=============

Release 2.0 is the function of release 1.2, laid out again from synthesis
for the next tape-out of the chip, which takes new base layers. Its layout
carries spare cells, so that a later fix can change metal masks only
(specification section 11.6). ``make r2-gds`` copies release 1.0's
``rtl/`` into ``build/release2/src`` and applies both ECO patches, and the
synthesized netlist of that copy is byte for byte the netlist of release
1.2. The copy is laid out with the floorplan, pins, SRAM places, grid and
constraints of release 1.0. The layout flow adds one stage,
``flow/spares.tcl``, between placement and the clock tree, and runs on 6
threads (``R2_THREADS``), so that it can run beside the release 1.x chain
on 8. The new layout also drops what ECO 2 cost in release 1.2 (4,117 cells
added, 11,898 nets routed again and 0.66 ns of setup slack).

The spare stage adds 74 groups of 21 cells, 1,554 cells in all. Of these,
42 stand on a grid of three rows of 14 over the logic region between the
SRAM strips, 10 in the gaps of the strips, and 22 near the lane alignment,
transmitter and receiver of each link (10 for link A and 12 for link B),
placed from the centres of those units' cells after global placement. The
first estimate had 18 cells in a group, with one tie cell of each level.
The kit's Liberty limits every net to a fanout of 8, which the sign-off
electrical check holds, so a group's 36 tied inputs need one tie-high and
four tie-low cells. The three units of a link lie 214 to 931 um apart in
this layout, so most link groups serve one unit, and 22 were needed
instead of about 12. The spares are 2.34% of the 66,407 placed cells
(run 20), against 1.7% first estimated, and neither the synthesized
netlist, the ``cells`` limit nor the starting utilization counts them. The
gates and tie cells are marked against every repair. The flops are only
held in place, because a marked flop stops the tree builder, and the
flow's check of unclocked registers leaves their clock pins out.

The sign-off configuration ``signoff/fsw2.toml`` holds the locked limits
and supply feeds, the release 1.2 design files, the new layout, and the
goals of releases 1.1 and 1.2 with ``ir_drop_pct`` at most 1.0. It has no
frozen check, since the layout is new. Run 20, the whole sign-off of
``fsw2`` with ``--record`` on the working build of commit b4f3a1f, ended
in ``SIGNOFF PASS fsw2: 30 passed`` and recorded 37 figures for the
release bars. Its main figures are listed below with those of release 1.2
(run 17e).

===========================================  ===============  ===============
Figure                                       Release 1.2      Release 2.0
===========================================  ===============  ===============
Setup slack, slow corner                     +0.785 ns        +1.366 ns
Hold slack, every corner and mode            +0.052 ns        +0.041 ns
Shift-mode setup slack                       +17.414 ns       +17.081 ns
Cells, synthesized and placed                53,214, 66,590   53,214, 66,407
Power on the workload, typical corner        104.4 mW         100.1 mW
IR drop, VDD and VSS                         0.131%, 0.106%   0.111%, 0.108%
Clock slew at the registers, typical corner  79.3 ps          64.1 ps
Cycles a frame, workload                     58.97            58.97
Realignment with the far end up, R = 690     797.7 cycles     797.7 cycles
===========================================  ===============  ===============

Setup slack came back to within 79 ps of release 1.0's +1.445 ns (run 10).
In both layouts the worst path is an SRAM read, from ``A_DOUT`` to the read
register that stands in the pin row, whose slack follows how far the
SRAM's clock leads that register's (specification section 11.5). The
clock-tree stage of release 2.0 clocks queue A bank 1 only 0.12 ns ahead of
its read registers (1.38 against 1.50 ns) and queue B bank 1 0.14 ns,
against 0.17 ns at release 1.0's worst SRAM, queue B bank 1, and 0.25 to
0.35 ns at the other six SRAMs of release 2.0, so the read path of queue A
bank 1 binds at +1.366 ns. Release 1.2 lost 0.66 ns
to the cells and reroutes of ECO 2, which the new layout does not have.

The project's own checks on the same layout passed. The floorplan and scan
check met its 26 targets, with every logic cell within 179.35 um of a
spare group and 12 to 18 flops, 12 to 18 XOR or XNOR and 66 to 99 other
gates within 200 um of each link unit. The 8 scan chains of 1,605 to
1,607 flops shifted, no control output was unknown after reset in RTL or
netlist, the replay loop took at most 8 cycles in 54 replays, the 12 Gray
buses spread by at most 0.150 ns, and ``core_clk`` reached its registers
in 1.164 to 1.655 ns with 0.491 ns of skew. ``make test-spare-check``
showed the spare check failing on each of its four bad inputs. The
hand-off views of release 2.0 and their checks are described in section 9
of the hand-off views, and what differs for chip integration in section 9
of the integration notes. A metal-only ECO on this layout can take a change
of ECO 1's size in each link, and a change of ECO 2's size stays a
base-layer ECO. Run 21, ``make release`` from a clean checkout of commit
9ad18ff, rebuilt the four releases, release 2.0 to the routed DEF of run 20,
and ended in ``SIGNOFF PASS`` for all four configurations with the release
bars, ``fsw2`` with 31 passed and its record compared, and exit 0 after 2
hours 20 minutes 55 seconds (runs/15_release_2_0.rst).

5 Release 2.1
=============

Release 2.1 is release 2.0 with ECO 3, a register that holds a link down
(``LINK_HOLD`` at 8'h53, specification section 3.11), made as a metal-only
ECO on the routed layout of release 2.0 (specification section 11.7). The
chip's controller can isolate one faulty laser terminal while the other
link carries traffic. ``make eco3`` applies ``eco/fsw_eco3.patch`` to a
copy of the release 2.0 sources under ``build/release21``, synthesizes it,
proves the release 2.0 layout netlist against the new netlist (14
register inputs differ, 2 registers are new), maps the patch onto the
nearest unused spares of each type, wires them into the rebuilt release
2.0 routed database, routes the touched nets again and proves the routed
netlist equal at all 12,954 register inputs. No cell is added, removed,
moved or resized, and the fill and the grid stay, so only metal and via
masks change. The ECO used 49 spares in 20 groups: 2 flops for the
register, 33 logic gates and 14 buffers, one of them the clock leaf of the
two flops, since every leaf of the ``core_clk`` register tree already
drives 8 flops.

The specification states the order of use of review case H1 (reroute the
link's VC-IDs, wait 2,000 cycles, then hold), the drain of 36 cycles, the
minimum hold of 1,100 cycles of case H2 and the release-to-up bounds of
2R + 395 cycles against far ends of release 1.2 or 2.x and 2R + 165 against
release 1.1 after the minimum hold. The testbench checks them in five of
its twelve runs, the two-switch testbench with holds of 6 to 2,000 cycles
(``make two-switch-hold``), and 20 mutants of the ECO 3 lines are killed
(``make eco3-mutants``). The protocol model gains hold and release of
either side (``formal/README.rst``).

The sign-off configuration ``signoff/fsw_eco3.toml`` freezes the base
layers, ports, pins, pin order, outline and clock tree of the release 2.0
database, with the two spare flops and their leaf buffer excepted, and
holds ``cells_added`` to 0, the goals of releases 1.1, 1.2 and 2.0 and the
bench figures of section 3.11. Run 22, its whole sign-off with
``--record`` on the working build, ended in ``SIGNOFF PASS fsw_eco3: 31
passed`` with the figures below against release 2.0 (run 20).

===========================================  ===============  ===============
Figure                                       Release 2.0      Release 2.1
===========================================  ===============  ===============
Setup slack, slow corner                     +1.366 ns        +1.366 ns
Hold slack, every corner and mode            +0.041 ns        +0.041 ns
Shift-mode setup slack                       +17.081 ns       +17.081 ns
Cells added, removed, moved, resized         --               0, 0, 0, 0
Nets routed again                            --               138
Power on the workload, typical corner        100.1 mW         100.2 mW
IR drop, VDD and VSS                         0.111%, 0.108%   0.111%, 0.108%
Words at a held link's pins after 36 cycles  --               0
Release to link up, 1.2 and 1.1 rules        --               1,452, 1,320
The other link while one is held             --               58.94 cycles
===========================================  ===============  ===============

A first version of the ECO read the register back through an AOI21 and an
inverter on the old counter read path and cost 0.62 ns of setup slack; the
version kept takes a mux there and assigns the gates that drive changed
inputs first (runs/16_release_2_1.rst). The own checks, the spare check
with the ECO's list, the hand-off views with their bad inputs and the
comparison with release 2.0 passed on the same layout (hand-off views,
section 10; integration notes, section 10).

6 Release 3.0
=============

Release 3.0 is the function of release 2.1 at lower power, for a later
tape-out (specification section 13). Its sources are those of release 2.1
with ``release3/fsw_r3.patch``, which adds 228 clock gates through the
``clk_gate`` wrapper to the register groups that the register census
picks: every group of at least 8 flops whose load enable is high in less
than 90% of the workload's cycles. Each load-enable block stays as written
beside its gate, so the hold multiplexers stay and the testbench of release
2.1 measures it unchanged. ``make r3-src`` applies the three ECO patches
and the release 3.0 patch to a copy of the committed sources, and ``make
r3-gds`` lays it out anew from synthesis with the outline, pins, pin order,
SRAM places, grid, supply feeds, constraints and spare-cell plan of release
2.0, on 6 threads of its own.

The census (``make census``, the register census document) found 1,100
groups in the 12,848 flops of release 2.1, of which 235 are picked, with
7,314 flops. Registers of one unit on one enable share a gate, and
``entry_tag`` of each queue source, whose enable the census could not read,
has one too. A counter has two gates, one for each half (review case J2).
The gate of a register with an asynchronous reset also opens while that
reset is asserted, so that the register takes its reset value in a
simulation that models the reset by its edge. The first version without
that left ``TIMEOUT`` at a random value in the testbench (runs ``workload``,
``lane`` and ``errors`` failed, 9,363 replay time-outs); the same version
had one counter vector written on two gated clocks, which the simulator
misorders, and the halves are now separate variables for it.

The sign-off configuration ``signoff/fsw3.toml`` holds the locked limits
and supply feeds, the release 3.0 design files and netlist with the release
2.1 bench, the new layout, no frozen table, the goals of releases 1.1 to
2.1 and ``power_mw`` at most 80. Run 25, its whole sign-off with
``--record`` on the working build of commit cea9b86, ended in ``SIGNOFF
PASS fsw3: 30 passed`` with the figures below.

===========================================  ===============  ===============
Figure                                       Release 2.1      Release 3.0
===========================================  ===============  ===============
Power on the workload, typical corner        100.2 mW         60.06 mW
Sequential, clock tree (sign-off split)      52.2, 22.8 mW    22.6, 12.3 mW
Setup slack, slow corner                     +1.366 ns        +1.454 ns
Hold slack, every corner and mode            +0.041 ns        +0.039 ns
Shift-mode setup slack                       +17.081 ns       +16.656 ns
core_clk insertion and skew                  1.655, 0.491 ns  2.041, 0.528 ns
Clock slew at the registers, typical         64.1 ps          66.5 ps
IR drop, VDD and VSS                         0.111%, 0.108%   0.169%, 0.111%
Synthesized cells, placed cells              53,298, 66,407   53,645, 69,452
Clock gates                                  42               270
Coverage, lines and branches                 99.8%, 99.5%     99.8%, 94.3%
Mutants, all and control                     26/30, 19/20     27/30, 18/20
===========================================  ===============  ===============

Run 26, ``make release`` from a clean checkout of commit 4bdeee9, rebuilt
the six layouts to the routed DEF of the earlier runs (release 3.0:
1b97592f, as run 25) and ended in ``SIGNOFF PASS`` for all six with the
release bars, ``fsw3`` with ``record`` 49 of 49 and ``power_mw`` 60.056,
and with exit 0 after 1 hour 43 minutes 44 seconds
(runs/17_release_3_0.rst). A first start (run 26a) ran three sign-off runs
and CI at once and ran out of memory; the sign-off runs of the release 1.x
and 3.0 chains now take turns on a lock.

7 Release 3.1
=============

Release 3.1 is release 3.0 with the fixes of nine faults, eight found at
its ports and one in the lane pairing, laid out anew with the same place,
abstract, constraints and spare plan. Its sources are release 3.0's with ``release3/fsw_r31_rtl.patch``
and ``release3/fsw_r31_bench.patch``, which ``make r3-src`` applies after
the clock-gate patch. The faults and their fixes are listed below.

==  ===================================================  ===============================================
#   Fault in release 3.0                                 Fix in release 3.1 (specification section)
==  ===================================================  ===============================================
1   A NACK taken without a replay left ``send_offset``   ``send_offset`` moves by the NACK's offset, like
    behind, so a frame was skipped and a wrong payload   ``outstanding`` (5.4)
    delivered
2   The word built in the cycle after the adopting       ``expected`` is loaded in the adopting cycle,
    INIT_ACK carried ``restart`` 0 with ack 0            as ``restart`` clears; ``load_value`` and its
                                                         gate are gone (5.5, 13.2)
3   A waiting ALIGN pair was paired with the partner's   A waiting pair is also dropped after
    next one on a quiet line, so the link lost           ``WAIT_LIMIT`` = 16 cycles with the other buffer
    alignment again and again                            empty (3.5)
4   ``tx_rst_n`` and ``rx_rst_n*`` reached core          Core side through a three-stage synchronizer of
    registers at once, without a clock edge              which only the first stage is cleared at once;
                                                         minimum assertion of three core cycles (9.2)
5   Time-outs that started no replay were counted        Offset 7 counts only time-outs that start a
    at offset 7                                          replay (5.4, 8)
6   A control word picked in the cycle of a cut was      A pick in the cut's cycle is dropped and made
    written behind the ABORT (an IDLE broke its rule)    again (10)
7   The 32-cycle ALIGN and INIT requests outlived the    Each request clears with its state (3.6, 5.5)
    state that made them
8   The replay-bound assertion fired when                The count and the check end on the hold
    ``LINK_HOLD`` was set as a NACK replay started       (10)
9   A lane reset released inside an ALIGN link word      A pair is two ALIGN words or two other words:
    left a lone ALIGN word, which paired with the next   a word of the other kind drops the held word
    ALIGN link word's first; the lane ran a word out     (3.4)
    of phase and the far end's control words failed
    CRC-8 (offset 3) on a clean line
==  ===================================================  ===============================================

Each fault has a testbench run that fails on the release 3.0 RTL and passes
on release 3.1 (specification section 12), and fault 4 has the sign-off
command's crossing check, whose reset entries in ``signoff/fsw3.toml`` now
name the synchronizer stages that each reset may reach, with three stages
into ``core_clk``. The bench takes at most twelve runs, so each new run
follows a run of its kind (``+then``) or is called inside it. ``make
r31-before`` runs the ten cases in the simulator on the release 3.0 RTL
with the release 3.1 testbench and requires each to fail with the line of
its fault, ``make r31-runs`` requires each to pass on release 3.1, and
``make reset-edge test-reset-edge`` checks that the core side of every lane
and transmit reset changes only on a ``core_clk`` edge, with release 3.0 as
the bad input (40 of 80 changes off the edge).

Fault 9 is in releases 1.0 to 3.0 as well. Its case, ``align_release``,
releases a lane reset 16 times, in turn on each lane of a quiet line, in
the word time before the first ALIGN word of the far end's next ALIGN link
word reaches the pins, so that the second ALIGN word is the first word the
lane takes, and requires offset 3 unchanged, one alignment loss and the
link up within 2R + 332 cycles. On the release 3.0 RTL it fails on the
second alignment loss that fault 3 brings to each release, which hides
fault 9 there. ``make r31-pairing-before`` therefore also runs it on the
release 3.1 sources with the old pairing
(``tests/cases/unmended_pairing.patch``) and requires it to fail with
offset 3 above 0.

Release 3.1 has 268 clock gates (226 of release 3.0's 228 and the 42 of
release 2.1) and 5 more flops than release 3.0. Its LEF, pin order and SDC
are release 3.0's. The flow's clock-tree, Gray-bus and path-class reports
now extract the routed database at the sign-off's slow-corner RC (the via
resistances of the technology LEF, capacitance scaled by 1.12), where they
had used the kit's nominal rules with a tenth of the via resistance, and
CI proves the placed netlist with its spare cells equal to the RTL again
(section 10).

Runs 27 to 30 signed off the first layout of release 3.1 (routed DEF
5aeb22f8), made before fault 9 was mended (runs/18_release_3_1.rst,
runs/19_signoff_all.rst). The present layout (ad96064d) carries the mend:
run 32, the whole sign-off of ``signoff/fsw3.toml`` with ``--record`` on
the working build of commit 1471260, passed every check, and run 33,
``make signoff`` from a clean checkout of commit 10d5f9d, rebuilt it; its
``fsw3`` coverage check timed out while CI ran beside it, and the sign-off
command run again in that checkout passed (run 33b,
runs/20_lane_pairing.rst). Its figures against release 3.0:

===========================================  ===============  ===============
Figure                                       Release 3.0      Release 3.1
===========================================  ===============  ===============
Power on the workload, typical corner        60.06 mW         60.67 mW
Setup slack, slow corner                     +1.454 ns        +1.239 ns
Hold slack, every corner and mode            +0.039 ns        +0.013 ns
Shift-mode setup slack                       +16.656 ns       +16.688 ns
IR drop, worst rail                          0.169%           0.138%
Synthesized cells, placed cells              53,645, 69,452   53,524, 67,500
Clock gates                                  270              268
core_clk insertion and skew, slow RC         2.171, 0.549 ns  2.074, 0.580 ns
Coverage, lines and branches                 99.8%, 94.3%     99.8%, 94.3%
Mutants, all and control                     27/30, 18/20     26/30, 18/20
===========================================  ===============  ===============

The release 3.0 clock figures are those of its layout measured again at
the slow-corner RC. The worst hold path of release 3.1 runs from a write
data register of queue B into its bank 1 SRAM at the fast corner.

8 Closed items
==============

Closed in release 3.1 (runs 27 to 29, and runs 32 and 33 for fault 9): the
nine faults listed in section 7, each with a testbench case that fails
before its mend and passes on release 3.1, and for the transmit and lane resets the
crossing check, whose reset entries now name the synchronizer stages; the
specification's rules of lane alignment, resets, replay and control words
stated as built; the clock-tree and Gray-bus figures measured at the
sign-off's slow-corner RC; and CI's proof of its placed netlist against the
RTL, with a bad input.

Closed in release 3.0 (runs 24 to 26): the workload power at most 80 mW
(60.06 mW against 100.2 mW) with every other target and goal kept, by
clock gates on the groups that the register census picks; the review cases
J1 to J3 of its plan (design review, section 7), each covered by the
census, the locked testbench, the gate proof or the mutant check; the
check of the first replayed header after a release in the two-switch hold
runs, with a bad input that replays from ``next``; the spares that ran
short near the configuration registers in ECO 3, stated in specification
section 11.6.5; and the scan enable tree check, which now reaches every
enable pin through delay cells.

Closed in release 2.1 (runs 22 and 23): a link can be held down by
``LINK_HOLD`` while the other carries traffic (ECO 3, metal-only), with the
review cases H1 and H2 of its plan (design review, section 6), each covered
by bench runs, the two-switch testbench and sign-off goals; the parts of
G1 and G4 that needed a metal-only ECO, the spare check run on a layout
with used spares and its used-spare bad inputs; the hand-off bad inputs run
on the views of releases 2.0 and 2.1 as well as 1.0.

Closed in release 2.0 (runs 20 and 21): the setup slack that ECO 2 cost
(+1.366 ns against +0.785 ns in release 1.2), and the review cases G1 to G5
of its plan (design review, section 5), each covered by the spare check,
the spare table, run 20 or run 21, except the parts of G1 and G4 that need
a metal-only ECO.

Closed in release 1.2: a link that is up answers a far end that is down
(ECO 2), with the review cases F1 to F5 of its plan (doc/design_review.rst,
section 4), each covered by a bench run, the two-switch testbench or a
sign-off goal; the doubled ALIGN and IDLE words and the header dropped
behind an INIT_ACK, two defects of releases 1.0 and 1.1, are fixed in it.

Closed in release 1.1: a silent far end takes its link down (ECO 1), with
the review cases E1 to E5 of its plan (doc/design_review.rst, section 3),
each covered by a bench run or a sign-off check (runs/11_eco1_layout.rst,
runs/12_eco1_signoff.rst); ``make signoff`` and ``make release`` check the
prerequisites that the README lists before they start, and stop within
seconds naming a missing one.

Closed in release 1.0: the review cases C1 to C5 of the changed
architecture (runs/05_review_cases.rst, runs/08_closure.rst); the SRAM
read-data pins held to their Liberty limit of 64 fF without an exemption;
the IR drop fed at the crossings of the TopMetal2 grid that the integration
notes require of the chip (runs/07_ir_feeds.rst); the lane skew judged over
every register, capture registers included; bench checks for the mutant
survivors of run 04 (runs/06_mutants.rst); and the hand-off views with their
checks.

9 Open items
============

9.1 Release runs 18 and 19
--------------------------

A first release run (run 18) was stopped during the sign-off of release
1.0: ``fsw_eco2`` had no record yet, and the clean build had placed the
ECO 2 cells from other seeds than the working build, because the patch
script walked sets in an order that changed from run to run (fixed in
commit 02f7619). Run 19 rebuilt the three layouts to the routed DEF of runs
16 and 17e (SHA-256 cbff0397, a75c902f and 0a4b1bd8), so the figures of run
17e are those of the layout that the release run signed off, and its
figures equal them (runs/14_release_1_2.rst, runs 18 and 19).

9.2 Far ends of releases 1.0 and 1.1
------------------------------------

Against a far end of release 1.0 or 1.1, which answers nothing, a side of
any release that lost alignment still waits for the far end's periodic
ALIGN word: up to 399,360 cycles (3.47 ms) on an idle line, about 3,100
link words under load (doc/integration.rst, section 6). The earlier figure
of 789,504 cycles overlooked the doubled IDLE words of those releases.

Releases 1.0 and 1.1 keep their two defects as built: every periodic ALIGN
and every IDLE word is written twice, two cycles apart, and a replayed
header read right behind its INIT_ACK is dropped, about one realignment in
six, which costs a NACK round trip (specification section 3.10).

9.3 Size of the ECOs
--------------------

ECO 2 adds 4,117 cells and removes 2,781 against the plan's estimate of
about 30 flops and 150 to 250 gates. The change reaches the transmitter's
word selection and frame start, so 1,028 register, clock-gate and macro
inputs change, and the release 1.1 netlist, synthesized whole, matches the
new netlist's gates by structure only in small part. Of the 6,142 gates of
the new cones, nets of 2,720 were proved equal to layout nets and 3,045
gates were copied; repair of the new cells and nets added most of the rest.
Setup slack fell from +1.445 to +0.785 ns. A patch at a few internal nets,
found on simulated patterns (runs 17a to 17c), was smaller but never proved
equal, and is not used; ``scripts/eco_rectify.py`` keeps that search, and
``make eco2`` uses only its simulator (runs/14_release_1_2.rst, ECO stage).

ECO 1 adds 147 cells against the plan's estimate of 60 to 100. Of the 125
copied gates, 56 read only existing registers but were mapped by synthesis
to gates that release 1.0 does not hold; matching them by function rather
than by structure was not done (runs/11_eco1_layout.rst).

9.4 Port timing of the hand-off
-------------------------------

Of the 3,528 port timing figures of the hand-off, 3,049 differ between
releases 1.0 and 1.2, 2,895 by more than 1 ps. Outside the scan outputs the
largest change is 134.7 ps (``tx_data1[7]``, slow corner), and
``scan_out[1]`` moved by up to 393 ps in shift mode. Each release's models
are held to its own routed timing (doc/integration.rst, section 8;
doc/handoff.rst, section 8).

Of the 3,528 port timing figures of the hand-off, 2,393 differ between
releases 1.0 and 1.1, 195 by more than 1 ps and none by more than 30.1 ps.
The router moved wires of 366 nets against the 265 that the ECO script
touched, and the largest change, on ``loc_out_data[57]``, comes from its
register's output net, which lost 9.7 fF. Both releases' models are held to
their own routed timing (doc/integration.rst, section 7; doc/handoff.rst,
section 7).

The hand-off comparison's raised-hold case fails only part of the shifted
hold figures (doc/handoff.rst, sections 4 and 6).

9.5 Testbenches
---------------

The two-switch testbench reads internal state that both releases have
(link state, loss of alignment, frame words at the receiver) and
attributes each answer to a pair by arrival windows. It joins one link
pair, and the two lanes of a link share one clock. Its overrun and the
sign-off bench's are bursts of line-error words, because a lane at twice
the rate trips the RTL's skid assertion. The sign-off bench's far end of
release 1.1 rules writes its periodic ALIGN every 8 link words.

The detection figure at the pins of the mid-traffic cases bounds the
internal time from above and reads up to 1,024.73 cycles, by clock phases
that the pins cannot place. The goal judges the exact figure of run
handshake (specification section 12; runs/12_eco1_signoff.rst).

The testbench measured an ingress pass time from clock edges without
rounding. On seed 6 of the patched testbench a legal 34-cycle pass read as
just over 34 and failed, and the testbench of release 1.1 rounds it. The
release 1.0 testbench keeps the unrounded measure; sign-off runs seed 1,
and other seeds were not run on it.

9.6 What was not run
--------------------

The kit's extra DRC rules and its density rules were not run (``[decks]
extra_rules = false``, as a release of over 10,000 cells does), and no
metal fill is drawn. The IR drop assumes the chip's TopMetal2 grid of the
integration notes; the chip's own share was not computed
(doc/integration.rst, section 6.1).

9.7 Surviving mutants
---------------------

Five mutants of the sign-off's draw survive in all three releases, each
with its reason in runs/06_mutants.rst and specification section 12: two
counter bits that need 65,536 and 262,144 events (about 34 ms of line and
more) and a bench that drives only the ports; queue L's ``ready_busy`` of
region 1, and link B's ``frame_open`` in the trailer select, which change
no output in any cycle of any run; and link B's ``init_word``, which only
decides whether a time-out is counted in the cycle an INIT starts a replay,
where the specification allows either. The draw on the release 1.2 RTL put
only two mutants into ECO 2 logic, and no other seed was run.

9.8 Throughput margin
---------------------

The throughput margin is 0.01 cycle in releases 1.0 and 1.1 (58.99 against
59 cycles a frame) and 0.03 cycle in release 1.2 (58.97). The local egress
reads about 0.78 words a cycle while both links write queue L, as the bank
schedule gives (specification section 6.3).

9.9 Release 2.0
---------------

Run 20 signed off a working build with ``--record``, which the release
bars need (review case G5), and run 21 built release 2.0 from a clean
checkout to the same routed DEF and signed it off with the release bars.

The spares are 2.34% of the placed cells, not the 1.7% first estimated,
because every group holds five tie cells for the fanout limit of 8 and the
link logic took 22 link groups instead of about 12. The link units lie 214
to 931 um apart, so a group near one unit seldom counts for another. At
four of the six units (``u_align_b``, ``u_tx_b``, ``u_rx_a``, ``u_rx_b``)
the spares within 200 um hold exactly the 12 flops required, so a fix that
needs more flops at one of them must reach further.

The first metal-only ECO, ECO 3, was made in release 2.1 (section 9.10),
and the check ran on its layout with the ECO's ``SPARE_USED`` list.

The abstract of release 2.0 equals release 1.0's but for the antenna
figures of 273 of its 311 pins, which describe the nets behind the pins of
the new layout, so the release comparison leaves them out for a new layout
(``--new-layout``) and the chip must read them from the release 2.0 LEF.
The hold arc of ``loc_in_valid`` in the release 2.0 models stands 15 to 27
ps above the routed figure, on the safe side, because the layout tool,
which writes the models, times the a22oi_1 on that path 29 ps faster than
OpenSTA on the same parasitics. The port comparison lists that one figure
with an allowance of 30 ps on the safe side (hand-off views, section 9).

Every port timing figure of the hand-off differs from release 1.2, by up
to 896.1 ps in functional mode, and the mean arrival of ``core_clk`` at the
registers fell from 1.807 ns (release 1.0) to 1.590 ns at the slow corner
(integration notes, section 9). The chip must take the models and clock
figures of release 2.0. The hold slack of +0.041 ns (fast corner, a queue
SRAM's data input) is the smallest of the four releases.

9.10 Release 2.1
----------------

The other link keeps a frame on every VC within 59 cycles a frame while one
is held in the stated order, but only 0.03 cycle inside that limit (58.97 at
worst over seeds 1 to 5), and one credit loop after each configuration
packet it can stall once for up to about 120 cycles, because with a held
link its credit rests on queue L alone and the local egress sends a
configuration response first. The window from 5 us after the set packet
ran at 59.71 cycles a frame on seeds 2 and 5. The specification states the
stall and measures the rate from 10 us after the last packet
(specification section 3.11.1), and the bench reports both windows.

After a hold of more than 256 cycles the first word that the released side
writes is one IDLE word from a link that is down, and the frame that a hold
cuts gets no ABORT word. Both are stated in specification section 3.11 and
harmless to far ends of every release, but they differ from a link that
lost alignment by any other cause.

The testbench never filled the transmit FIFO beyond about 11 words, so the
drain was measured at up to 22 cycles against a bound of 36 derived for a
full FIFO. It does not hold a link against a far end of release 1.0, or
link B against one of release 1.1, nor for less than 36 cycles, and the
periodic ALIGN wait was measured under traffic (8,990 cycles), not on the
idle line of the 399,360-cycle bound. The bench's runs now take 46 s in
all, above the 40 s after which the sign-off command notes that gatesim and
mutants slow down. Of the 20 mutants of the ECO 3 lines, two (the hold
gate of ``wr_align`` and of ``wr_carries``) change only the transmitter's
bookkeeping, which the next words written overwrite, and are killed only by
a check of those registers in the two-switch testbench.

The protocol model's hold runs pass and its three must-fail variants fail
as expected, but a release that replays from ``next`` instead of ``base``
passes the model, since a NACK or the time-out resends the frames late, and
the testbench does not check the number of the first replayed header
either. On the three-word line the model checks each core reset only with
holds that start during its restart, and two holds and the answer rule
with a silent far end only on a two-word line (``formal/README.rst``,
section 2.6).

The ECO used 33 logic gates and 14 buffers against about 15 to 30 gates
planned, because each of the ten inputs that the hold clears costs an
inverter and a NOR2, and the hold nets of link A run about 1.5 mm. The
plan put the spare flops on a leaf of the register tree; every leaf drives
8 flops, so a spare buffer drives a leaf of their own from the level above,
which the frozen check lists as a change of the clock tree. Three spare
tie-high cells lost every load and stay in place unloaded. The spare check
does not compare orientation, which the base-layers check of the sign-off
holds, nor the fanout of the nets that a used spare joins, which the
sign-off electrical check holds.

CI took 32 minutes 24 seconds on a clean checkout of commit ab75722 beside
the release run (``ci: 4 passed, 0 failed``), above the 20 minutes aimed
at; the bench check of release 2.1, 1,253 s, is its longest step.

9.11 Release 3.0
----------------

Five mutants of the draw on the release 3.0 RTL survive (27 of 30 over all
modules, 18 of 20 in control logic, against 26 and 19 for release 2.1):
bit 14 of counter 8's high half, ``init_word`` and ``frame_open`` of link B
as in release 1.0, bit 18 of link B's replay counter in the read-back
(262,144 replays away; the whole select stuck at 0 is now caught by the
testbench and by the two-switch hold runs' replay counters), and a gate
enable of link B's transmitter stuck open beside its kept load enable,
which changes no output and which the sign-off proof did not decide
(runs/17_release_3_0.rst). The mutants of run 24 started beside the first
layout of the same sources, not before it. Branch coverage fell from 99.5%
to 94.3%, lines stay at 99.8%.

The gate of a register with an asynchronous reset opens on its load enable
or while the reset is asserted, not on the load enable alone, so that a
simulation that models the reset by its edge resets it. The proof reads
each such gate with the reset high. It proves the release 3.0 netlist
against the release 2.1 netlist, which the sign-off command proves against
the release 2.1 sources, and it does not check that the hold multiplexers
are kept. Writing it showed that the register-input prover of the ECOs
(``scripts/eco_distinguish.py``) compares neither the SRAMs' bus inputs,
nor clock and reset pins, nor output ports, and names the SRAM outputs
after synthesized nets, so the ECO 3 proof of release 2.1 may rest on
names that happen to match; the gate proof adds those points itself, and
the ECO 3 proof was not run again with them.

The census could not read the enable of ``entry_tag`` (168 flops), which is
gated on the union of its writes without a measured share, and it counts
nine pairs of equivalent flops as the netlist does. The sign-off power
takes 0.043 pJ a cycle for an idle scan flop's clock pin, twice the
Liberty's clock-pin table (0.021 pJ), so most of release 2.1's sequential
power was clock-pin power and the saving is larger than the plan's
estimate; the own idle-power script, on the same engine, agrees.

``tx_clk`` reaches its registers 0.58 ns later than in release 2.0 behind
the gates of the transmit FIFOs' read side, so the transmit outputs lose
0.70 ns of slack (+1.607 ns routed) and the hand-off port figures of the
transmit pins move by up to 1.20 ns against release 2.1. The IR drop rose
from 0.111% to 0.169% on VDD, within the block's 1.0%. The spare plan's
rules placed 77 groups (1,617 spares) in the new layout against 74 in
release 2.0.

9.12 Release 3.1
----------------

A new mutant of the draw survives: ``u_tx_b.state[0]`` stuck at 0 in the
compare that makes ``up_next`` for link B's receiver, so that link B drops
a replayed header right behind the INIT_ACK that makes it up and takes the
frame a NACK round trip later. The same fault written as link B's
``up_next`` held low survived every testbench run and both two-switch hold
runs, because no run measures the first frame after a realignment of link
B (the ``handshake`` run realigns link A). A case that realigns link B
under traffic and bounds its first frame by R + 120 would catch it. The
other five survivors are those of release 3.0, and branch coverage stays at
94.3%.

The testbench cases of release 3.1 depend on timing phases, and each sweeps
them. They were shown to fail on release 3.0 with seed 1 only.
``hold_at_nack`` breaks the old assertion in one or two of its 162 trials,
``restart_ack`` needs the far end's INIT two cycles behind its INIT_ACK,
which the link word timing gives in most cases, and ``nack_in_replay``
brought no NACK(next) without a replay after the ``errors`` run, so it
follows the ``ingress`` run. The INIT_ACK form of fault 2 is mended by the
same line but has no case of its own. The restart ack check is armed only
in its own case, and the INIT pairing count only over ``init_mark``.

A lane or transmit reset must now stay asserted for at least three
``core_clk`` cycles (26.1 ns). No testbench case checks a shorter pulse,
which can release the lane's own side before the core side has taken the
reset. For up to two core cycles after an assertion the own side is in
reset and the core side is not; every core register samples the crossing
on the same edge, which was argued from the RTL and not simulated with
delays. A lane that holds a stale ALIGN pair while the far end is down or
initializing (ALIGN words read 17.88 cycles apart) can still be paired one
ALIGN word off, at the cost of one more loss, and no case covers that.

A one-word slip of a lane on an up link is found only at the far end's
next ALIGN word, after up to 792,600 cycles on an idle line (specification
section 3.5). Meanwhile a garbled control word passes its CRC-8 about once
in 256, and its credit is then applied, which can stall a VC or draw credit
violations that are replayed, none lost. A latency probe of the ACK and
CREDIT bounds of specification section 4.4 saw the ``local`` run fail on
seeds 5 to 7 (local egress at 0.88 and 0.82 of the 0.95 limit, and no VC 0
frame to link B after back-pressure on seed 7); the sign-off bench runs
seed 1, and these seeds were not examined. The layout holds one
inverter that timing repair left without a load (listed in the spare
table), which draws only leakage; the flow does not remove such cells. IR
drop is 0.138% on VDD, within the block's 1.0%. Hold slack is +0.013 ns
(run 32), on a write data register of queue B into its SRAM at the fast
corner, against +0.043 ns on the first layout of release 3.1; it meets the
limit, with the 50 ps uncertainty, and leaves little margin. The runs took
175 s in the sign-off bench of run 32, over its 40 s guide, which slows
coverage, mutants and CI.

Fault 9 (lane pairing) stays in releases 1.0 to 3.0. There a lane reset
released inside an ALIGN link word drops the far end's control words
(counted at offset 3) until an ALIGN link word of the far end follows one of
them, and the link comes up later; no frame is lost. The case ``align_release`` releases
each reset at one point only, 1.5 ns after the lane clock edge before the
held-back first ALIGN word, on a quiet line; a release inside an ALIGN link
word that a frame follows at once is not run. Since fault 9's mend, a line
error in the second ALIGN word of an ALIGN link word drops the first
instead of writing a non-ALIGN entry, so the loss of alignment that it
brings comes with the lane's next entry, up to 256 cycles later on an idle
line, instead of at once; this follows from the RTL and was not
simulated.

``make signoff`` now builds and signs off all six releases and lays out
release 3.0 for the comparison. In run 33 the sign-off command's coverage
check of ``fsw3`` timed out (its build had not finished after 60 minutes)
while CI ran beside the chains; a CI run beside ``make signoff`` can so
fail a sign-off check, and the check passed when the command ran again in
the same checkout (runs/20_lane_pairing.rst). Run 33 took 16,790 s (4
hours 40 minutes) with CI of commit 1471260 beside it for 3,181 s. Run 30
took 13,366 s (3 hours 43 minutes),
since the release 2.x chain lays out release 3.0 only after its own
sign-off runs and the 1.x and 3.1 chains' four sign-off runs take turns on
one lock. CI of commit dbc86d0 on that machine, quiet, took 2,780 s (the
bench check 2,338 s, its runs 183 s), against about 1,650 s on the machine
before it; the cause was not examined. Run 30 ran without the release bars; ``make release`` of the
present tree was not run. The earlier releases' own open items above stand
as they were written; run 30 changed no layout and no figure of theirs.

10 Running
==========

The test command, which CI runs, is ``make ci``. It copies the release 3.1
sources (``make r3-src``) and then runs two steps side by side: the sign-off
command's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
checks on ``signoff/fsw3.toml`` (``make ci-function3``), and release 3.1
through synthesis, floorplan, grid, placement with scan stitching and the
spare cells, the floorplan, scan and spare check of that placement and
``signoff run --early`` on it (``make ci-release3``). Beside the check and
the early run, the equivalence checker proves the placed netlist with its
spare cells (``spares.v``, the netlist that the clock tree starts from)
equal to the RTL, with ``scan_en`` held low and the scan outputs taken off,
and ``make test-equivalence`` shows the proof failing on a copy in which
one gate that feeds a port register has the dual function. It ends with a
line ``ci: N passed, M failed`` of the two steps. Clock trees, routing,
every sign-off check of a layout and the own checks with their bad inputs
are left to ``make signoff``. CI of release 3.1 is given in
runs/18_release_3_1.rst. Earlier CI runs: 12 minutes 45 seconds on a clean
checkout of commit 4bdeee9 (release 3.0, quiet machine), 12 minutes 14
seconds on commit bf2d07e, 32 minutes 24 seconds on commit ab75722 beside a
release run.

``make signoff`` first installs the pinned Python packages (``make
python-packages``, section 11), checks the prerequisites of the README and
cleans the build. It then runs three chains side by side, each with its
own log in ``build/logs``. The release 1.x chain (``signoff-releases-1``,
8 threads) builds release 1.0 to GDS, ECO 1 on its routed database and ECO
2 on ECO 1's (``make gds eco eco2``), generates the supply feeds of each
and runs the sign-off command on ``signoff/fsw.toml``,
``signoff/fsw_eco1.toml`` and ``signoff/fsw_eco2.toml``, then the own
checks, hand-off views and their bad inputs of the three layouts, the ECO
proofs with their bad inputs and the two-switch runs of release 1.2. The
release 2.x chain (``signoff-release-2``, 6 threads) builds release 2.0 to
GDS and ECO 3 on its routed database (``make r2-gds eco3``), runs the
sign-off command on ``signoff/fsw2.toml`` and ``signoff/fsw_eco3.toml``,
the own checks, hand-off views and spare checks of both, the two-switch
hold runs and the ECO 3 mutants; it then lays out release 3.0 again
(``release-30-views``: ``make r30-gds r30-handoff``) and runs the release
3.1 cases on the release 3.0 RTL, which must fail (``make r31-before
test-reset-edge``). The release 3.1 chain (``signoff-release-3``, 6
threads) copies its sources, builds its layout to GDS (``make r3-gds``),
generates its supply feeds, runs the sign-off command on
``signoff/fsw3.toml``, its own checks, hand-off views and spare checks with
their bad inputs (``make r3-own-checks r3-handoff r3-test-handoff
r3-spare-checks test-scan-enable``), its mutants for the own benches
(``make r3-mutants``), the power with both links up and idle (``make
r3-idle-power``), the testbench cases of release 3.1 (``make r31-runs``),
the ``align_release`` case on its sources with the pairing of release 3.0,
which must fail (``make r31-pairing-before``), and the reset-edge check
(``make reset-edge``). The sign-off runs of the
1.x and 3.1 chains take turns on a lock, so that no more than two run at
once. Once all chains have ended, each release's views are compared with
those of the release before it (``make r2-compare-releases r2-port-changes
test-port-changes r21-compare-releases r21-port-changes
r3-compare-releases r3-port-changes``), the two-switch hold runs are made
on the release 3.1 sources (``make r3-two-switch-hold``) and the
prerequisites and package steps are given their bad inputs (``make
test-prerequisites test-python-packages``). ``make release`` does the same
with the release bars.

The gate proof of release 3.0 against release 2.1 (``make r30-synth
eco3-synth r3-gate-proof``) stays outside ``make signoff`` and CI; ``make
release`` at commit 4bdeee9 ran it (run 26).

Other targets: ``make synth floorplan pdn place cts global-route route
gds``, ``make eco`` and ``make eco2`` (stages rerun only when the content
of their inputs changes), ``make r2-synth r2-place r2-gds`` (release 2.0,
``R2_THREADS`` threads), ``make eco3-src eco3-synth eco3`` (release 2.1,
the same threads), ``make spare-table``, ``make test-spare-check`` and
``make test-spare-used`` (on the layout that ``LAYOUT_DEF`` names, the
last with the list that ``SPARE_USED`` names or a stand-in), ``make
picture``, ``make pin-table`` (the pin table of the integration notes),
``make power-feeds``, ``make model`` (the Murphi models, outside CI,
needing Debian's ``rumur``), ``make r3-src r3-synth r3-place r3-gds``
(release 3.1, ``R3_THREADS`` threads), ``make r30-src r30-synth r30-gds``
(release 3.0), ``make census power-budget
census-tables`` (the register census and its document, after ``make
signoff``), ``make path-classes`` (worst path of each class at the stages
that ``PATH_STAGES`` names, in ``FLOW_DIR``), ``make r21-idle-power``.

11 Folders of the repository
============================

==================  ================================================================
Folder              Contents
==================  ================================================================
rtl/                Verilog, one module per file (release 1.0)
eco/                patches of ECO 1 (release 1.1), ECO 2 (release 1.2) and ECO 3
                    (release 2.1): RTL, testbench and reference model; the first
                    two applied for release 2.0, all three for release 2.1
release3/           clock-gating patch of release 3.0, applied after the three ECO
                    patches, and the RTL and testbench patches of release 3.1
tb/, model/         self-checking testbench and transaction-level reference model
formal/             Murphi models of the link protocol and the replay loop
constraints/        SDC for the modes func and shift, pin order
flow/               floorplan, grid, scan, placement, spare cells, clock tree,
                    routing, ECO and hand-off scripts
scripts/            own checks, pictures, GDS merge, supply feeds, pin table, CI
                    steps
signoff/            sign-off configuration, locked limits, generated supply feeds
doc/                specification, interface, unit interfaces, integration notes,
                    hand-off views, design review, releases
runs/               table of runs and records
tests/two_switch/   testbench of two switches joined link to link
tests/power/        testbench of the routed netlist with both links up and idle
tests/cases/        bad inputs of the own checks
tools/              command lines and versions of the synthesis, layout, simulation
                    and equivalence tools
(top)               Makefile, README, design settings (``design.json``) and the
                    Python packages pinned for the project's scripts
                    (``python-requirements.txt``; ``make python-packages``
                    installs them with pip from PyPI into
                    ``build/python/<interpreter>``, which ``make clean`` keeps)
==================  ================================================================
