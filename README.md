# Funafuti-FSW

Funafuti-FSW is the frame switch for two optical inter-satellite links of a
constellation router payload ASIC, on IHP SG13G2 with a 115 MHz core clock.
Each link arrives as two 8b/10b lanes of 2.5 Gbaud. The block checks and
retries 256-byte frames go-back-N from a 16-frame replay window, and switches
them by VC-ID through a 3x3, 64-bit crossbar into three output queues (link
A, link B and the local port), each in two 512x64 SRAM banks. It is one flat
level named `fsw`, with eight SRAMs and `NUM_VC` = 2 virtual channels per
link.

![Routed layout of release 3.1](doc/layout.png)

**Status: release 3.1 signed off with the lane pairing mend, and releases
1.0 to 2.1 with it.** `make signoff`, from a clean checkout of commit
10d5f9d (run 33), rebuilt all seven layouts, release 3.1 anew with the mend
(routed DEF ad96064d, as in run 32) and the others as in runs 26 and 29,
and ended in `SIGNOFF PASS` for `fsw` 30, `fsw_eco1` 31, `fsw_eco2`
31, `fsw2` 30 and `fsw_eco3` 31 passed (`lock` not applicable in a
checkout outside the work folder) and passed every own check with its bad
inputs, but its `fsw3` run failed `coverage` alone: the coverage build had
not finished after 60 minutes while CI ran beside it, and the target ended
with exit 2 after 16,790 s (4 hours 40 minutes). The sign-off command, run again on
`signoff/fsw3.toml` in the same checkout and build once CI had ended,
ended in `SIGNOFF PASS fsw3: 30 passed`, `record` 57 of 57, with the figures of run 32 (run 33b, `runs/20_lane_pairing.rst`). The
release bars were last applied by `make release` of commit b78c320 to the
first layout of release 3.1 (run 29) and of commit 4bdeee9 to releases 1.0
to 3.0 (run 26); `make release` of the present tree was not run. Later
commits change only documents. The open items are listed below.

## Releases (how each was made and what it closed: `doc/releases.rst`, 1 to 7)

- **3.1** (current, release commit 10d5f9d, run 33; figures of run 32 on
  the same layout): release 3.0 with nine faults mended and laid out anew
  with the same place, abstract, constraints and spare plan. A NACK taken
  without a replay no longer skips a frame, the word after the adopting
  INIT_ACK carries the adopted ack, a waiting ALIGN pair is dropped after
  16 cycles with the other lane empty so that a quiet line realigns once,
  the lane and transmit resets reach the core side through a three-stage
  synchronizer (assert each for at least three `core_clk` cycles), offset
  7 counts only time-outs that start a replay, no control word stands
  between an ABORT and its replay, the 32-cycle ALIGN and INIT requests end
  with their state, the replay-bound assertion ends on `LINK_HOLD`, and a
  lane pairs two ALIGN words or two other words, so that a lane reset
  released inside an ALIGN link word no longer puts the lane a word out of
  phase and drops the far end's control words (`doc/releases.rst`, section
  7). Each fault has a testbench case that fails before its mend. Workload
  power 60.67 mW, 24.0 mW with both links up and idle (own script), setup
  +1.239 ns, hold +0.013 ns. The LEF, pin order and SDC are release 3.0's.
- **3.0** (release commit 4bdeee9, run 26; figures of run 25 on
  the same layout): the release 2.1 function with 228 clock gates, laid out
  anew for a later tape-out with the place, abstract, constraints and spare
  plan of release 2.0 (specification section 13). A register census of
  release 2.1 picked every group of at least 8 flops whose load enable is
  high in under 90% of the workload's cycles: elastic-buffer and transmit
  FIFO entries, counter halves, VC settings and `TIMEOUT`, the link data
  stages and the load-enabled registers of the links, queues and local port.
  Each gate stands beside its group's unchanged load-enable block, so the
  locked testbench of release 2.1 measures it unchanged. Workload power
  60.06 mW against 100.2 mW (target at most 80), 23.4 mW with both links up
  and idle (own script), setup +1.454 ns, hold +0.039 ns. The LEF (but for
  pin antenna figures), pin order and SDC equal release 2.1's; the netlist,
  GDS, Liberty, SPEF and spare table are new (`doc/integration.rst`,
  section 11).
- **2.1** (commit ab75722, run 23; figures of run 22, equal in run 23): release 2.0
  with ECO 3, a register `LINK_HOLD` (8'h53) that holds one link down while
  the other carries traffic (specification section 3.11), made as a
  metal-only ECO on the release 2.0 layout: 49 spare cells wired in (2
  flops, 33 gates, 14 buffers), 138 nets routed again, no cell added, moved
  or resized, setup and hold as in release 2.0. The software must reroute
  the link, wait 2,000 cycles and then hold it, and hold at least 1,100
  cycles against a far end of release 1.1 (`doc/integration.rst`, section
  10). The LEF, pin order and SDC equal release 2.0's; the Liberty, SPEF and
  spare table are new.
- **2.0** (commit 9ad18ff, run 21; figures of run 20): the release
  1.2 function laid out again from synthesis for the next tape-out, with the
  outline, pins, SRAM places, grid, supply feeds and constraints of release
  1.0 and 1,554 spare cells in 74 groups for a
  metal-only ECO (specification section 11.6). The spares are 2.34% of the
  placed cells, not the 1.7% first estimated, because a group needs five tie
  cells for the kit's fanout limit of 8 and the link units lie far apart, and
  neither the synthesized size, the `cells` limit nor the starting
  utilization counts them. A metal-only ECO can take a change of ECO 1's size
  in each link, not one of ECO 2's, which stays a base-layer ECO. Setup slack
  is +1.366 ns against release 1.0's +1.445 ns, both on an SRAM read path.
  The LEF equals release 1.0's but for its pins' antenna figures, and the
  Liberty, SPEF and spare table are new (`doc/integration.rst`, section 9).
- **1.0**: the design of commit 5239b4b as run 10 built it, with the fixes for
  review cases C1, C2 and C4 (`doc/design_review.rst`) and the hand-off views
  (`doc/handoff.rst`); later commits rebuild the same layout (runs 14 and 16).
- **1.1**: release 1.0 with ECO 1, built by run 16 from commit 1783be2. A
  link whose far end falls silent behind SKIP words goes down 1,024 core
  cycles (`ALIGN_WATCH`) after its last link word read (specification
  section 3.6). The ECO edits the routed layout of release 1.0, which had
  no spare cells: 147 cells added, 18 removed.
- **1.2**: release 1.1 with ECO 2, built and signed off by run 17e from
  commit 02f7619. A link that is up answers a far end that is down with one
  ALIGN word, so a side of release 1.2 facing one of release 1.2 aligns
  again within R + 212 cycles (902 cycles, 7.8 us, at R = 690), not up to
  399,360 cycles (3.47 ms) on an idle line. Each periodic ALIGN and IDLE is
  written once, and a replayed header right behind an INIT_ACK is taken
  (specification sections 3.7 to 3.10). The ECO edits the routed layout of
  release 1.1: 4,117 cells added, 2,781 removed; no port, register or
  counter is added.
## Targets and results

The targets of the requirements and of ECOs 1 to 3, one column per release,
with the figures of run 16 (commit 1783be2) for 1.0 and 1.1, of run 17e
(commit 02f7619) for 1.2, of run 20 (working build of commit b4f3a1f,
equal in run 21) for 2.0, of run 22 (working build of commit c584477,
the layout of run 23) for 2.1, of run 25 (working build of commit
cea9b86, the layout of run 26) for 3.0 and of run 32 (working build of
commit 1471260, the layout of run 33) with its own checks for 3.1: the sign-off command on each routed layout (slow
corner 1.08 V 125 C, fast corner 1.32 V -40 C, 5% OCV) and the own checks
that `make signoff` runs on the same layout after it. The clock-tree and
Gray-bus figures of 3.1 are taken at the sign-off's slow-corner RC, those of
the earlier columns at the kit's nominal RC (3.0 at slow-corner RC: core_clk
2.171, 0.549 ns; lanes 2.077, 0.426 ns; tx_clk 1.642, 0.074 ns; Gray 0.280,
1.152 ns).

| Target | Limit | 1.0 | 1.1 | 1.2 | 2.0 | 2.1 | 3.0 | 3.1 | Source |
|---|---|---|---|---|---|---|---|---|---|
| core_clk setup slack, 115 MHz, 3% uncertainty | >= 0 | +1.445 ns | +1.445 ns | +0.785 ns | +1.366 ns | +1.366 ns | +1.454 ns | +1.239 ns | sign-off `slack` |
| Hold slack, 50 ps uncertainty, every corner and mode | >= 0 | +0.045 ns | +0.047 ns | +0.052 ns | +0.041 ns | +0.041 ns | +0.039 ns | +0.013 ns | sign-off `slack` |
| Shift-mode setup slack, 25 MHz | >= 0 | +17.426 ns | +17.425 ns | +17.414 ns | +17.081 ns | +17.081 ns | +16.656 ns | +16.688 ns | sign-off `slack` |
| core_clk insertion, skew | 2.7, 0.6 ns | 1.893, 0.532 ns | 1.893, 0.532 ns | 1.935, 0.527 ns | 1.655, 0.491 ns | 1.655, 0.491 ns | 2.041, 0.528 ns | 2.074, 0.580 ns (slow RC) | `make clock-tree` |
| Lane clocks insertion, skew over all registers, capture registers included (worst lane) | 2.7, 0.5 ns | 1.609, 0.329 ns | 1.612, 0.330 ns | 1.652, 0.332 ns | 1.879, 0.248 ns | 1.884, 0.253 ns | 1.995, 0.360 ns | 2.172, 0.453 ns (slow RC) | `make clock-tree` |
| tx_clk insertion, skew | 2.7, 0.5 ns | 1.324, 0.036 ns | 1.324, 0.036 ns | 1.328, 0.037 ns | 0.990, 0.038 ns | 0.990, 0.038 ns | 1.569, 0.100 ns | 1.599, 0.097 ns (slow RC) | `make clock-tree` |
| Clock slew at the registers, typical corner | 150 ps | 53.0 ps | 65.8 ps | 79.3 ps | 64.1 ps | 64.1 ps | 66.5 ps | 57.6 ps | sign-off `clocks` |
| Gray-bus bit-to-bit spread, launch to first synchronizer (12 buses) | 1.0, 6.0 ns | 0.432, 1.010 ns | 0.432, 1.010 ns | 0.457, 1.010 ns | 0.150, 0.814 ns | 0.150, 0.814 ns | 0.251, 1.137 ns | 0.330, 1.004 ns (slow RC) | `make gray-bus` |
| Replay loop, NACK out of the elastic buffer to first replayed word in the FIFO | 8 cycles | 8 cycles (54 replays) | 8 cycles (54 replays) | 8 cycles (54 replays) | 8 cycles (54 replays) | 8 cycles (54 replays) | 8 cycles (55 replays) | 8 cycles (55 replays) | `make replay-loop`, RTL assertion |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 2.5% (block's share 1.0%) | 0.132% VDD, 0.106% VSS | 0.131% VDD, 0.106% VSS | 0.131% VDD, 0.106% VSS | 0.111% VDD, 0.108% VSS | 0.111% VDD, 0.108% VSS | 0.169% VDD, 0.111% VSS | 0.138% VDD, 0.119% VSS | sign-off `ir`, goal `ir_drop_pct` |
| Throughput, each link direction | 59 core cycles a frame | 58.99 | 58.99 | 58.97 | 58.97 | 58.97 | 58.97 | 58.97 | bench `workload`, goal `bench_frame_cycles` |
| Lane test, +/-100 ppm, 12 words of skew | no frame lost | none lost | none lost | none lost | none lost | none lost | none lost | none lost | bench `lane` (two phases) |
| Silent far end: cycles from the last link word read until the link is down | 1,024 | -- (stays up) | 1,024 (exact) | 1,024 (exact) | 1,024 (exact) | 1,024 (exact) | 1,024 (exact) | 1,024 (exact) | bench `handshake`, goal `bench_max_silent_detect_cycles` |
| Longest gap between link words of a healthy far end, every run | 341 (a third of `ALIGN_WATCH`) | -- | 258.5 cycles | 258.5 cycles | 258.5 cycles | 256.7 cycles | 256.7 cycles | 256.7 cycles | bench, goal `bench_max_healthy_gap_cycles` |
| Realignment with the far end up, loss to aligned again, R = 690 | R + 212 = 902 cycles | waits for the far end's periodic ALIGN | same | 797.7 cycles | 797.7 cycles | 797.7 cycles | 797.7 cycles | 797.2 cycles | bench `handshake`, goal `bench_max_realign_cycles` |
| Lane reset or one-word slip on a quiet line (R = 80): losses per event, cycles to aligned and to up | 1; R + 212 = 292, 2R + 332 = 492 | -- | -- | -- | -- | -- | 2 or more losses in many resets and every slip (run 27c) | 1; 152, 251 (resets), 156, 255 (slips) | bench `config` (`lane_reset`, `lane_slip`) |
| Lane reset released in the word time before the first ALIGN word of an ALIGN link word, quiet line (16 releases): control words dropped (offset 3), losses, cycles to up | 0; 1; 2R + 332 = 492 | not run | not run | not run | not run | not run | fails on its second loss (fault 3) | 0; 1; 247.4 | bench `config` (`align_release`), `make r31-pairing-before` |
| Realignment between two switches, worst of 12 events, line delays 624 and 0 cycles | R + 212 | -- | 10,085 to 13,114 loaded, up to 398,243 idle | 807 and 152 cycles | as 1.2 (same RTL) | as 1.2 (ECO 3 idle) | as 2.1 (same function), not run | not run | `make two-switch`, `make two-switch-before` |
| ALIGN answers to a pair that the far end wrote while up, every run | 0 | -- | -- | 0 | 0 | 0 | 0 | 0 | bench, goal `bench_max_answers_to_up_pairs`; `make two-switch` |
| Transmitter rule violations at the pins (IDLE rule, ALIGN spacing and guard), every run | 0 | -- | 24 to 369 a run | 0 | 0 | 0 | 0 (an IDLE right behind an ABORT went unseen, fault 6 of 3.1) | 0 (IDLE behind ABORT now counted) | bench monitor, goal `bench_max_tx_rule_violations` |
| Link hold: words other than SKIP at a held link's pins after 36 cycles | 0 | -- | -- | -- | -- | 0 (drain 21.4 cycles) | 0 (drain 21.4 cycles) | 0 (drain 21.4 cycles) | bench, goal `bench_max_hold_drain_words` |
| Link hold: release to link up, far end of 1.2 rules; of 1.1 rules after 1,100 cycles | 2R + 395 = 1,775; 2R + 165 = 1,545 | -- | -- | -- | -- | 1,452; 1,320 cycles | 1,452; 1,320 cycles | 1,485; 1,320 cycles | bench, goals `bench_max_hold_up_cycles*` |
| Link hold: frames lost or delivered twice; other link while one is held in the stated order | 0; 59 cycles a frame | -- | -- | -- | -- | 0; 58.94 | 0; 58.94 | 0; 58.94 | bench, `make two-switch-hold` |
| Cells added by the ECO | twice the synthesized cone | -- | 147 (18 removed, limit 438) | 4,117 (2,781 removed, limit 12,348) | -- (new layout) | 0 (metal-only, 49 spares used) | -- (new layout) | -- (new layout) | sign-off `frozen`, goal `cells_added` |
| Die area, outline fixed at RTL freeze | 4,328,500 um2 | 4,328,433 um2 | 4,328,433 um2 | 4,328,433 um2 | 4,328,433 um2 | 4,328,433 um2 | 4,328,433 um2 | 4,328,433 um2 | goal `die_area_um2` |
| Starting utilization | 52% | 52.1% | 52.2% | 52.2% | 52.2% | 52.2% | 52.4% | 52.4% | `make utilization` |
| Cells (planned 32,000): synthesized, placed | -- | 52,990, 65,125 | 53,064, 65,254 | 53,214, 66,590 | 53,214, 66,407 (1,554 spares) | 53,298, 66,407 (1,554 spares) | 53,645, 69,452 (1,617 spares) | 53,524, 67,500 (1,554 spares) | sign-off `size`, `placement` |
| Spare cells, share of the placed cells | about 1.7% planned | -- | -- | -- | 1,554 in 74 groups, 2.34% | 1,554, 49 used | 1,617 in 77 groups, 2.53% | 1,554 in 74 groups, 2.30% | `make spare-table` |
| Spare reach: farthest logic cell from a group; spares within 200 um of each link unit | 200 um; 12 flops, 10 XOR or XNOR, 60 gates | -- | -- | -- | 179.4 um; at least 12, 12, 66 | 179.4 um; at least 12, 12, 60 unused | 180.0 um; at least 12, 12, 66 | 180.0 um; at least 12, 12, 66 | `make r2-own-checks` |
| Scan: chains shifted | 8 | 8 (1,599 to 1,600 flops) | 8 (1,599 to 1,609 flops) | 8 (1,599 to 1,623 flops) | 8 (1,605 to 1,607 flops) | 8 (1,605 to 1,608 flops) | 8 (1,605 to 1,607 flops) | 8 (1,605 to 1,607 flops) | `make scan-sim` |
| Four-state reset: no control output unknown | 0 | 0 (RTL and netlist) | 0 (RTL and netlist) | 0 (RTL and netlist) | 0 (RTL and netlist) | 0 (RTL and netlist) | 0 (RTL and netlist) | 0 (RTL and netlist) | `make reset-sim`, `make reset-sim-netlist` |
| Router DRC, kit DRC (main rules), LVS | 0 | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | sign-off `routing`, `drc`, `lvs` |
| SRAM read-data load | 64 fF | 9.7 fF worst (typical corner) | 9.7 fF worst (typical corner) | 9.7 fF worst (typical corner) | 9.9 fF worst (typical corner) | 9.9 fF worst (typical corner) | 9.7 fF worst (typical corner) | 10.5 fF worst (typical corner) | sign-off `electrical`, no exemption |
| Coverage, lines and branches | 90% | 99.6%, 99.3% | 99.6%, 99.3% | 99.8%, 99.5% | 99.8%, 99.5% | 99.8%, 99.5% | 99.8%, 94.3% | 99.8%, 94.3% | sign-off `coverage` |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 / 19 of 20 | 26 of 30 / 19 of 20 | 26 of 30 / 19 of 20 | 26 of 30 / 19 of 20 | 26 of 30 / 19 of 20 | 27 of 30 / 18 of 20 | 26 of 30 / 18 of 20 | sign-off `mutants` |
| Power (workload, typical corner) | 80 mW (3.0) | 103.3 mW | 103.2 mW | 104.4 mW | 100.1 mW | 100.2 mW | 60.1 mW | 60.7 mW | sign-off `power`, goal `power_mw` |
| Power, both links up and idle, typical corner | -- | -- | -- | -- | -- | 73.1 mW | 23.4 mW | 24.0 mW | own simulation and script, `make r3-idle-power` |
| Clock gates | -- | 42 | 42 | 42 | 42 | 42 | 270 | 268 | netlist |

The release 1.1 figures of the two ECO 2 rows come from the same testbenches
run on the release 1.1 sources (`runs/14_release_1_2.rst`).

## Open (each item in full: `doc/releases.rst`, section 9)

- Run 18 was stopped (no `fsw_eco2` record, ECO 2 seeds that changed from
  run to run); run 19 rebuilt the DEF of runs 16 and 17e (9.1).
- A side that lost alignment against a far end of release 1.0 or 1.1 waits
  up to 399,360 cycles; releases 1.0 and 1.1 keep their doubled ALIGN and
  IDLE words and dropped header (9.2; `doc/integration.rst`, section 6).
- ECO 2 adds 4,117 cells (plan: about 30 flops, 150 to 250 gates), ECO 1 147
  (plan: 60 to 100) (9.3; `runs/14_release_1_2.rst`, `runs/11_eco1_layout.rst`).
- Hand-off port timing moved by up to 30.1 ps in 1.1 and 134.7 ps (393 ps
  on `scan_out[1]`) in 1.2; the raised-hold case fails only part of the
  shifted figures (9.4; `doc/handoff.rst`, sections 4 and 6 to 8).
- Testbench limits: the two-switch bench, the detection bound of 1,024.73
  cycles, the unrounded ingress pass time of release 1.0 (9.5).
- Not run: the kit's extra DRC and density rules, metal fill, the chip's
  share of the IR drop (9.6; `doc/integration.rst`, section 6.1).
- Five mutants survive in all three releases (9.7; `runs/06_mutants.rst`).
- Throughput margin: 0.01 cycle in 1.0 and 1.1, 0.03 cycle in 1.2 and 2.0 (9.8).
- Release 2.0: spares above the plan's share; four link units with exactly
  the 12 spare flops required; the model's hold arc of
  `loc_in_valid` up to 27 ps above the routed figure on the safe side,
  listed with a 30 ps allowance; every port figure moved against 1.2, by up
  to 896 ps outside the scan ports (9.9; `doc/handoff.rst`, section 9).
- Release 2.1: the other link runs within 0.03 cycle of 59 cycles a frame
  while one is held, and stalls once after each configuration packet; one
  IDLE word and no ABORT after a hold; the bench never fills the transmit
  FIFO and holds no link against release 1.0; two mutants killed only by a
  check of internal registers; 33 gates and 14 buffers against about 15 to
  30 gates planned, the spare flops on a leaf of their own; CI took 32
  minutes beside the release run (9.10).
- Release 3.0: five mutant survivors (a counter bit, bit 18 of link B's
  replay counter read, `init_word`, `frame_open`, and a gate enable stuck
  open beside its kept load enable, which changes no output); the mutants
  started beside the first layout; branch coverage 94.3%; gates of
  registers with an asynchronous reset also open in reset; the gate proof
  is against release 2.1's netlist and does not check the hold muxes; the
  ECO register prover compares neither SRAM bus inputs, clock and reset pins
  nor outputs, so the ECO 3 proof of release 2.1 may rest on matching net
  names; `tx_clk` 0.58 ns later, transmit outputs 0.70 ns less slack and
  their port figures moved by up to 1.20 ns; `entry_tag`'s share not
  measured (9.11).
- Release 3.1: a new mutant survivor, link B's `up_next` held low, which
  delays the first frame after a realignment of link B by a NACK round
  trip and which no run measures; the new testbench cases shown to fail on
  release 3.0 with seed 1 only and sensitive to timing phases (the hold
  case breaks the old assertion in one or two of 162 trials); the minimum
  reset assertion of three core cycles unchecked by any case; a stale ALIGN
  pair against a far end that is down can still cost one extra loss; a
  one-word lane slip on an idle line is found only after up to 792,600
  cycles, while a garbled control word passes its CRC-8 about once in 256;
  the `local` run failed on seeds 5 to 7 under a latency probe, not
  examined; one inverter that timing repair left without a load; hold
  slack +0.013 ns, on a queue B write data register into its SRAM; the lane
  pairing fault stays in releases 1.0 to 3.0; `align_release` releases each
  reset at one point of the link word, on a quiet line only; a line error
  in the second ALIGN word of an ALIGN link word now brings its loss of
  alignment with the lane's next entry, not at once (reasoned, not
  simulated); the bench runs take 175 s against the sign-off's 40 s guide,
  so CI takes 25 to 46 minutes on a quiet machine, above its 20-minute
  aim; `make signoff` of all releases takes 3 hours 43 minutes (run 30),
  and with CI beside it (run 33) 4 hours 40 minutes, where `fsw3`'s
  coverage build timed out and was signed off in a second run of the
  sign-off command; `make release` of the present tree was not run (9.12).

## Running

The test command, which CI runs, is:

    make ci

It copies the release 3.1 sources and runs, side by side, the sign-off
command's lock, design, bench, coverage and mutants checks of release 3.1
and its flow through placement with the spare cells. On that placement it
then runs the floorplan, scan and spare check and the early sign-off, and
beside them the equivalence proof of the placed netlist, spare cells
included, against the RTL, with a copy of the netlist that has one gate
swapped and must fail the proof (`make equivalence test-equivalence`). It
ends in `ci: N passed, M failed` (`ci: 2 passed, 0 failed` in 53 minutes, 3,181 s, on a clean checkout of commit 1471260 beside run 33, the bench check alone 2,567 s; 46 minutes, 2,780 s, on a clean checkout of commit dbc86d0 on a quiet machine, the bench check alone 2,338 s, not examined further; 25 minutes on a clean checkout of commit b78c320 on the machine before it, the function step 1,500 s and the flow step with the proof 89 s; release 3.0 took 12 minutes 45 seconds). It leaves to `make signoff`
the clock trees, routing, every sign-off check of a layout, the own checks
with their bad inputs, the hand-off views and the two-switch runs.

`make signoff` installs the pinned Python packages, checks the
prerequisites and then runs three chains side by side: release 1.0 to GDS
with ECO 1 and ECO 2 on its routed database (8 threads) and the sign-off
command on `signoff/fsw.toml`, `fsw_eco1.toml` and `fsw_eco2.toml`;
release 2.0 to GDS with ECO 3 (6 threads) and the sign-off command on
`signoff/fsw2.toml` and `fsw_eco3.toml`, followed by release 3.0 to GDS
with its views and the release 3.1 cases on the release 3.0 RTL, which
must fail (`make r31-before`); and release 3.1 to GDS (`make r3-gds`, 6
threads) with the sign-off command on `signoff/fsw3.toml`, its mutants,
idle power and testbench cases, and the `align_release` case on its
sources with the pairing of release 3.0, which must fail (`make
r31-pairing-before`). Each layout gets its own checks, hand-off
views and, from release 2.0 on, spare checks, each with its bad inputs. At
the end each release's views are compared with the release before it and
the two-switch hold runs are made on release 3.1. `make release` does the
same with the release bars. Steps and other targets: `doc/releases.rst`,
10. The gate proof of release 3.0 stays in the tree outside `make signoff`
and CI; `make release` at commit 4bdeee9 ran it.

Needed on the machine: the `signoff` command, the project's sign-off tool
(only a run that ends in `SIGNOFF PASS` is signed off), the tools listed in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys with ABC
(`yosys-abc`, for the ECO 2 proofs), KLayout, `flock`, `python3` with pip
and access to PyPI, and the IHP SG13G2 PDK in `$PDK_ROOT` with OpenROAD
flow scripts in `$FLOW_HOME`. The Python packages that the project's
scripts import and a machine may lack (gdstk 1.0.2 with numpy 2.4.6, for
the hand-off GDS check) are pinned in `python-requirements.txt`; `make
python-packages`, which `make signoff` and `make release` run first,
installs them with pip into `build/python/<interpreter>` and imports each
at its pinned version from there, and `make clean` keeps that folder. Sources are in
`rtl/`, `eco/` and `release3/`, documents in `doc/`, run records in
`runs/`; every folder is listed in `doc/releases.rst`, section 11.
