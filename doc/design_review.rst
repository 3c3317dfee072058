.. ------------------------------------------------------------------
.. design_review.rst  Findings of the plan reviews
.. ------------------------------------------------------------------

==================================
Funafuti-FSW: design review
==================================

1 Findings
==========

The plan was reviewed twice by reading it against the requirements, working
concrete cases through it. Each finding is listed below with its failing case,
severity, the fix taken (or the reason for none) and the testbench run,
assertion, model or flow run that covers it. Runs are named as in the
testbench's plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The credit window was shorter than the 7.0 us credit loop (13.7 frames),
       once regions were split between sources.
     - high
     - Every header and control word carries the credit of every VC, and
       NUM_VC is held to 4 or below. With the fixed shares of S4 and NUM_VC
       = 2 the credit is 8 frames per VC, 16 over both. One VC alone is capped
       at about 54% of line rate (C3), as the specification states.
     - workload (FIGURE frame_cycles), single_vc (single-VC rate against its credit)
   * - R2
     - A frame routed to another VC, or back to its arrival link, broke the
       credit count and lost frames.
     - high
     - A frame keeps its VC, and the table names only the port. Invalid and
       hairpin entries are acknowledged, discarded and counted.
     - config
   * - R3
     - Lanes of one link at opposite ppm extremes overflowed the elastic
       buffer after about 0.6 ms.
     - high
     - SKIP pairs at least every 2,048 lane words, dropped before the elastic
       buffer.
     - lane (phase 0 and 1, 2.06 ms together)
   * - R4
     - A reset of one domain alone left a stale Gray pointer across its
       crossing.
     - high
     - Each reset clears both sides of every crossing it touches, and a lane
       reset drops alignment.
     - reset
   * - R5
     - After a core reset alone the two ends' sequence numbers disagreed and
       the link could not recover.
     - medium
     - INIT and INIT_ACK with the restart flag (specification section 5.5).
     - reset, link protocol model
   * - R6
     - Local backpressure stops link-to-link traffic on the same VC.
     - medium
     - None in the structure, since a link receiver is never stalled. Stated in
       the specification and the integration notes.
     - local (loc_out_ready low for 20 us)
   * - R7
     - Local writes could starve a link reader of its queue's bank cycles.
     - high
     - Bank priority: link writes, link reader, local ingress, local egress.
     - local (no SKIP inside a transmitted frame)
   * - R8
     - In-order reads of two banks reached only 0.54 words per cycle.
     - medium
     - Read-ahead from either bank through a four-word reorder window.
     - local (60% to the local port)
   * - R9
     - A full transmit FIFO could push the first replayed word past cycle 8.
     - medium
     - link_tx stops frame words while fewer than three FIFO entries are free.
     - errors, replay-bound assertion, replay pipeline model, make replay-loop
   * - R10
     - The outline arithmetic was wrong, and the bands did not fit.
     - low
     - Bands recomputed. The outline is fixed from the synthesized area.
     - floorplan check at each landing
   * - S1
     - A replayed duplicate took a queue slot that was never promised, and could
       overwrite a committed frame.
     - high
     - Only an in-sequence frame with a promise of its region takes a slot. Any
       other frame is received without being stored.
     - timeout (replayed duplicates while the region is full)
   * - S2
     - A line error in a stand-alone ACK released frames that were not
       received.
     - high
     - Every control word carries a CRC-8 and is dropped on a mismatch. A
       header's ack and credit apply only after the frame's CRC passes.
     - errors (damaged ACK, CREDIT and IDLE words with frames in flight)
   * - S3
     - Link initialization lost or duplicated unacknowledged frames.
     - high
     - INIT and INIT_ACK carry the receiver's expected number, taken as a
       cumulative ACK. Only a core reset, flagged in INIT, restarts numbering.
     - reset (alignment lost with frames in flight), link protocol model
   * - S4
     - Slots promised to an idle link blocked the local port and slowed the
       other link.
     - high
     - Fixed shares in every region: half of queue L for each link, two slots
       of each link queue for the local ingress.
     - single_vc (link B idle)
   * - S5
     - Scan capture between clock roots had no hold check in either mode.
     - medium
     - The shift-mode constraints leave scan_en free and omit the functional
       crossing exceptions, so capture paths are timed on scan_clk.
     - sign-off slack in shift mode at every corner (run 04)
   * - A1
     - Later change, reviewed the same way. With the SRAM strips across the
       middle of the core as first planned, each strip spans 3,138 of 3,558 um
       and blocks Metal1 to Metal4, so about 3,000 to 3,800 nets had to cross
       it through three 40 um gaps with about 1,000 vertical tracks. Global
       routing overflowed by 145,954, and fencing the logic into bands made it
       worse.
     - high
     - The strips stand at the north and south core edges (north strip pins
       south, south strip pins north) with all logic in one region between
       them, and the lane pins pass through the north gaps in the same order.
       Queue and replay SRAM pins face the logic.
     - global route with no overflow, floorplan check at each landing
   * - A2
     - Later change. The plan puts the receive capture registers on a short
       branch of their lane's tree, but the requirements bound each lane
       domain's skew to 0.5 ns, and the short branch was 0.7 to 1.4 ns ahead
       of the lane's other registers.
     - medium
     - The skew bound is binding. The capture registers stand in the rows
       under their pins, and the clock-tree stage ends their branch only
       0.3 ns ahead of their lane's mean. The rest of the hold shortfall is
       repaired with delay cells on the data, which has about 4 ns of setup
       slack. The routed lead is smaller (case C5).
     - clock-tree report (own script), sign-off clocks check

2 Review of the changed architecture
====================================

The plan as changed after the first full pass (A1, A2 and the protocol fixes
of the second review) was reviewed again in the same way. Its findings are
listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The far end is up with base 250 and next 4 when a core reset clears
       our numbers. The ack 0 of our INIT, and of the ABORT after the reset,
       lies in its window and releases frames 250 to 255, which are never
       delivered.
     - high
     - Every control word sent while the restart flag is set carries restart,
       and its ack and credit are never applied (specification sections 4.4
       and 5.5).
     - handshake (a reset of either end with the window across 0), link
       protocol model (link_wrap)
   * - C2
     - With link A down, or its far end giving VC 0 no credit, a third local
       frame to link A VC 0 found the two-slot local share full, and its
       header waited with no limit. The whole ingress stopped, configuration
       packets included, until a core reset.
     - high
     - A waiting header is discarded and counted at once while its link is
       not up, and after ``TIMEOUT`` cycles while it is (specification
       section 7.1). The configuration response has a stated bound.
     - ingress (link B rate kept, response within 160 cycles)
   * - C3
     - A header's credit counts only at its frame's trailer, 0.54 us later,
       so the credit loop is 7.57 us (14.8 frames), not 7.0 us. The margin
       at NUM_VC = 2 falls to 1.2 frames, and one VC alone gets 54% of line
       rate, not 58%.
     - low
     - Loop, margin and single-VC figure restated in the specification
       (section 6.4) and the integration notes.
     - single_vc (6 us round trip, reverse line busy, share against 54%)
   * - C4
     - After a realignment at a 690-cycle round trip, the 21 INIT and INIT_ACK
       words that follow the first each restart a replay, 32 cycles apart, so
       no frame passes for a second round trip.
     - low
     - INIT only once the lanes are aligned, one replay for a run of INITs,
       and an INIT_ACK replays only as it brings the link up (section 5.5).
       First frame within R + 120 and R + d + 120 cycles (section 5.6).
     - handshake (switch realigning, far end initializing again)
   * - C5
     - The capture branches were said to end 0.30 to 0.39 ns ahead of their
       lane's mean while the worst lane skew was 0.206 ns, which cannot both
       hold for one layout.
     - medium
     - The capture lead was the clock-tree stage's figure with estimated
       parasitics. On the routed, extracted layout of run 04 it was 0.16 to
       0.18 ns. The clock report now lists each lane's capture registers
       against its other registers from the routed, extracted design, and
       the 0.5 ns lane bound is judged over all of them (run 10: lead 0.112
       to 0.297 ns, worst lane skew 0.329 ns). No change to the tree.
     - clock-tree report (own script) of run 10, sign-off clocks check

3 Review of ECO 1
=================

ECO 1 takes a link down when its far end falls silent behind SKIP words
(specification section 3.5, release 1.1). Its plan was reviewed in the same
way before any work, by reading it against the requirements and the
specification. The findings are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Both links up and idle. A count cleared only by ALIGN words would
       reach its end long before the far end's next ALIGN, which comes only
       after 3,072 words written, about 790,000 cycles (6.9 ms) on an idle
       line with an IDLE word every 257 cycles. Healthy links would drop and
       realign about every 8,900 cycles against a patched far end, and below
       about 70% of line rate under load.
     - high
     - The count is cleared by every link word read, ALIGN words included,
       and ``ALIGN_WATCH`` is 1,024 cycles, over three times the healthy gap
       of about 260 cycles that the IDLE rule gives. No transmitter change,
       so far ends of release 1.0 stay compatible.
     - every run (longest healthy gap at most 341 cycles, alignment losses only where caused), ingress (far ends 100 ppm slow, idle line and low load), ingress and timeout (silent far end in mid-traffic), sign-off goals of ``fsw_eco1`` (runs 12 and 14)
   * - E2
     - The new flops stitched into the chain that passes nearest the lane
       alignment could land in an rx_clk0 segment, adding two changes of
       clock root without lockup latches. In shift mode the rx_clk0 data
       would reach the new flop about 0.8 ns inside its hold window.
     - medium
     - The new flops are stitched between two core_clk flops of a core_clk
       segment, so that no change of root is added.
     - ``make eco-own-checks``, scan shift through every chain of the ECO netlist (run 16: chains 1 and 6 at 1,609 flops, no lockup latch added), sign-off shift-mode hold and crossings of ``fsw_eco1`` (runs 12 and 16)
   * - E3
     - The plan said every local frame for a link that is down is discarded
       at once. The ingress still takes frames into free slots of the local
       share and holds them, and only a header waiting at a full share is
       discarded at once (8'hA5), so a check written from the plan would
       miscount two frames per VC.
     - low
     - The plan states the release 1.0 rule unchanged.
     - ingress and timeout (two frames taken and held, one discarded at 8'hA5, held frames delivered after the far end resumes)
   * - E4
     - The margin argument was reversed (a slower core clock counts fewer
       cycles over the same gap), and a 13-bit count was said to end at
       8,192.
     - low
     - Superseded by E1's derivation from the IDLE interval, which both ends
       count in core cycles. The terminal count, 1,023 cycles after the last
       link word read, is stated.
     - handshake (read gaps of 1,022 cycles keep the link, 1,023 lose it; ``silent_detect_cycles`` 1,024)
   * - E5
     - The plan's replay-loop section claimed a spare cycle and a reserve for
       one pending control word, which the specification had removed.
     - low
     - The plan restated from the specification. No design change.
     - replay-loop assertion, and ``make eco-own-checks`` on the patched RTL (run 16: 54 replays, at most 8 cycles)

4 Review of ECO 2
=================

ECO 2 makes a link that is up answer a far end that is down with one ALIGN
word (specification sections 3.7 to 3.10, release 1.2). Its plan was
reviewed in the same way before any work, by reading it against the
requirements, the specification and the transmitter and lane alignment RTL.
The findings are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The transmitter builds each control word a cycle ahead, and the ALIGN
       and IDLE requests clear only a cycle after the write, so every
       periodic ALIGN and every IDLE is written twice. A doubled periodic
       ALIGN would read as a pair under the answer rule, and two switches of
       release 1.2 would exchange doubled answers without end.
     - high
     - A chosen ALIGN or IDLE is not chosen again in the cycle of its own
       write, the owed answer and the guard are taken when the ALIGN is
       taken, and the guard holds every ALIGN written while up. Pairs read
       less than 8 cycles apart draw no answer, so the doubled ALIGN of a far
       end of release 1.0 or 1.1 is ignored.
     - transmit-pin monitor in every run (``tx_rule_violations`` 0 on the patched RTL; 24 to 369 a run on the release 1.1 RTL), directed (far end of release 1.1 rules, no answer), ``make two-switch`` (ALIGN words counted, no doubled IDLE, no guard break), sign-off goal ``bench_max_tx_rule_violations`` of ``fsw_eco2`` (run 17e)
   * - F2
     - After every bring-up and realignment the side that is up still reads
       the far end's 32-cycle ALIGN words for up to a line delay and sends a
       few answers, so a goal of no answer while both sides are up fails in
       every two-switch run.
     - medium
     - The specification states the transient (section 3.7), and the goal
       counts only answers to a pair that the far end wrote while it was up.
     - every run (``answers_to_up_pairs`` 0), ``make two-switch`` (both switches up for four periodic ALIGN intervals and brought up together after core resets, every answer recorded with the far end's state), sign-off goal ``bench_max_answers_to_up_pairs`` (run 17e)
   * - F3
     - Taking the stretch of the 32-cycle ALIGN spacing from the healthy-gap
       table gives 44.2 cycles, beyond ``ALIGN_PAIR`` - 32, and widening
       ``ALIGN_PAIR`` to 80 leaves too little below ``ALIGN_GUARD``.
     - medium
     - The stretch is derived from the down side's own traffic (14.1 cycles)
       and the compression from the healthy-gap parts with a SKIP pair (45.2
       cycles), so ``ALIGN_PAIR`` = 64 and ``ALIGN_GUARD`` = 128 stay
       (section 3.8).
     - handshake (every down far end draws an answer, no up side does, far ends 100 ppm apart with 12 words of skew), ``make two-switch`` (clocks 100 ppm apart, 12 lane words of skew)
   * - F4
     - An owed answer that counted as a due ALIGN while its guard ran would
       hold back the header of an INIT replay by up to 128 cycles, putting
       the first frame toward an initializing side at about R + 237 cycles,
       over the bound of R + 120.
     - medium
     - An owed answer becomes an ALIGN request only once its guard has
       passed and holds back nothing before that.
     - handshake (first frames 766.6 and 1,440.8 cycles against 810 and 1,500), ``make two-switch`` (first frames toward and away after each realignment against section 5.6)
   * - F5
     - Line delays of up to R on each line model gave a round trip of 2R, twice
       the one for which the replay window and credit loop are sized, and a
       realignment near 2R + 300 against the bound of R + 300.
     - low
     - The two one-way delays together stay within R, one case nearly all on
       one line and one with none.
     - ``make two-switch`` (624 cycles on one line and one lane word on the other, and one lane word on each)

5 Review of release 2.0
=======================

Release 2.0 lays the function of release 1.2 out again from synthesis,
with spare cells for a metal-only ECO (specification section 11.6). Its
plan was reviewed in the same way before any work, by reading it against
the requirements, the floorplan, clock-tree, placement and ECO scripts, the
run records and the sign-off command's notes. No flow was run for the
review. The findings are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The planned pool of 70 groups, each with 2 flops, one XOR2 and 12
       other gates, put 2 to 4 groups within 200 um of any point, so 4 to 8
       flops and 2 to 4 XOR2. ECO 1 added 10 flops to each ``lane_align``
       and about 9 XOR-type cells for its count alone, so a change of that
       size would not fit within reach of one link, and one of ECO 2's
       size not in the whole block. The ECO script copies cones mapped onto
       the whole library, and most of the library's cell types have no
       spare.
     - high
     - Link groups placed from the cells of each link's lane alignment,
       transmitter and receiver give each of the six units at least 12
       flops, 10 XOR or XNOR and 60 other gates within 200 um, and every
       group gains an XNOR2. A change of ECO 2's size stays a base-layer
       ECO, and a metal-only ECO maps its patch onto the spare cell types
       only (specification section 11.6.4).
     - spare reach of the floorplan and scan check (``make
       r2-own-checks``, run 20: at least 12 flops, 12 XOR or XNOR and 66
       other gates at every unit, up to 18, 18 and 99 at ``u_tx_a``), the
       spare table (``make spare-table``, run 20: the same counts, 1,554
       spares in 74 groups), and the first metal-only ECO, ECO 3 of
       release 2.1 (runs 22 and 23): mapped onto the spare types only, it
       used 2 flops and 47 gates in 20 groups, and the unused spares still
       give every link unit at least 12 flops, 12 XOR or XNOR and 60 other
       gates within 200 um
   * - G2
     - The grid was drawn on the three-band floorplan that was given up
       before release 1.0. The built floorplan has one logic region between
       the SRAM strips (core y 211 to 974 um), so 42 of the 70 groups had
       nowhere to stand, the 28 left in two rows left cells 229 um from a
       group, and cells in the strip gaps, such as the capture registers
       and the ``core_clk`` mux, lay 209 um or more from any row.
     - medium
     - Three rows of 14 groups over the logic region (254 um pitch, 180 um
       at most from a group) and one group in each of the ten strip gaps.
       The planned change to the clock tree was withdrawn, and the tree
       keeps the structure of specification section 11.5.
     - spare coverage and places of the floorplan and scan check on the
       routed layout (run 20: 0 of 64,853 logic cells beyond 200 um, worst
       179.35 um, 52 grid and gap groups within 25 um of their targets)
   * - G3
     - Spare flops marked against every repair before the clock tree stop
       the tree builder, as the sign-off command's notes record.
     - medium
     - The spare gates, diodes, tie cells and tie nets are marked. The
       spare flops are only held in place (FIRM), with every input tied.
     - the release 2.0 clock-tree stage on the placement with spares
       (working build of commit b4f3a1f, 2,352 tree cells), the spare
       clock trees check (run 20: no input of an unused spare on any of
       2,409 clock nets), and the sign-off of run 20 (clocks 25 of 25 and
       slack 36 of 36 items passed)
   * - G4
     - The check requires every spare input on a tie net and no spare in a
       chain or a tree, and make runs the same checks on every ECO layout.
       A metal-only ECO that uses a spare flop puts its clock on a
       ``core_clk`` leaf, its reset on the core reset and its scan pins in
       a chain, and takes its gate inputs off the tie nets, so the check
       would fail on exactly the cells used.
     - medium
     - The tie, output, chain and tree rules apply to unused spares only.
       An ECO lists the spares that it used in the ``SPARE_USED`` file,
       which the check and the spare table read, and a used spare keeps
       its cell type and place, which that ECO's base-layers check holds.
     - ``make test-spare-check`` on the layout of run 20: a grid group
       moved by 150 um, a grid group missing, a column of three groups missing (2,071
       cells out of reach) and an unused spare input on a signal net each
       fail the check. On the release 2.1 layout of ECO 3 (runs 22 and
       23) the check passed with the ECO's ``SPARE_USED`` list of 49
       spares, which it holds to their cells and places and to being wired
       in, and ``make test-spare-used`` on that layout and list showed it
       failing on a used spare left out of the list, a listed spare of
       another cell, one moved, a line that it cannot read and a listed
       spare still on its ties.
   * - G5
     - The release bars need each configuration's record, and a release
       run cannot write one. Run 18 stopped for this on ``fsw_eco2``, and
       ``fsw2`` would stop the same way.
     - low
     - A whole sign-off of ``fsw2`` with ``--record`` on a working build
       comes before the first release run.
     - run 20, the whole sign-off of ``fsw2`` with ``--record`` on the
       working build of commit b4f3a1f (``SIGNOFF PASS fsw2: 30 passed``, 37 figures
       recorded), made before the first release run of release 2.0; run 21,
       ``make release`` of commit 9ad18ff, then compared ``fsw2`` with that
       record (39 of 39 items) and passed

6 Review of ECO 3
=================

ECO 3 adds a register that holds a link down (specification section 3.11,
release 2.1), made as a metal-only ECO on release 2.0 (specification
section 11.7). Its plan was reviewed in the same way before any work, by
reading it against the requirements, the specification, the release 1.2
RTL with both patches applied, the spare stage and the release 2.0 run
record. No fault was found in the metal-only implementation or its
budgets. The findings are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A link's credit for a VC is the smaller of its promises in the two
       queues that it can reach. At ``NUM_VC`` = 2 with every VC loaded
       and link A held, link B's frames for A fill its share of queue A
       (14 slots a region), which only link A drains, so B's credit for
       that VC falls to 0 for every destination. Rerouting afterwards does
       not free the committed frames, and link B runs on one VC, at most
       about 54% of line rate.
     - high
     - The hold is used in a stated order: reroute every VC-ID of the
       link, wait until its queue holds no frame of the other link (2,000
       cycles after the last route write, derived), then set the bit. The
       specification and the integration notes give the order and what
       happens when the bit is set first (specification section 3.11.1,
       integration notes section 10.1).
     - run ``single_vc`` of the testbench: the other link at line rate in
       the stated order (``hold_frame_cycles``, goal at most 59, over a
       window from 10 us after the last configuration packet), and with
       the bit set first the blocked VC (14 frames in the held queue, its
       credit 0, ``hold_blocked_vc_frames`` 0) and the local frames held
       and discarded (8'hA5); sign-off runs 22 and 23
   * - H2
     - A far end of release 1.1 takes its link down only after
       ``ALIGN_WATCH`` = 1,024 cycles without a link word, so after a
       shorter hold it is still up, never answers the held side's ALIGN
       words and makes it wait for its periodic ALIGN, up to 399,360
       cycles on an idle line. One configuration packet can hold a link
       for 3 cycles. A far end of release 1.0 never detects the hold.
     - medium
     - The specification states a minimum hold of 1,100 cycles and the
       release-to-up time against each far end: 2R + 395 cycles against
       release 1.2 or 2.x rules after any hold, 2R + 165 against release
       1.1 rules after the minimum hold, and the periodic ALIGN wait
       otherwise (specification sections 3.11.3 and 3.11.4). A hardware
       minimum would need an 11-bit count, more flops than the spares
       near the configuration registers.
     - runs ``handshake`` (holds of 42 to 3,000 cycles against release 1.2
       rules, ``hold_up_cycles`` at most 1,775) and ``directed`` (holds of
       1,101 and 3,001 cycles against release 1.1 rules,
       ``hold_up_cycles_r11`` at most 1,545, and a hold of 601 cycles that
       waits for the periodic ALIGN, ``hold_periodic_wait_cycles``);
       ``make two-switch-hold`` (holds of 6, 300 and 2,000 cycles between
       two switches of release 2.1); sign-off runs 22 and 23

7 Review of release 3.0
=======================

Release 3.0 adds clock gates to the function of release 2.1 on a new layout
(specification section 13). Its plan was read against the requirements, the
release 2.1 RTL, the release 1.0 netlist, the kit's typical Liberty, the
clock-tree script, the constraints and the sign-off reports of release 1.0
before any work, and three faults were found and fixed in the plan. The
findings are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The power estimate took the clock-pin energy of the non-scan flop
       and counted flops that release 2.1 already gates as ungated, so it
       promised about 74 mW where the gated groups of the plan give 78 to
       80 mW against the target of 80 mW.
     - high
     - A register census of release 2.1 with the enable share of every
       group on the workload fixes the gated groups by one rule (at least
       8 flops, enable high in under about 90% of the cycles, link data
       stages included), and the budget by group is taken from the
       per-instance power of the release 2.1 sign-off before the RTL
       (specification sections 13.1 and 13.5).
     - ``make census`` and ``make power-budget`` (235 groups, estimate
       61.96 mW); goal ``power_mw`` at most 80 in ``signoff/fsw3.toml``,
       sign-off runs 25 and 26
   * - J2
     - With one gate on a counter's count pulse and the hold multiplexer
       removed, the first count also loads the high half, and every
       counter reads 0x0001_0001 after one event.
     - medium
     - Two gates a counter, the low half and its carry flag on the count
       pulse and the high half on the pulse with the carry, with the load
       enables kept (specification section 13.2).
     - the locked testbench's counter reads in every run on RTL and
       netlists (sign-off ``bench`` and ``gatesim``, runs 24 to 26); the
       proof of the release 3.0 netlist against release 2.1 with each gate
       read as its load enable (``make r3-gate-proof``)
   * - J3
     - Removing the hold multiplexers lets a mutant that holds a gate open
       reload an entry in every cycle, which the proof cannot set aside,
       and rewriting the enable blocks redraws the mutants while the
       testbench is locked.
     - medium
     - Every load-enable block stays as written and each gate is added
       beside it on the same enable signal (specification section 13.3).
     - ``signoff run signoff/fsw3.toml --only lock,design,bench,coverage,mutants``
       on the release 3.0 RTL (run 24) and the mutants check of runs 25
       and 26
