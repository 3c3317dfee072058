# Funafuti-FSW

Funafuti-FSW is the frame switch for two optical inter-satellite links of a
constellation router payload ASIC, on IHP SG13G2 with a 115 MHz core clock.
Each link arrives as two 8b/10b lanes of 2.5 Gbaud. The block checks and
retries 256-byte frames go-back-N from a 16-frame replay window, and switches
them by VC-ID through a 3x3, 64-bit crossbar into three output queues (link
A, link B and the local port), each in two 512x64 SRAM banks. It is one flat
level named `fsw`, with eight SRAMs and `NUM_VC` = 2 virtual channels per
link.

![Placed layout](doc/layout.png)

**Status: signed off.** `make signoff` from a clean checkout of commit
acec1bd (RTL frozen at 6aef339) rebuilt the design to GDS and ended in
`SIGNOFF PASS fsw: 30 passed`, and the project's own checks and the hand-off
views passed after it (run 04, `runs/04_signoff.rst`). Nothing is pending.

## Targets and results

The targets of the requirements are listed against the measured figures,
all from run 04 on commit acec1bd: the sign-off command on the routed layout
(slow corner 1.08 V 125 C with maximum RC, fast corner 1.32 V -40 C with
minimum RC, 5% OCV) and the project's own checks that `make signoff` runs
after it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup slack, 115 MHz, 3% uncertainty | >= 0 | +1.333 ns | sign-off `slack` |
| Hold slack, 50 ps uncertainty, every corner and mode | >= 0 | +0.030 ns | sign-off `slack` |
| Shift-mode setup slack, 25 MHz | >= 0 | +17.32 ns | sign-off `slack` |
| core_clk insertion, skew | 2.7, 0.6 ns | 1.683, 0.465 ns | `make clock-tree` |
| Lane clocks insertion, skew (worst lane) | 2.7, 0.5 ns | 1.543, 0.206 ns | `make clock-tree` |
| tx_clk insertion, skew | 2.7, 0.5 ns | 0.907, 0.045 ns | `make clock-tree` |
| Gray-bus bit-to-bit spread (12 buses) | 1.0 ns | 0.295 ns | `make gray-bus` |
| Gray-bus launch to first synchronizer | 6.0 ns | 1.197 ns | `make gray-bus` |
| Replay loop, NACK out of the elastic buffer to first replayed word in the FIFO | 8 cycles | 8 cycles (54 replays) | `make replay-loop`, RTL assertion |
| Static IR drop per rail | 2.5% | 0.10% | sign-off `ir` (fed over the whole TopMetal1 pins) |
| Throughput, each link direction | 59 core cycles a frame | 58.99 | bench `workload`, goal `bench_frame_cycles` |
| Lane test, +/-100 ppm, 12 words of skew | no frame lost | none lost, 2.06 ms | bench `lane` (two phases) |
| Starting utilization | 52% | 52.0% | `make utilization` |
| Cells (planned 32,000, ceiling 64,000) | 64,000 | 52,556 synthesized, 64,117 placed | sign-off `size`, run 01 |
| Scan: 8 chains shifted | all | 8 of 8 (1,588 to 1,590 flops) | `make scan-sim` |
| Four-state reset: no control output unknown | 0 | 0 samples | `make reset-sim`, `make reset-sim-netlist` |
| Router DRC, kit DRC (main rules), LVS | 0 | 0, 0, pass | sign-off `routing`, `drc`, `lvs` |
| Coverage, lines and branches | 90% | 99.6%, 99.3% | sign-off `coverage` |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 / 17 of 20 | sign-off `mutants` |
| Power (workload) | -- | 100.5 mW | sign-off `power` |

Placed slack per clock (`make place`, estimated parasitics, ideal clocks,
slow corner with 5% OCV) on the same commit, before the clock tree:
core_clk +1.333 ns, rx_clk0 +1.503, rx_clk1 +2.102, rx_clk2 +2.107, rx_clk3
+2.294, tx_clk +1.743, crossing bounds +3.156, recovery and removal +2.643,
all with TNS 0. NUM_VC is 2, the value nearest the planned 32,000 instances
(`runs/01_num_vc.rst`); the design is well above that plan at 52,556
synthesized cells.

Open, though outside the sign-off verdict: the kit's extra DRC rules and its
density rules were not run (`[decks] extra_rules = false`, as a release of
over 10,000 cells does), IR drop is fed over the whole TopMetal1 pins rather
than at the chip's TopMetal2 crossings, which are not known yet, and the
throughput margin is 0.01 cycle (58.99 against 59). Four mutants of 30 and
three of 20 survive (`runs/04_signoff.rst`). The local egress reaches
about 0.79 words a cycle while both links write queue L, enough for the
60%-to-local case of the review but below one word a cycle.

## Running

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (`lock`, `design`, `bench`,
`coverage`, `mutants`), then synthesis, floorplan, power grid and placement with scan stitching, the
shift-mode timing, the floorplan and scan check and its expected failure on
a turned SRAM, `signoff run --early` on the placed DEF, the equivalence
proof of the placed netlist against the RTL, and the project's own checks
that need no clock tree, each with its bad input. It ends with a line
`ci: N passed, M failed`; on this machine it took 8 minutes 18 seconds for
commit acec1bd.

`make signoff` rebuilds everything from a clean build to GDS, runs the
sign-off command, the project's own checks (`make own-checks`, with
`make test-own-checks` showing each fail on a bad input) and the hand-off
views (`make handoff`: GDS, LEF, Liberty for both modes at three corners,
netlist, SPEF, SDC of both modes, pin order and the Gray-bus report in
`build/handoff/`, each read back and the models held to the routed port
timing, as [doc/handoff.rst](doc/handoff.rst) describes).
It took 26 minutes on 8 threads.

Other targets: `make synth floorplan pdn place` (stages rerun only when the
content of their inputs changes), `make picture`, `make model` (the Murphi
models, outside CI, needing Debian's `rumur`).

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
| flow/ | floorplan, grid, scan, placement scripts |
| scripts/ | floorplan and scan check, pictures, CI steps |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, unit interfaces, integration notes, design review |
| runs/ | table of runs and records |
| tools/ | command lines and versions of the synthesis, layout, simulation and equivalence tools |
