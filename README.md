# Funafuti-FSW

Funafuti-FSW is the frame switch for two optical inter-satellite links of a
constellation router payload ASIC, on IHP SG13G2 with a 115 MHz core clock.
Each link arrives as two 8b/10b lanes of 2.5 Gbaud. The block checks and
retries 256-byte frames go-back-N from a 16-frame replay window, and switches
them by VC-ID through a 3x3, 64-bit crossbar into three output queues (link
A, link B and the local port), each in two 512x64 SRAM banks. It is one flat
level named `fsw`, with eight SRAMs and `NUM_VC` = 2 virtual channels per
link.

![Routed layout](doc/layout.png)

**Status: signed off, release 1.0.** `make signoff` with the sign-off
command's release bars, from a clean checkout of commit 5239b4b, rebuilt
the design to GDS and ended in `SIGNOFF PASS fsw: 31 passed`; the project's own checks, the
hand-off views and their checks passed after it (run 10,
`runs/10_release.rst`). Nothing is pending.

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
`doc/integration.rst`. The lane test (four recovered clocks at +/-100 ppm
extremes and 12 words of lane skew) passed in run 10 with no frame lost.

## Targets and results

The targets of the requirements are listed against the measured figures,
all from run 10 on commit 5239b4b: the sign-off command on the routed
layout (slow corner 1.08 V 125 C with maximum RC, fast corner 1.32 V -40 C
with minimum RC, 5% OCV) and the project's own checks that `make signoff`
runs after it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup slack, 115 MHz, 3% uncertainty | >= 0 | +1.445 ns | sign-off `slack` |
| Hold slack, 50 ps uncertainty, every corner and mode | >= 0 | +0.045 ns | sign-off `slack` |
| Shift-mode setup slack, 25 MHz | >= 0 | +17.43 ns | sign-off `slack` |
| core_clk insertion, skew | 2.7, 0.6 ns | 1.893, 0.532 ns | `make clock-tree` |
| Lane clocks insertion, skew over all registers, capture registers included (worst lane) | 2.7, 0.5 ns | 1.609, 0.329 ns | `make clock-tree` |
| tx_clk insertion, skew | 2.7, 0.5 ns | 1.324, 0.036 ns | `make clock-tree` |
| Gray-bus bit-to-bit spread (12 buses) | 1.0 ns | 0.432 ns | `make gray-bus` |
| Gray-bus launch to first synchronizer | 6.0 ns | 1.010 ns | `make gray-bus` |
| Replay loop, NACK out of the elastic buffer to first replayed word in the FIFO | 8 cycles | 8 cycles (54 replays) | `make replay-loop`, RTL assertion |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 2.5% (block's share 1.0%) | 0.132% VDD, 0.106% VSS | sign-off `ir`, goal `ir_drop_pct` |
| Throughput, each link direction | 59 core cycles a frame | 58.99 | bench `workload`, goal `bench_frame_cycles` |
| Lane test, +/-100 ppm, 12 words of skew | no frame lost | none lost | bench `lane` (two phases) |
| Die area, outline fixed at RTL freeze | 4,328,500 um2 | 4,328,433 um2 (3578.40 x 1209.60 um) | goal `die_area_um2` |
| Starting utilization | 52% | 52.1% | `make utilization` |
| Cells (planned 32,000) | -- | 52,990 synthesized, 65,125 placed | sign-off `size` |
| Scan: 8 chains shifted | all | 8 of 8 (1,599 to 1,600 flops) | `make scan-sim` |
| Four-state reset: no control output unknown | 0 | 0 samples (RTL and netlist) | `make reset-sim`, `make reset-sim-netlist` |
| Router DRC, kit DRC (main rules), LVS | 0 | 0, 0, pass | sign-off `routing`, `drc`, `lvs` |
| SRAM read-data load | 64 fF | 9.7 fF worst (typical corner) | sign-off `electrical`, no exemption |
| Coverage, lines and branches | 90% | 99.6%, 99.3% | sign-off `coverage` |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 / 19 of 20 | sign-off `mutants` |
| Power (workload, typical corner) | -- | 103.3 mW | sign-off `power` |

## Closed and open

Closed in this release: the review cases C1 to C5 of the changed
architecture, each with its bench run or report (`runs/05_review_cases.rst`,
`runs/08_closure.rst`); the SRAM read-data pins held to their Liberty limit
of 64 fF without an exemption; the IR drop fed at the crossings of the
TopMetal2 grid that the integration notes require of the chip
(`runs/07_ir_feeds.rst`); the lane skew judged over every register,
capture registers included; bench checks for the mutant survivors of run 04
(`runs/06_mutants.rst`); and the hand-off views with their checks.

Open, though outside the sign-off verdict:

- The kit's extra DRC rules and its density rules were not run
  (`[decks] extra_rules = false`, as a release of over 10,000 cells does),
  and no metal fill is drawn.
- The IR drop assumes the chip's TopMetal2 grid of the integration notes;
  the chip's own share was not computed.
- Five mutants of the sign-off's draw survive, each with its reason in
  `runs/06_mutants.rst` and specification section 12: two counter bits
  that need 65,536 and 262,144 events (about 34 ms of line and more) and a
  bench that drives only the ports; queue L's `ready_busy` of region 1, and
  link B's `frame_open` in the trailer select, which change no output in
  any cycle of any run (the second proved for link_tx alone, given its
  replay input); and link B's `init_word`, which only decides whether a
  time-out is counted in the cycle an INIT starts a replay, where the
  specification allows either.
- The throughput margin is 0.01 cycle (58.99 against 59 cycles a frame).
  The local egress reads about 0.78 words a cycle while both links write
  queue L, as the bank schedule gives (specification section 6.3).
- A far end that falls silent does not take its link down, so local frames
  to it leave the ingress only by the time-out; the bench's far end answers
  ALIGN words that the RTL's own link does not (`runs/05_review_cases.rst`).
- The hand-off comparison's raised-hold case fails only part of the shifted
  hold figures (`doc/handoff.rst`, section 6).

## Running

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (`lock`, `design`, `bench`,
`coverage`, `mutants`), then synthesis, floorplan, power grid and placement
with scan stitching, the shift-mode timing, the floorplan and scan check and
its expected failure on a turned SRAM, `signoff run --early` on the placed
DEF, the equivalence proof of the placed netlist against the RTL, and the
project's own checks that need no clock tree, each with its bad input. It
ends with a line `ci: N passed, M failed`; on this machine it took
8 minutes 6 seconds for commit 0aa3018.

`make signoff` rebuilds everything from a clean build to GDS, generates the
supply feeds again, runs the sign-off command, the project's own checks
(`make own-checks`, with `make test-own-checks` showing each fail on a bad
input) and the hand-off views with their checks (`make handoff
test-handoff`). `make release` does the same with the release bars. Run 10
took 26 minutes 52 seconds on 8 threads.

Other targets: `make synth floorplan pdn place cts global-route route gds`
(stages rerun only when the content of their inputs changes), `make
picture`, `make pin-table` (the pin table of the integration notes),
`make power-feeds`, `make model` (the Murphi models, outside CI, needing
Debian's `rumur`).

Needed on the machine: the `signoff` command (the project's sign-off), the
tools listed in [tools/README.rst](tools/README.rst), OpenROAD, Verilator,
Yosys, KLayout, the Python package gdstk (`pip install gdstk`, for the
hand-off GDS check) and the IHP SG13G2 PDK in `$PDK_ROOT` with OpenROAD flow
scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/, model/ | self-checking testbench and transaction-level reference model |
| formal/ | Murphi models of the link protocol and the replay loop |
| constraints/ | SDC for the modes func and shift, pin order |
| flow/ | floorplan, grid, scan, placement, clock tree, routing and hand-off scripts |
| scripts/ | own checks, pictures, GDS merge, supply feeds, pin table, CI steps |
| signoff/ | sign-off configuration, locked limits, generated supply feeds |
| doc/ | specification, interface, unit interfaces, integration notes, hand-off views, design review |
| runs/ | table of runs and records |
| tests/cases/ | bad inputs of the own checks |
| tools/ | command lines and versions of the synthesis, layout, simulation and equivalence tools |
