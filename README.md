# Funafuti-FSW

Funafuti-FSW is the frame switch for two optical inter-satellite links of a
constellation router payload ASIC, on IHP SG13G2 with a 115 MHz core clock.
Each link arrives as two 8b/10b lanes of 2.5 Gbaud. The block checks and
retries 256-byte frames go-back-N from a 16-frame replay window, and switches
them by VC-ID through a 3x3, 64-bit crossbar into three output queues (link
A, link B and the local port), each in two 512x64 SRAM banks. It is one flat
level named `fsw`, with eight SRAMs and `NUM_VC` = 2 virtual channels per
link.

![Routed layout of release 1.2](doc/layout.png)

**Status: signed off, releases 1.0, 1.1 and 1.2.** `make release`, from a
clean checkout of commit 066a31b (run 19), rebuilt the three layouts and
ended in `SIGNOFF PASS fsw: 31 passed`, `SIGNOFF PASS fsw_eco1: 32 passed`
and `SIGNOFF PASS fsw_eco2: 32 passed` with the sign-off command's release
bars. The project's own checks on the three layouts, the hand-off views of
the three releases with their checks, the bad inputs of the ECO 2 proof and
the two-switch testbench passed after it, and the run ended with exit 0
after 2 hours 7 minutes 33 seconds on 8 threads (`runs/14_release_1_2.rst`).
Nothing is pending.

## Release 1.2

Release 1.2 is release 1.1 with ECO 2, built and signed off by run 17e from
commit 02f7619. In releases 1.0 and 1.1 a side that lost alignment waits for the
far end's next periodic ALIGN word, which a far end that stays up sends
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

The change is a second patch in `eco/` that `make eco2` applies to the copy
that ECO 1's patch made. The copy is synthesized by the release script,
and `flow/eco.tcl` edits the routed database of release 1.1, which `make
eco` still rebuilds unchanged. The register, clock-gate and macro inputs
whose function changes (1,028 of 12,920) are found by a proof of the
release 1.1 layout netlist against the new netlist, the nets of their new
cones that equal a layout net are proved so and reused, and only the rest is
copied, placed with every existing cell locked, repaired on its own cells
and nets, and routed incrementally. The routed netlist is then proved equal
to the new netlist at every register, clock-gate and macro input. The sign-off
configuration `signoff/fsw_eco2.toml` holds the same limits and supply feeds,
and its frozen check keeps the ports, pins, pin order, outline, placement
and clock tree of release 1.1 with the new flops and removed gates excepted
(`runs/14_release_1_2.rst`). The abstract, the pin order and the SDC are the
same files in all three releases (`doc/integration.rst`, section 8).

## Release 1.1

Release 1.1 is release 1.0 with ECO 1, built by run 16 from commit
1783be2. In release 1.0 a link stays up while its far end sends only SKIP
words, with no acknowledgments or credits, so its replay time-out fires
without end and local frames for it leave the ingress one time-out at a
time. In release 1.1 each link's lane alignment counts the core cycles since
its last link word read and loses alignment at `ALIGN_WATCH` = 1,024, which
is over three times the longest gap of a healthy far end (specification
section 3.6). The link then goes down, its alignment-loss counter counts
once, and it comes up through the handshake when the far end's words
return.

The change is a patch in `eco/`, RTL and testbench, that `make eco` applies
to a copy of the sources. The copy is synthesized by the release synthesis
script, and `flow/eco.tcl` edits the routed database of release 1.0, which
`make` still rebuilds unchanged: the changed registers' cones are copied in
where no existing gate computes the same, 18 dead gates are swept, the 20
new flops join two core_clk segments of scan chains 1 and 6 and the
clock, reset and scan-enable nets of their peers' trees nearest to them,
and the 147 new cells are placed with every existing cell locked and
routed incrementally. The first release run of the ECO (run 14) had joined
each new flop to the net of its nearest peer flop, which left wires of
about 450 um on a clock leaf and a reset net (clock slew 106.9 ps, core
reset recovery slack 2.50 ns); with the rule of commit 1783be2 they read
65.8 ps and 2.90 ns (`runs/13_release_1_1.rst`). Release 1.0 placed no spare cells, so the ECO changes the
base layers. The sign-off configuration `signoff/fsw_eco1.toml` holds the
same limits and supply feeds as release 1.0, and its frozen check keeps the
ports, pins, pin order, outline, placement and clock tree of release 1.0
with the new flops and removed gates excepted. The abstract, the pin order
and the SDC are the same files in both releases (`doc/integration.rst`,
section 7, and `doc/handoff.rst`, section 7).

## Release 1.0

Release 1.0 is the design of commit 5239b4b as run 10 built it: the RTL
with the fixes for cases C1, C2 and C4 of the review of the changed
architecture (`doc/design_review.rst`), its testbench with the lane test,
the constraints of both modes, the layout flow from synthesis to GDS, and
the hand-off views that `make handoff` writes from the routed database
(GDS, LEF abstract, Liberty for both modes at three corners, scan-inserted
netlist, SPEF at three corners, SDC of both modes, pin order and the
Gray-bus report), each read back by another tool and the models held to the
routed port timing (`doc/handoff.rst`). Chip integration is described in
`doc/integration.rst`. The same sources on later commits rebuild the same
layout (runs 14 and 16).

## Targets and results

The targets of the requirements and of ECOs 1 and 2 are listed against the
measured figures of run 16 (commit 1783be2) for releases 1.0 and 1.1 and of
run 17e (commit 02f7619) for release 1.2: the sign-off command on each
routed layout (slow corner 1.08 V 125 C with maximum RC, fast corner 1.32 V
-40 C with minimum RC, 5% OCV) and the project's own checks that `make
signoff` runs after it, run on the same layout.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|---|---|
| core_clk setup slack, 115 MHz, 3% uncertainty | >= 0 | +1.445 ns | +1.445 ns | +0.785 ns | sign-off `slack` |
| Hold slack, 50 ps uncertainty, every corner and mode | >= 0 | +0.045 ns | +0.047 ns | +0.052 ns | sign-off `slack` |
| Shift-mode setup slack, 25 MHz | >= 0 | +17.426 ns | +17.425 ns | +17.414 ns | sign-off `slack` |
| core_clk insertion, skew | 2.7, 0.6 ns | 1.893, 0.532 ns | 1.893, 0.532 ns | 1.935, 0.527 ns | `make clock-tree` |
| Lane clocks insertion, skew over all registers, capture registers included (worst lane) | 2.7, 0.5 ns | 1.609, 0.329 ns | 1.612, 0.330 ns | 1.652, 0.332 ns | `make clock-tree` |
| tx_clk insertion, skew | 2.7, 0.5 ns | 1.324, 0.036 ns | 1.324, 0.036 ns | 1.328, 0.037 ns | `make clock-tree` |
| Clock slew at the registers, typical corner | 150 ps | 53.0 ps | 65.8 ps | 79.3 ps | sign-off `clocks` |
| Gray-bus bit-to-bit spread, launch to first synchronizer (12 buses) | 1.0, 6.0 ns | 0.432, 1.010 ns | 0.432, 1.010 ns | 0.457, 1.010 ns | `make gray-bus` |
| Replay loop, NACK out of the elastic buffer to first replayed word in the FIFO | 8 cycles | 8 cycles (54 replays) | 8 cycles (54 replays) | 8 cycles (54 replays) | `make replay-loop`, RTL assertion |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 2.5% (block's share 1.0%) | 0.132% VDD, 0.106% VSS | 0.131% VDD, 0.106% VSS | 0.131% VDD, 0.106% VSS | sign-off `ir`, goal `ir_drop_pct` |
| Throughput, each link direction | 59 core cycles a frame | 58.99 | 58.99 | 58.97 | bench `workload`, goal `bench_frame_cycles` |
| Lane test, +/-100 ppm, 12 words of skew | no frame lost | none lost | none lost | none lost | bench `lane` (two phases) |
| Silent far end: cycles from the last link word read until the link is down | 1,024 | -- (stays up) | 1,024 (exact) | 1,024 (exact) | bench `handshake`, goal `bench_max_silent_detect_cycles` |
| Longest gap between link words of a healthy far end, every run | 341 (a third of `ALIGN_WATCH`) | -- | 258.5 cycles | 258.5 cycles | bench, goal `bench_max_healthy_gap_cycles` |
| Realignment with the far end up, loss to aligned again, R = 690 | R + 212 = 902 cycles | waits for the far end's periodic ALIGN | same | 797.7 cycles | bench `handshake`, goal `bench_max_realign_cycles` |
| Realignment between two switches, worst of 12 events, line delays 624 and 0 cycles | R + 212 | -- | 10,085 to 13,114 loaded, up to 398,243 idle | 807 and 152 cycles | `make two-switch`, `make two-switch-before` |
| ALIGN answers to a pair that the far end wrote while up, every run | 0 | -- | -- | 0 | bench, goal `bench_max_answers_to_up_pairs`; `make two-switch` |
| Transmitter rule violations at the pins (IDLE rule, ALIGN spacing and guard), every run | 0 | -- | 24 to 369 a run | 0 | bench monitor, goal `bench_max_tx_rule_violations` |
| Cells added by the ECO | twice the synthesized cone | -- | 147 (18 removed, limit 438) | 4,117 (2,781 removed, limit 12,348) | sign-off `frozen`, goal `cells_added` |
| Die area, outline fixed at RTL freeze | 4,328,500 um2 | 4,328,433 um2 | 4,328,433 um2 | 4,328,433 um2 | goal `die_area_um2` |
| Starting utilization | 52% | 52.1% | 52.2% | 52.2% | `make utilization` |
| Cells (planned 32,000): synthesized, placed | -- | 52,990, 65,125 | 53,064, 65,254 | 53,214, 66,590 | sign-off `size`, `placement` |
| Scan: chains shifted | 8 | 8 (1,599 to 1,600 flops) | 8 (1,599 to 1,609 flops) | 8 (1,599 to 1,623 flops) | `make scan-sim` |
| Four-state reset: no control output unknown | 0 | 0 (RTL and netlist) | 0 (RTL and netlist) | 0 (RTL and netlist) | `make reset-sim`, `make reset-sim-netlist` |
| Router DRC, kit DRC (main rules), LVS | 0 | 0, 0, pass | 0, 0, pass | 0, 0, pass | sign-off `routing`, `drc`, `lvs` |
| SRAM read-data load | 64 fF | 9.7 fF worst (typical corner) | 9.7 fF worst (typical corner) | 9.7 fF worst (typical corner) | sign-off `electrical`, no exemption |
| Coverage, lines and branches | 90% | 99.6%, 99.3% | 99.6%, 99.3% | 99.8%, 99.5% | sign-off `coverage` |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 / 19 of 20 | 26 of 30 / 19 of 20 | 26 of 30 / 19 of 20 | sign-off `mutants` |
| Power (workload, typical corner) | -- | 103.3 mW | 103.2 mW | 104.4 mW | sign-off `power` |

The release 1.1 figures of the two ECO 2 rows come from the same testbenches
run on the release 1.1 sources (`runs/14_release_1_2.rst`).

## Closed and open

Closed in release 1.2: a link that is up answers a far end that is down
(ECO 2), with the review cases F1 to F5 of its plan (`doc/design_review.rst`,
section 4), each covered by a bench run, the two-switch testbench or a
sign-off goal; the doubled ALIGN and IDLE words and the header dropped
behind an INIT_ACK, two defects of releases 1.0 and 1.1, are fixed in it.
Closed in release 1.1: a silent far end takes its link down (ECO 1), with
the review cases E1 to E5 of its plan (`doc/design_review.rst`, section 3),
each covered by a bench run or a sign-off check (`runs/11_eco1_layout.rst`,
`runs/12_eco1_signoff.rst`); `make signoff` and `make release` check the
prerequisites that this README lists before they start, and stop within
seconds naming a missing one. Closed in release 1.0: the review cases C1 to
C5 of the changed architecture (`runs/05_review_cases.rst`,
`runs/08_closure.rst`); the SRAM read-data pins held to their Liberty limit
of 64 fF without an exemption; the IR drop fed at the crossings of the
TopMetal2 grid that the integration notes require of the chip
(`runs/07_ir_feeds.rst`); the lane skew judged over every register, capture
registers included; bench checks for the mutant survivors of run 04
(`runs/06_mutants.rst`); and the hand-off views with their checks.

Open:

- A first release run (run 18) was stopped during the sign-off of release 1.0: `fsw_eco2` had no
  record yet, and the clean build had placed the ECO 2 cells from other
  seeds than the working build, because the patch script walked sets in an
  order that changed from run to run (fixed in commit 02f7619). Run 19
  rebuilt the three layouts to the routed DEF of runs 16 and 17e (SHA-256
  cbff0397, a75c902f and 0a4b1bd8), so the figures of run 17e are those of
  the layout that the release run signed off, and its figures equal them.
- Against a far end of release 1.0 or 1.1, which answers nothing, a side of
  any release that lost alignment still waits for the far end's periodic
  ALIGN word: up to 399,360 cycles (3.47 ms) on an idle line, about 3,100
  link words under load (integration notes, section 6). The earlier figure
  of 789,504 cycles overlooked the doubled IDLE words of those releases.
- Releases 1.0 and 1.1 keep their two defects as built: every periodic ALIGN
  and every IDLE word is written twice, two cycles apart, and a replayed
  header read right behind its INIT_ACK is dropped, about one realignment in
  six, which costs a NACK round trip (specification section 3.10).
- ECO 2 adds 4,117 cells and removes 2,781 against the plan's estimate of
  about 30 flops and 150 to 250 gates. The change reaches the transmitter's
  word selection and frame start, so 1,028 register, clock-gate and macro
  inputs change, and the release 1.1 netlist, synthesized whole, matches
  the new netlist's gates by structure only in small part. Of the 6,142
  gates of the new cones, nets of 2,720 were proved equal to layout nets and
  3,045 gates were copied; repair of the new cells and nets added most of
  the rest. Setup slack fell from +1.445 to +0.785 ns. A patch at a few
  internal nets, found on simulated patterns (runs 17a to 17c), was smaller
  but never proved equal, and is not used; `scripts/eco_rectify.py` keeps
  that search, and `make eco2` uses only its simulator.
- Of the 3,528 port timing figures of the hand-off, 3,049 differ between
  releases 1.0 and 1.2, 2,895 by more than 1 ps. Outside the scan outputs
  the largest change is 134.7 ps (`tx_data1[7]`, slow corner), and
  `scan_out[1]` moved by up to 393 ps in shift mode. Each release's models
  are held to its own routed timing.
- The two-switch testbench reads internal state that both releases have
  (link state, loss of alignment, frame words at the receiver) and
  attributes each answer to a pair by arrival windows. It joins one link
  pair, and the two lanes of a link share one clock. Its overrun and the
  sign-off bench's are bursts of line-error words, because a lane at twice
  the rate trips the RTL's skid assertion. The sign-off bench's far end of
  release 1.1 rules writes its periodic ALIGN every 8 link words.
- ECO 1 adds 147 cells against the plan's estimate of 60 to 100. Of the
  125 copied gates, 56 read only existing registers but were mapped by
  synthesis to gates that release 1.0 does not hold; matching them by
  function rather than by structure was not done (`runs/11_eco1_layout.rst`).
- The detection figure at the pins of the mid-traffic cases bounds the
  internal time from above and reads up to 1,024.73 cycles, by clock phases
  that the pins cannot place. The goal judges the exact figure of run
  handshake (specification section 12).
- Of the 3,528 port timing figures of the hand-off, 2,393 differ between
  releases 1.0 and 1.1, 195 by more than 1 ps and none by more than 30.1 ps. The
  router moved wires of 366 nets against the 265 that the ECO script
  touched, and the largest change, on `loc_out_data[57]`, comes from its
  register's output net, which lost 9.7 fF. Both releases' models are held
  to their own routed timing.
- The kit's extra DRC rules and its density rules were not run
  (`[decks] extra_rules = false`, as a release of over 10,000 cells does),
  and no metal fill is drawn.
- The IR drop assumes the chip's TopMetal2 grid of the integration notes;
  the chip's own share was not computed.
- Five mutants of the sign-off's draw survive in all three releases, each with
  its reason in `runs/06_mutants.rst` and specification section 12: two
  counter bits that need 65,536 and 262,144 events (about 34 ms of line and
  more) and a bench that drives only the ports; queue L's `ready_busy` of
  region 1, and link B's `frame_open` in the trailer select, which change no
  output in any cycle of any run; and link B's `init_word`, which only
  decides whether a time-out is counted in the cycle an INIT starts a
  replay, where the specification allows either. The draw on the release
  1.2 RTL put only two mutants into ECO 2 logic, and no other seed was run.
- The throughput margin is 0.01 cycle in releases 1.0 and 1.1 (58.99 against
  59 cycles a frame) and 0.03 cycle in release 1.2 (58.97).
  The local egress reads about 0.78 words a cycle while both links write
  queue L, as the bank schedule gives (specification section 6.3).
- The testbench measured an ingress pass time from clock edges without
  rounding. On seed 6 of the patched testbench a legal 34-cycle pass read as
  just over 34 and failed, and the testbench of release 1.1 rounds it. The
  release 1.0 testbench keeps the unrounded measure; sign-off runs seed 1,
  and other seeds were not run on it.
- The hand-off comparison's raised-hold case fails only part of the shifted
  hold figures (`doc/handoff.rst`, section 6).

## Running

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks of the three releases side
by side, each with its own output folder (`lock`, `design`, `bench`,
`coverage`, `mutants` of release 1.0, and `lock`, `design`, `bench` of
`signoff/fsw_eco1.toml` and `signoff/fsw_eco2.toml` on the patched copies of
the sources), then synthesis, floorplan, power grid and placement with scan
stitching, the shift-mode timing, the floorplan and scan check and its
expected failure on a turned SRAM, `signoff run --early` on the placed DEF,
the equivalence proof of the placed netlist against the RTL, and the
project's own checks that need no clock tree, each with its bad input. It
ends with a line `ci: N passed, M failed`; on this machine it took 13
minutes 58 seconds on a clean checkout of commit 066a31b, with `ci: 3
passed, 0 failed` (later commits change only the documents).

`make signoff` first checks the prerequisites below, then rebuilds release
1.0 from a clean build to GDS, runs ECO 1 on its routed database (`make
eco`) and ECO 2 on that of release 1.1 (`make eco2`), generates the supply
feeds of the three layouts again, and runs the sign-off command on
`signoff/fsw.toml`, `signoff/fsw_eco1.toml` and `signoff/fsw_eco2.toml`.
It then runs the project's own checks on the three layouts (`make
own-checks`, `make eco-own-checks`, `make eco2-own-checks`, with `make
test-own-checks` showing each fail on a bad input), the hand-off views of
the three releases with their checks (`make handoff test-handoff`, `make
eco-handoff test-compare-releases`, `make eco2-handoff`), the bad inputs of
the ECO 2 proof (`make test-eco-proof`, `make test-eco-rectify`) and the
two-switch testbench (`make two-switch two-switch-before
test-two-switch`). `make release` does the same with the release bars. Run
16, for two releases, took 88 minutes 27 seconds on 8 threads.

Other targets: `make synth floorplan pdn place cts global-route route gds`,
`make eco` and `make eco2` (stages rerun only when the content of their
inputs changes), `make picture`, `make pin-table` (the pin table of the
integration notes), `make power-feeds`, `make model` (the Murphi models,
outside CI, needing Debian's `rumur`).

Needed on the machine: the `signoff` command (the project's sign-off), the
tools listed in [tools/README.rst](tools/README.rst), OpenROAD, Verilator,
Yosys with ABC (`yosys-abc`, for the ECO 2 proofs), KLayout, the Python
package gdstk (`pip install gdstk`, for the hand-off GDS check) and the IHP
SG13G2 PDK in `$PDK_ROOT` with OpenROAD flow scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file (release 1.0) |
| eco/ | patches of ECO 1 (release 1.1) and ECO 2 (release 1.2): RTL, testbench and reference model |
| tb/, model/ | self-checking testbench and transaction-level reference model |
| formal/ | Murphi models of the link protocol and the replay loop |
| constraints/ | SDC for the modes func and shift, pin order |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, ECO and hand-off scripts |
| scripts/ | own checks, pictures, GDS merge, supply feeds, pin table, CI steps |
| signoff/ | sign-off configuration, locked limits, generated supply feeds |
| doc/ | specification, interface, unit interfaces, integration notes, hand-off views, design review |
| runs/ | table of runs and records |
| tests/two_switch/ | testbench of two switches joined link to link |
| tests/cases/ | bad inputs of the own checks |
| tools/ | command lines and versions of the synthesis, layout, simulation and equivalence tools |
