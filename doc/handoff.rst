.. ------------------------------------------------------------------
.. handoff.rst  Views delivered to chip integration
.. ------------------------------------------------------------------

==================================
Funafuti-FSW: hand-off views
==================================

1 Views
=======

The frame switch is delivered as one flat hard macro, ``fsw``, of
3578.4 x 1209.6 um. Every view is taken from the routed database that the
layout flow leaves in ``build/flow`` (``final.odb``, ``final.def`` and the
GDS streamed from them), and ``make handoff`` writes them into
``build/handoff``. The target never runs a layout stage. It stops when the
routed database or its GDS is missing, so the views always describe the
layout that was built, and ``fsw_source.txt`` records the commit and the
SHA-256 of the database files that they came from. Each view is then read
back by a tool other than the one that wrote it.

The views, the target and command that make each one, the run that they come
from and the check that reads them back are listed in the table below. The
scripts lie in ``flow/`` and ``scripts/``, and every check runs in
``make check-handoff`` but the port timing comparison of section 4.

===============  ==========================  ==============================  ===========  ========================================
View             Files                       Target and command              Run          Check
===============  ==========================  ==============================  ===========  ========================================
GDS              ``fsw.gds``                 ``make gds``:                   release run  gdstk: one top cell, outline of the LEF,
                                             ``stream_gds.py``, copied by                 every pin drawn and labelled, nothing on
                                             ``make handoff``                             TopMetal2
LEF abstract     ``fsw.lef``                 ``make handoff``:               release run  OpenROAD: BLOCK, obstructions on Metal1
                                             ``handoff_abstract.tcl``                     to Metal5, pins on their edges and
                                                                                          layers, ports of the netlist
Liberty          ``fsw_func_<corner>.lib``,  ``make handoff``:               release run  OpenSTA reads all six, ``make
                 ``fsw_shift_<corner>.lib``  ``handoff_timing.tcl``,                      compare-handoff`` holds every port arc
                                             ``derate_model_arcs.py``                     to the routed timing
Netlist          ``fsw.v``                   ``make handoff``:               release run  OpenSTA links it, ``scan_chains.py``
                                             ``handoff_abstract.tcl``                     traces 8 chains through every scan flop
SPEF             ``fsw_<corner>.spef``       ``make handoff``:               release run  OpenSTA: every driver of the netlist
                                             ``handoff_parasitics.tcl``,                  annotated
                                             ``scale_spef.py``
SDC              ``func.sdc``,               ``constraints/``, copied by     release run  OpenSTA reads each onto the netlist, no
                 ``shift.sdc``               ``make handoff``                             query may match nothing
Pin order        ``pins.txt``, ``pins.tcl``  ``constraints/``, ``pins.tcl``  release run  OpenROAD: every pin on its edge in the
                                             by ``pin_order.tcl``                         order of the file
Gray-bus report  ``gray_bus.txt``            ``make gray-bus``:              release run  from ``final.odb``, 12 buses, all met
                                             ``gray_bus.tcl``
Checksums        ``fsw.sha256``,             ``make handoff``                release run  every view as written
                 ``fsw_source.txt``
===============  ==========================  ==============================  ===========  ========================================

``make test-handoff`` shows the checks failing on two bad inputs from
``tests/cases/``: a slow model whose cell has lost its name
(``renamed_model.sh``), which the read-back rejects, and the slow model as
the layout tool wrote it, before its output arcs were derated
(``underated_model.sh``), which the port timing comparison rejects.

2 Abstract and layout
=====================

The abstract is a BLOCK macro with its origin at the lower left corner of the
die. Every signal pin is a Metal4 rectangle that reaches the die edge, the
lane pins and ``tx_clk`` on the north edge and the local port, the clock
``core_clk`` and the test pins on the south edge, in the order of
``pins.txt``. Metal1 to Metal5 are obstructed over the whole outline, so
chip wiring reaches each signal pin at its edge. The supply pins ``VDD`` and
``VSS`` are the block's TopMetal1 straps, which run north to south, and
TopMetal1 carries nothing else. Nothing of the block lies on TopMetal2,
which is left to chip power.

The layout tool blocks every layer that the block uses, TopMetal1 included,
which would cover the supply pins. The hand-off keeps only the Metal1 to
Metal5 obstructions, so that the chip's TopMetal2 straps can drop vias onto
every TopMetal1 pin. The signal pins carry the antenna figures of the nets
behind them.

3 Timing models
===============

3.1 Models
----------

There is one Liberty model for each mode and corner, each with the cell
``fsw`` and all 309 signal ports. The functional models time the lane ports
against their own clocks and the local port against ``core_clk``. The
shift models time every port against ``scan_clk``, which ``test_mode``
puts on all six clock roots. The models are listed in the table below.

=====================================  =====  ==============================  ===========================
File                                   Mode   Cell corner                     SRAM view
=====================================  =====  ==============================  ===========================
``fsw_func_slow_1p08V_125C.lib``       func   slow, 1.08 V, 125 C             slow, 1.08 V, 125 C
``fsw_func_typ_1p20V_25C.lib``         func   typical, 1.20 V, 25 C           typical, 1.20 V, 25 C
``fsw_func_fast_1p32V_m40C.lib``       func   fast, 1.32 V, -40 C             fast, 1.32 V, -55 C
``fsw_shift_slow_1p08V_125C.lib``      shift  slow, 1.08 V, 125 C             slow, 1.08 V, 125 C
``fsw_shift_typ_1p20V_25C.lib``        shift  typical, 1.20 V, 25 C           typical, 1.20 V, 25 C
``fsw_shift_fast_1p32V_m40C.lib``      shift  fast, 1.32 V, -40 C             fast, 1.32 V, -55 C
=====================================  =====  ==============================  ===========================

Each model is written in a session that loads only its own corner, from the
mode's SDC without its ``set_driving_cell`` lines and with that corner's
parasitics. With several corners loaded, a fast model takes clock-to-output
times of the slow corner and hides hold misses at the chip. Without the
driving cells, the chip's own drivers time the ports, and no buffer of the
block's SDC is counted into every arc. The kit has no SRAM view at -40 C, so
the fast corner uses the one at -55 C, as the layout flow does.

3.2 Arcs
--------

Every arc counts from the clock edge at the block's pin, and every arc
already holds the 5% early and late derate of the block's SDC. A chip-level
derate must therefore leave the ``fsw`` instances out. The arcs are the
following:

- Inputs have ``setup_rising`` and ``hold_rising`` arcs against their clock,
  with the capture clock's insertion delay inside the block counted in.
- Outputs have ``rising_edge`` arcs from their clock. The late time stands
  in the group without a condition and the early time in the group with
  ``sdf_cond : "1'b1"``. Each table is indexed by the total load on the
  port, which includes the pin's own capacitance.
- Clock pins have ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
  (the block's insertion delay), ``min_pulse_width`` and ``minimum_period``.

The layout tool leaves the derates out of the clock-to-output arcs and the
clock insertion arcs, which then read 5% short where they are late and 5%
long where they are early. Its setup and hold arcs carry them.
``scripts/derate_model_arcs.py`` multiplies the delay tables of those arcs by
the SDC's late factor (1.05) or early factor (0.95), and leaves the
transitions as they are. Because every cell and net delay on such a path is
derated alike, the product is the derated arrival. The note at the head of
each model records the scaling.

3.3 Budgets at the chip
-----------------------

The receive and transmit budgets of the specification count from the clock
at the pin, so the chip can time them against the models as they stand. The
local port and scan budgets count from the mean arrival of their clock at
the block's registers. A chip-level SDC that times these ports against the
clock at the block's pin must add that mean arrival to the external delays.
The mean arrivals measured on the hand-off netlist and parasitics are given
in the table below.

============  ===========  ============  ===========
Clock         Slow (ns)    Typical (ns)  Fast (ns)
============  ===========  ============  ===========
core_clk      1.601        1.032         0.716
scan_clk      2.602        1.655         1.128
============  ===========  ============  ===========

The reset ports are asserted asynchronously and released through
synchronizers inside the block, where the SDC bounds each by a maximum delay
of 6.0 ns without a clock. A model cannot hold a bound without a clock, so
the functional models carry setup arcs of the reset ports against the
clocks that they reach, and these arcs are not compared with the routed
timing. At the chip the reset nets need a bound of their own.
In the shift models the reset ports have no arcs, since ``test_mode``
holds the internal resets inactive. ``test_mode`` is held constant in each
mode and has no arcs, and ``scan_in`` and ``scan_en`` have arcs in the shift
models only.

4 Port timing
=============

4.1 Comparison
--------------

``make port-timing`` times the hand-off netlist with the hand-off SDC and
parasitics in one OpenSTA session for each mode and corner, with on-chip
variation and propagated clocks, and writes one figure for every port and
clock that a path joins. Each figure is what a model arc must hold for the
same slack at the pin:

- Setup is the data delay from the pin to the register, less the capture
  clock's insertion delay, plus the register's setup time.
- Hold is the capture clock's insertion delay plus the register's hold time,
  less the data delay.
- Clock to output, late and early, is the arrival at the pin after the clock
  edge at the clock's own pin.
- Insertion delay, least and greatest, is the clock's arrival at its earliest
  and its latest register or latch after the edge at its pin, as OpenSTA's
  ``report_clock_latency`` gives it. It is held to the model's
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

``make compare-handoff`` reads each model's tables at an ideal clock and
data edge and at the SDC's output load of 20 fF, and fails when a figure and
its arc differ by more than 10 ps, when a path has no arc, or when an arc
has no path. The 10 ps are a little above the largest difference seen on
run 04's database, 6 ps, which is what is left between the layout tool's
timer that wrote the models and OpenSTA on the same netlist and parasitics.
The smallest port slack on that database is 0.060 ns in hold (local inputs,
shift mode, fast corner) and 2.140 ns in setup (transmit outputs,
functional mode, slow corner), so the tolerance is a sixth of the tightest
margin.

4.2 Results
-----------

The port figures were measured by ``make handoff`` on a copy of run 04's
routed database (commit acec1bd), whose layout the design has kept since.
Each row gives a group
of ports. A setup or hold figure is the largest of the group, a late
clock-to-output time or greatest insertion delay the largest and an early
time or least insertion delay the smallest. The
difference is the largest of the group between a port's model figure and its
routed figure, and the slack is the group's worst with the SDC's budgets.
All 3,528 figures lie within 6 ps of their arcs.

The functional models are compared in the table below.

=======  =====================  =========  ==================  =====  ==========  ===========  ==========  ==========
Corner   Ports                  Clock      Figure              Count  Model (ns)  Routed (ns)  Apart (ps)  Slack (ns)
=======  =====================  =========  ==================  =====  ==========  ===========  ==========  ==========
slow     clock pins             core_clk   greatest insertion  1      1.820       1.821        0
slow     clock pins             core_clk   least insertion     1      1.180       1.180        0
slow     clock pins             rx_clk0-3  greatest insertion  4      1.689       1.690        -1
slow     clock pins             rx_clk0-3  least insertion     4      0.699       0.699        0
slow     clock pins             tx_clk     greatest insertion  1      1.016       1.016        0
slow     clock pins             tx_clk     least insertion     1      0.801       0.801        0
slow     receive lane inputs    rx_clk0-3  hold                72     -0.005      0.001        -6          0.349
slow     receive lane inputs    rx_clk0-3  setup               72     1.311       1.311        0           2.848
slow     transmit lane outputs  tx_clk     late output         72     2.419       2.419        1           2.140
slow     transmit lane outputs  tx_clk     early output        72     1.479       1.479        -1          1.429
slow     local port inputs      core_clk   hold                67     1.111       1.112        5           0.359
slow     local port inputs      core_clk   setup               67     0.589       0.589        1           2.264
slow     local port outputs     core_clk   late output         67     3.679       3.676        3           2.539
slow     local port outputs     core_clk   early output        67     2.224       2.225        -1          0.654
slow     scan outputs           core_clk   late output         8      3.647       3.645        3           2.571
slow     scan outputs           core_clk   early output        8      2.319       2.319        1           0.748
typical  clock pins             core_clk   greatest insertion  1      1.178       1.178        0
typical  clock pins             core_clk   least insertion     1      0.760       0.759        0
typical  clock pins             rx_clk0-3  greatest insertion  4      1.076       1.075        0
typical  clock pins             rx_clk0-3  least insertion     4      0.438       0.438        0
typical  clock pins             tx_clk     greatest insertion  1      0.685       0.684        0
typical  clock pins             tx_clk     least insertion     1      0.542       0.541        0
typical  receive lane inputs    rx_clk0-3  hold                72     -0.000      0.003        -4          0.347
typical  receive lane inputs    rx_clk0-3  setup               72     0.814       0.814        0           3.345
typical  transmit lane outputs  tx_clk     late output         72     1.507       1.508        -1          3.051
typical  transmit lane outputs  tx_clk     early output        72     0.962       0.962        1           0.912
typical  local port inputs      core_clk   hold                67     0.733       0.735        2           0.195
typical  local port inputs      core_clk   setup               67     0.260       0.260        0           3.190
typical  local port outputs     core_clk   late output         67     2.252       2.254        -2          3.365
typical  local port outputs     core_clk   early output        67     1.393       1.393        1           0.363
typical  scan outputs           core_clk   late output         8      2.267       2.268        -1          3.350
typical  scan outputs           core_clk   early output        8      1.455       1.455        1           0.426
fast     clock pins             core_clk   greatest insertion  1      0.807       0.806        0
fast     clock pins             core_clk   least insertion     1      0.526       0.526        0
fast     clock pins             rx_clk0-3  greatest insertion  4      0.729       0.729        -1
fast     clock pins             rx_clk0-3  least insertion     4      0.294       0.293        0
fast     clock pins             tx_clk     greatest insertion  1      0.497       0.496        0
fast     clock pins             tx_clk     least insertion     1      0.398       0.397        0
fast     receive lane inputs    rx_clk0-3  hold                72     -0.005      -0.003       -2          0.353
fast     receive lane inputs    rx_clk0-3  setup               72     0.538       0.538        0           3.621
fast     transmit lane outputs  tx_clk     late output         72     0.994       0.994        0           3.565
fast     transmit lane outputs  tx_clk     early output        72     0.670       0.670        1           0.620
fast     local port inputs      core_clk   hold                67     0.529       0.529        2           0.101
fast     local port inputs      core_clk   setup               67     0.073       0.074        -1          3.709
fast     local port outputs     core_clk   late output         67     1.456       1.456        1           3.829
fast     local port outputs     core_clk   early output        67     0.929       0.928        1           0.199
fast     scan outputs           core_clk   late output         8      1.493       1.492        1           3.794
fast     scan outputs           core_clk   early output        8      0.981       0.981        1           0.251
=======  =====================  =========  ==================  =====  ==========  ===========  ==========  ==========

The shift models are compared in the table below.

=======  =====================  ========  ==================  =====  ==========  ===========  ==========  ==========
Corner   Ports                  Clock     Figure              Count  Model (ns)  Routed (ns)  Apart (ps)  Slack (ns)
=======  =====================  ========  ==================  =====  ==========  ===========  ==========  ==========
slow     clock pins             scan_clk  greatest insertion  1      2.897       2.901        -5
slow     clock pins             scan_clk  least insertion     1      2.137       2.137        0
slow     receive lane inputs    scan_clk  hold                72     1.636       1.641        -6          0.781
slow     receive lane inputs    scan_clk  setup               72     0.149       0.150        -1          25.918
slow     transmit lane outputs  scan_clk  late output         72     4.082       4.082        2           27.450
slow     transmit lane outputs  scan_clk  early output        72     2.985       2.984        -3          0.462
slow     local port inputs      scan_clk  hold                67     2.170       2.170        5           0.252
slow     local port inputs      scan_clk  setup               67     -0.369      -0.369       1           26.436
slow     local port outputs     scan_clk  late output         67     4.735       4.734        -1          26.798
slow     local port outputs     scan_clk  early output        67     3.182       3.182        1           0.660
slow     scan inputs            scan_clk  hold                9      2.023       2.027        -6          0.394
slow     scan inputs            scan_clk  setup               9      3.030       3.030        -1          23.038
slow     scan outputs           scan_clk  late output         8      4.703       4.703        -1          26.830
slow     scan outputs           scan_clk  early output        8      3.277       3.276        1           0.755
typical  clock pins             scan_clk  greatest insertion  1      1.874       1.874        0
typical  clock pins             scan_clk  least insertion     1      1.354       1.352        2
typical  receive lane inputs    scan_clk  hold                72     1.045       1.047        -2          0.474
typical  receive lane inputs    scan_clk  setup               72     0.068       0.070        -2          26.992
typical  transmit lane outputs  scan_clk  late output         72     2.572       2.571        1           27.967
typical  transmit lane outputs  scan_clk  early output        72     1.925       1.924        2           0.302
typical  local port inputs      scan_clk  hold                67     1.390       1.389        4           0.132
typical  local port inputs      scan_clk  setup               67     -0.334      -0.332       -2          27.394
typical  local port outputs     scan_clk  late output         67     2.909       2.908        1           27.630
typical  local port outputs     scan_clk  early output        67     1.987       1.985        2           0.364
typical  scan inputs            scan_clk  hold                9      1.289       1.290        -2          0.231
typical  scan inputs            scan_clk  setup               9      1.777       1.779        -2          25.282
typical  scan outputs           scan_clk  late output         8      2.924       2.923        1           27.616
typical  scan outputs           scan_clk  early output        8      2.049       2.047        3           0.426
fast     clock pins             scan_clk  greatest insertion  1      1.283       1.283        0
fast     clock pins             scan_clk  least insertion     1      0.918       0.917        1
fast     receive lane inputs    scan_clk  hold                72     0.704       0.705        -2          0.316
fast     receive lane inputs    scan_clk  setup               72     0.026       0.027        -1          27.589
fast     transmit lane outputs  scan_clk  late output         72     1.719       1.719        1           28.265
fast     transmit lane outputs  scan_clk  early output        72     1.327       1.326        1           0.205
fast     local port inputs      scan_clk  hold                67     0.962       0.961        2           0.060
fast     local port inputs      scan_clk  setup               67     -0.318      -0.318       -1          27.933
fast     local port outputs     scan_clk  late output         67     1.889       1.889        1           28.096
fast     local port outputs     scan_clk  early output        67     1.320       1.319        1           0.199
fast     scan inputs            scan_clk  hold                9      0.905       0.906        -1          0.115
fast     scan inputs            scan_clk  setup               9      1.015       1.016        -1          26.600
fast     scan outputs           scan_clk  late output         8      1.925       1.924        1           28.060
fast     scan outputs           scan_clk  early output        8      1.373       1.372        1           0.251
=======  =====================  ========  ==================  =====  ==========  ===========  ==========  ==========

5 Parasitics
============

OpenROAD extracts the routed DEF with the kit's nominal rules, the vias taking
the resistance of the technology LEF. The extraction is the one that the
sign-off timing reads, with the same number of resistor segments (492,421) and
coupling capacitors (731,533). The corner files scale ground and coupling
capacitance by 1.12 at the slow corner and 0.88 at the fast corner, as the
sign-off timing does, and keep the resistance. The names are those of the
hand-off netlist, divided by ``/``.

The worst port slack of each group in the hand-off timing agrees with the
sign-off timing of run 04 to within 31 ps in both modes and at every corner.
What is left comes from the driving cell that the block's SDC puts on every
input, clocks included, which the sign-off timing keeps and the hand-off
timing leaves to the chip. The driver delays each input's data and each
clock by its own amount, which moves the slack of the inputs and of the
transmit outputs. The outputs timed against a mean clock arrival see the
same delay at both ends and agree exactly. The functional mode at the slow corner is shown in
the table below.

=====================  ============  ================  =================
Ports                  Check         Sign-off (ns)     Hand-off (ns)
=====================  ============  ================  =================
receive lane inputs    setup         2.836             2.848
receive lane inputs    hold          0.344             0.349
transmit lane outputs  setup         2.116             2.140
transmit lane outputs  hold          1.451             1.429
local port inputs      setup         2.238             2.264
local port inputs      hold          0.376             0.359
local port outputs     setup         2.539             2.539
local port outputs     hold          0.654             0.654
=====================  ============  ================  =================

6 Not covered
=============

The pulse-width and period arcs of the models and the setup arcs of the
reset ports are not compared with the routed timing. The abstract and the
GDS are compared with each other and with the netlist, and the GDS is the
file that the sign-off DRC and LVS of the run read (the same SHA-256 in
``fsw_source.txt``), but neither DRC nor LVS runs on the hand-off itself.
The kit's extra DRC rules and its density rules were not run. The Gray-bus
report is taken as ``make gray-bus`` writes it, from the layout tool's own
extraction, not from the hand-off parasitics. The GDS check needs the Python
package ``gdstk``.
