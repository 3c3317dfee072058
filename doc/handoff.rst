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
GDS              ``fsw.gds``                 ``make gds``:                   run 10       gdstk: one top cell, outline of the LEF,
                                             ``stream_gds.py``, copied by                 every pin drawn and labelled, nothing on
                                             ``make handoff``                             TopMetal2
LEF abstract     ``fsw.lef``                 ``make handoff``:               run 10       OpenROAD: BLOCK, obstructions on Metal1
                                             ``handoff_abstract.tcl``                     to Metal5, pins on their edges and
                                                                                          layers, ports of the netlist
Liberty          ``fsw_func_<corner>.lib``,  ``make handoff``:               run 10       OpenSTA reads all six, ``make
                 ``fsw_shift_<corner>.lib``  ``handoff_timing.tcl``,                      compare-handoff`` holds every port arc
                                             ``derate_model_arcs.py``                     to the routed timing
Netlist          ``fsw.v``                   ``make handoff``:               run 10       OpenSTA links it, ``scan_chains.py``
                                             ``handoff_abstract.tcl``                     traces 8 chains through every scan flop
SPEF             ``fsw_<corner>.spef``       ``make handoff``:               run 10       OpenSTA: every driver of the netlist
                                             ``handoff_parasitics.tcl``,                  annotated
                                             ``scale_spef.py``
SDC              ``func.sdc``,               ``constraints/``, copied by     run 10       OpenSTA reads each onto the netlist, no
                 ``shift.sdc``               ``make handoff``                             query may match nothing
Pin order        ``pins.txt``, ``pins.tcl``  ``constraints/``, ``pins.tcl``  run 10       OpenROAD: every pin on its edge in the
                                             by ``pin_order.tcl``                         order of the file
Gray-bus report  ``gray_bus.txt``            ``make gray-bus``:              run 10       from ``final.odb``, 12 buses, all met
                                             ``gray_bus.tcl``
Checksums        ``fsw.sha256``,             ``make handoff``                run 10       every view as written
                 ``fsw_source.txt``
===============  ==========================  ==============================  ===========  ========================================

``make test-handoff`` shows the checks failing on bad inputs from
``tests/cases/``: a slow model whose cell has lost its name
(``renamed_model.sh``), which the read-back rejects, an abstract and GDS
with two pins exchanged (``swapped_pins.py``), and two models that the port
timing comparison rejects. These are the slow model as the layout tool wrote
it, before its output arcs were derated (``underated_model.sh``), and a slow
shift model whose hold arcs were all raised by 20 ps (``raised_hold.py``).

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
The mean arrivals measured on the hand-off netlist and parasitics of run 08
are given in the table below.

============  ===========  ============  ===========
Clock         Slow (ns)    Typical (ns)  Fast (ns)
============  ===========  ============  ===========
core_clk      1.783        1.120         0.744
scan_clk      3.032        1.920         1.292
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
its arc differ by more than 15 ps, when a path has no arc, or when an arc
has no path. Section 4.2 derives the 15 ps.

4.2 Difference between the timers
---------------------------------

The models are written by the layout tool's timer and the figures come from
OpenSTA, both on the same netlist, parasitics and SDC. Read stage by stage,
the two agree to within 0.3 ps in every cell and wire delay that has the same
input slew. They differ in the slew that they carry past a cell with several
inputs. OpenSTA keeps one slew for each edge at a pin, the worst over every
arc into it, and the layout tool leaves some of those arcs out. The
difference is therefore not in proportion to the length of a path. It comes
from single stages, and it is largest at the slow corner.

The larger effect lies at the six clock muxes (``u_clk_mux_*``), whose
select pin is held by ``set_case_analysis`` on ``test_mode`` in both modes.
OpenSTA carries slews along the constant select net, which reach 0.73 ns at
the mux of ``rx_clk0`` at the slow corner, and counts the select arc in the
late slew at the mux output. That slew becomes 0.087 ns instead of the
0.072 ns that the clock input gives, and the first buffer after the mux gets
9 ps slower (0.1702 ns against 0.1611 ns, derated). The layout tool gives
the constant net's driver no slew and leaves the select arc out of the
output slew. Every late clock path through a mux, and with it every hold
figure and greatest insertion delay, is therefore larger in OpenSTA. On run 08 the
figures move by up to 9.4 ps at the slow corner, 3.4 ps at the typical and
1.8 ps at the fast corner when the select arcs are disabled in OpenSTA, and
``scan_clk``'s greatest insertion then reads 3.300 ns against the model's
3.301 ns. It is also why the hold of ``scan_in[1]`` in the slow shift model
of run 08 lay 10 ps apart and failed the former limit of 10 ps. Because
the select pin never switches, the model holds the physical figure and
OpenSTA a pessimistic one. The model's hold arcs are therefore up to 10 ps
below OpenSTA's hold figures, which the chip's hold margins must cover.

The smaller effect lies in data paths through gates such as the AND-OR
input gate of ``loc_in_data[3]`` (``_052802_``, an ``a22oi``), whose early
output slew is 0.115 ns in OpenSTA and 0.101 ns in the layout tool. The
data delay is then about 7 ps longer in OpenSTA, and its hold figure lower.
With the select arcs disabled, the remaining differences on run 08 lie
between -4 ps and +8 ps, the largest in local-port hold at the slow corner.

The select arcs raise OpenSTA's figures only, so a difference can reach
-13.4 ps (9.4 ps from the muxes and 4 ps from the rest) on one side and
+8 ps on the other. The tolerance is 15 ps. That is below a quarter of the
smallest port slack of run 08, 0.069 ns (scan inputs, hold, shift mode, fast
corner), and about a tenth of the 110 to 170 ps by which the underated model
differs. With every hold arc of the slow shift model raised by 20 ps, the
comparison fails 65 of that model's 148 hold figures. The other 83 lie 5 to
10 ps low in the model as written, mostly by the select arcs, and pass, so an
error of 20 ps in a single arc can go unseen.

4.3 Results
-----------

The port figures were measured by ``make handoff`` on a copy of run 08's
routed database (commit 4aa53fe). The release run 10 rebuilt the same
layout, with the same checksums of the DEF and the GDS, and its comparison
passed with the same figures. Each row gives a group of ports. A setup
or hold figure is the largest of the group, a late clock-to-output time or
greatest insertion delay the largest and an early time or least insertion
delay the smallest. The difference is the largest of the group between a
port's model figure and its routed figure, and the slack is the group's
worst with the SDC's budgets. All 3,528 figures lie within 15 ps of their
arcs, the farthest 10 ps apart (hold of ``scan_in[1]``, shift mode, slow
corner), and the differences of 7 to 10 ps are those of the clock muxes of
section 4.2. The smallest port slack is 0.069 ns in hold (scan inputs,
shift mode, fast corner) and 1.544 ns in setup (local port inputs,
functional mode, slow corner).

The functional models are compared in the table below.

=======  =====================  =========  ==================  =====  ==========  ===========  ==========  ==========
Corner   Ports                  Clock      Figure              Count  Model (ns)  Routed (ns)  Apart (ps)  Slack (ns)
=======  =====================  =========  ==================  =====  ==========  ===========  ==========  ==========
slow     clock pins             core_clk   greatest insertion  1      1.965       1.972        -6
slow     clock pins             core_clk   least insertion     1      1.303       1.303        0
slow     clock pins             rx_clk0-3  greatest insertion  4      1.709       1.711        -6
slow     clock pins             rx_clk0-3  least insertion     4      0.870       0.870        0
slow     clock pins             tx_clk     greatest insertion  1      1.435       1.437        -2
slow     clock pins             tx_clk     least insertion     1      1.203       1.203        0
slow     receive lane inputs    rx_clk0-3  hold                72     -0.051      -0.046       -10         0.396
slow     receive lane inputs    rx_clk0-3  setup               72     1.199       1.199        0           2.960
slow     transmit lane outputs  tx_clk     late output         72     2.515       2.518        -7          2.041
slow     transmit lane outputs  tx_clk     early output        72     1.987       1.987        -2          1.937
slow     local port inputs      core_clk   hold                67     1.100       1.101        -8          0.539
slow     local port inputs      core_clk   setup               67     1.114       1.114        1           1.544
slow     local port outputs     core_clk   late output         67     3.371       3.374        -5          3.035
slow     local port outputs     core_clk   early output        67     2.378       2.378        1           0.637
slow     scan outputs           core_clk   late output         8      3.953       3.957        -5          2.452
slow     scan outputs           core_clk   early output        8      2.671       2.672        -3          0.931
typical  clock pins             core_clk   greatest insertion  1      1.237       1.237        0
typical  clock pins             core_clk   least insertion     1      0.816       0.816        0
typical  clock pins             rx_clk0-3  greatest insertion  4      1.093       1.093        -2
typical  clock pins             rx_clk0-3  least insertion     4      0.543       0.543        0
typical  clock pins             tx_clk     greatest insertion  1      0.925       0.925        0
typical  clock pins             tx_clk     least insertion     1      0.766       0.766        0
typical  receive lane inputs    rx_clk0-3  hold                72     -0.031      -0.029       -5          0.379
typical  receive lane inputs    rx_clk0-3  setup               72     0.739       0.739        0           3.420
typical  transmit lane outputs  tx_clk     late output         72     1.545       1.548        -5          3.011
typical  transmit lane outputs  tx_clk     early output        72     1.239       1.240        -2          1.190
typical  local port inputs      core_clk   hold                67     0.709       0.712        -3          0.300
typical  local port inputs      core_clk   setup               67     0.595       0.596        -1          2.761
typical  local port outputs     core_clk   late output         67     2.057       2.060        -3          3.651
typical  local port outputs     core_clk   early output        67     1.482       1.482        1           0.370
typical  scan outputs           core_clk   late output         8      2.392       2.395        -3          3.316
typical  scan outputs           core_clk   early output        8      1.652       1.651        1           0.539
fast     clock pins             core_clk   greatest insertion  1      0.826       0.826        0
fast     clock pins             core_clk   least insertion     1      0.539       0.539        1
fast     clock pins             rx_clk0-3  greatest insertion  4      0.741       0.741        -1
fast     clock pins             rx_clk0-3  least insertion     4      0.365       0.364        0
fast     clock pins             tx_clk     greatest insertion  1      0.625       0.626        0
fast     clock pins             tx_clk     least insertion     1      0.519       0.519        0
fast     receive lane inputs    rx_clk0-3  hold                72     -0.011      -0.010       -2          0.360
fast     receive lane inputs    rx_clk0-3  setup               72     0.478       0.478        0           3.680
fast     transmit lane outputs  tx_clk     late output         72     1.006       1.007        -2          3.552
fast     transmit lane outputs  tx_clk     early output        72     0.820       0.820        -1          0.770
fast     local port inputs      core_clk   hold                67     0.486       0.487        1           0.169
fast     local port inputs      core_clk   setup               67     0.307       0.308        -1          3.444
fast     local port outputs     core_clk   late output         67     1.316       1.317        -1          3.999
fast     local port outputs     core_clk   early output        67     0.978       0.977        1           0.221
fast     scan outputs           core_clk   late output         8      1.510       1.511        -1          3.805
fast     scan outputs           core_clk   early output        8      1.087       1.086        1           0.330
=======  =====================  =========  ==================  =====  ==========  ===========  ==========  ==========

The shift models are compared in the table below.

=======  =====================  ========  ==================  =====  ==========  ===========  ==========  ==========
Corner   Ports                  Clock     Figure              Count  Model (ns)  Routed (ns)  Apart (ps)  Slack (ns)
=======  =====================  ========  ==================  =====  ==========  ===========  ==========  ==========
slow     clock pins             scan_clk  greatest insertion  1      3.301       3.308        -7
slow     clock pins             scan_clk  least insertion     1      2.504       2.500        4
slow     receive lane inputs    scan_clk  hold                72     1.711       1.716        -10         1.112
slow     receive lane inputs    scan_clk  setup               72     -0.227      -0.228       1           25.840
slow     transmit lane outputs  scan_clk  late output         72     4.173       4.179        -7          27.808
slow     transmit lane outputs  scan_clk  early output        72     3.487       3.490        -4          0.562
slow     local port inputs      scan_clk  hold                67     2.435       2.437        -8          0.390
slow     local port inputs      scan_clk  setup               67     -0.094      -0.095       1           25.707
slow     local port outputs     scan_clk  late output         67     4.704       4.710        -7          27.277
slow     local port outputs     scan_clk  early output        67     3.583       3.586        -3          0.659
slow     scan inputs            scan_clk  hold                9      2.535       2.540        -10         0.287
slow     scan inputs            scan_clk  setup               9      3.044       3.045        2           22.567
slow     scan outputs           scan_clk  late output         8      5.291       5.293        -8          26.694
slow     scan outputs           scan_clk  early output        8      3.880       3.881        -4          0.953
typical  clock pins             scan_clk  greatest insertion  1      2.077       2.078        0
typical  clock pins             scan_clk  least insertion     1      1.585       1.583        1
typical  receive lane inputs    scan_clk  hold                72     1.107       1.107        -3          0.664
typical  receive lane inputs    scan_clk  setup               72     -0.158      -0.156       -2          26.939
typical  transmit lane outputs  scan_clk  late output         72     2.605       2.606        -2          28.211
typical  transmit lane outputs  scan_clk  early output        72     2.198       2.197        2           0.325
typical  local port inputs      scan_clk  hold                67     1.562       1.563        3           0.209
typical  local port inputs      scan_clk  setup               67     -0.176      -0.174       -2          26.957
typical  local port outputs     scan_clk  late output         67     2.910       2.912        -1          27.906
typical  local port outputs     scan_clk  early output        67     2.254       2.252        2           0.381
typical  scan inputs            scan_clk  hold                9      1.628       1.629        -3          0.143
typical  scan inputs            scan_clk  setup               9      1.788       1.790        -2          24.993
typical  scan outputs           scan_clk  late output         8      3.246       3.247        -2          27.570
typical  scan outputs           scan_clk  early output        8      2.423       2.422        2           0.550
fast     clock pins             scan_clk  greatest insertion  1      1.398       1.398        0
fast     clock pins             scan_clk  least insertion     1      1.065       1.063        1
fast     receive lane inputs    scan_clk  hold                72     0.758       0.758        -2          0.418
fast     receive lane inputs    scan_clk  setup               72     -0.119      -0.118       -1          27.561
fast     transmit lane outputs  scan_clk  late output         72     1.722       1.722        -1          28.435
fast     transmit lane outputs  scan_clk  early output        72     1.468       1.467        1           0.191
fast     local port inputs      scan_clk  hold                67     1.067       1.067        2           0.109
fast     local port inputs      scan_clk  setup               67     -0.218      -0.217       -1          27.660
fast     local port outputs     scan_clk  late output         67     1.897       1.897        0           28.260
fast     local port outputs     scan_clk  early output        67     1.503       1.502        1           0.226
fast     scan inputs            scan_clk  hold                9      1.108       1.108        -2          0.069
fast     scan inputs            scan_clk  setup               9      1.051       1.052        -1          26.391
fast     scan outputs           scan_clk  late output         8      2.091       2.091        1           28.066
fast     scan outputs           scan_clk  early output        8      1.612       1.611        2           0.334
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
reset ports are not compared with the routed timing. The comparison of
section 5 with the sign-off timing is that of run 04 and was not repeated on
run 08. The figures with the select arcs of the clock muxes disabled
(section 4.2) come from a separate OpenSTA session on run 08's hand-off that
is not part of ``make handoff``, and the cause of the smaller difference in
data paths was read on one gate only. The abstract and the
GDS are compared with each other and with the netlist, and the GDS is the
file that the sign-off DRC and LVS of the run read (the same SHA-256 in
``fsw_source.txt``), but neither DRC nor LVS runs on the hand-off itself.
The kit's extra DRC rules and its density rules were not run. The Gray-bus
report is taken as ``make gray-bus`` writes it, from the layout tool's own
extraction, not from the hand-off parasitics. The GDS check imports the
Python package ``gdstk``, which ``make python-packages`` installs at the
version pinned in ``python-requirements.txt``.

7 Release 1.1
=============

The views of release 1.1 are written by ``make eco-handoff`` into
``build/eco/handoff`` from the ECO layout in ``build/eco/flow``, with the
same commands and checks as those of release 1.0 (sections 1 to 5), and
``make compare-releases`` then holds the abstract, the outline and the pins
of the routed layout to those of release 1.0. The views are listed below
against release 1.0.

===============  ================================================================
View             Release 1.1 against release 1.0
===============  ================================================================
GDS              new: 147 cells added and 18 removed by ECO 1, every other cell
                 and the grid in place
LEF abstract     the same file (``compare_releases.py``)
Liberty          written again; every port arc held to the routed timing of
                 the ECO layout within 0.015 ns; 2,393 of the 3,528 routed
                 port figures differ, by at most 30.1 ps (run 16)
Netlist          new: scan chains 1 and 6 hold 1,609 flops
SPEF             extracted again from the ECO layout
SDC              the same files
Pin order        the same files, and every pin of the routed layout in the
                 same place (``compare_releases.py``)
Gray-bus report  from the ECO layout, 12 buses, all met
===============  ================================================================

``make test-compare-releases`` shows the comparison failing on the abstract
with two pins exchanged that ``make test-handoff`` writes.

8 Release 1.2
=============

The views of release 1.2 are written by ``make eco2-handoff`` into
``build/eco2/handoff`` from the ECO 2 layout in ``build/eco2/flow``, with
the same commands and checks as those of release 1.0 (sections 1 to 5), and
``make compare-releases`` then holds the abstract, the outline and the pins
of the routed layout to those of release 1.0. The views are listed below
against release 1.0.

===============  ================================================================
View             Release 1.2 against release 1.0
===============  ================================================================
GDS              new: 147 cells added and 18 removed by ECO 1, 4,117 added
                 and 2,781 removed by ECO 2, every other cell and the grid in
                 place
LEF abstract     the same file (``compare_releases.py``)
Liberty          written again; every port arc held to the routed timing of
                 the ECO 2 layout within 0.015 ns; 3,049 of the 3,528 routed
                 port figures differ, 2,895 by more than 1 ps, at most
                 134.7 ps outside the scan outputs and 393 ps on
                 ``scan_out[1]`` (run 17e)
Netlist          new: scan chains 2 and 6 hold 1,623 and 1,617 flops
SPEF             extracted again from the ECO 2 layout
SDC              the same files
Pin order        the same files, and every pin of the routed layout in the
                 same place (``compare_releases.py``)
Gray-bus report  from the ECO 2 layout, 12 buses, all met
===============  ================================================================

9 Release 2.0
=============

The views of release 2.0 are written by ``make r2-handoff`` into
``build/release2/handoff`` from the new layout in ``build/release2/flow``,
with the same commands and checks as those of release 1.0 (sections 1 to
5). The target first writes the spare table (``make spare-table``), which
goes out with the views as ``spare_table.csv`` and is listed in the
checksums. The scan check (``scan_chains.py``) leaves the spare flops out,
since they stand on no chain. ``make r2-compare-releases`` holds the
abstract, the outline, the pins, the SRAM places and orientations, the
supply grid (the DEF's special nets) and the handed-off ``func.sdc``,
``shift.sdc``, ``pins.tcl`` and ``pins.txt`` to those of release 1.0, and
``make r2-port-changes`` compares every routed port figure with that of
release 1.2. ``make signoff`` runs both once the views of every release
are written. The views are listed below against release 1.0.

===============  ================================================================
View             Release 2.0 against release 1.0
===============  ================================================================
GDS              new: every cell placed again, with 1,554 spare cells in 74
                 groups, the SRAMs and the grid in the places of release 1.0
LEF abstract     written again: outline, pins, layers and obstructions equal,
                 antenna figures of 273 of the 311 pins differ
Liberty          written again, and every port arc held to the routed timing
                 of the new layout within 0.015 ns, the listed hold of
                 ``loc_in_valid`` within 0.030 ns on the safe side. All 3,528 routed port figures differ from
                 release 1.2, 3,512 by more than 1 ps, by up to 896.1 ps
                 outside the scan ports, 1,090.9 ps on ``scan_en`` and
                 716.8 ps on ``scan_out[5]``.
Netlist          new: 8 chains of 1,605 to 1,607 flops, the spare cells
                 included with their flops on no chain
SPEF             extracted from the new layout
SDC              the same files (``compare_releases.py``)
Pin order        the same files, and every pin of the routed layout in the
                 same place (``compare_releases.py``)
Gray-bus report  from the new layout, 12 buses, all met
Spare table      new: ``spare_table.csv``, 1,554 spares, none used
===============  ================================================================

The figures are those of ``make r2-handoff`` on the layout of run 20 (the
working build of commit b4f3a1f), with ``make r2-compare-releases`` and
``make r2-port-changes`` run on its views. Every check passed, with the
three points below.

=======================  ==========================================================
Check                    Result on the views of release 2.0
=======================  ==========================================================
Release comparison       passed with ``--new-layout``: the abstract's outline,
                         pins, layers and obstructions equal release 1.0's
                         (2,801 lines), and the antenna figures of 273 of the
                         311 pins differ, since a new layout has other nets
                         behind them. The routed pins, SRAM places, supply
                         grid (73,359 DEF lines), both SDC files and the pin
                         order are equal.
SPEF annotation          passed at every corner. The 1,258 open outputs of the
                         unused spares (17 in each group) have no wire and are
                         counted apart, and every other driver is annotated.
                         ``make test-handoff`` shows the check failing on a slow
                         SPEF without the net of one cell output.
Port timing comparison   passed, 584 and 592 figures a model within 0.015 ns but
                         the hold of ``loc_in_valid``, which is listed to stand
                         up to 0.030 ns on the safe side and stands 15 to 27 ps
                         above the routed figure at the slow and typical
                         corners of both modes.
=======================  ==========================================================

The path of that hold runs from the port's input buffer over a 75 fF net
through a NAND2 and an a22oi_1 (``_046261_``) to ``u_local.expect_header``.
Read with the same SPEF, the same SDC and the same Liberty tables, the
layout tool gives the a22oi_1 arc a derated delay of 0.128 ns and OpenSTA
0.157 ns, at an input slew of 0.202 ns in both. The model is written by the
layout tool, so its hold requirement stands up to 27 ps above the routed
figure of OpenSTA, which sign-off uses. A hold arc above the routed figure
asks more of the chip than the block needs, so the model errs on the safe
side. Every other port figure of release 2.0, and every figure of releases
1.0 to 1.2, lies within the 0.015 ns of section 4.2, and the listed figure
is still held to that tolerance on the unsafe side. ``make
test-port-changes`` shows the port timing comparison of two releases
failing on a figure file with a line cut short.

10 Release 2.1
==============

The views of release 2.1 are written by ``make r21-handoff`` into
``build/release21/handoff`` from the ECO 3 layout in
``build/release21/flow``, with the same commands and checks as those of
release 2.0 (section 9). The spare table now marks the spares that ECO 3
used, from the ECO's ``SPARE_USED`` list. ``make r21-test-handoff`` runs the
bad inputs of ``make test-handoff`` on these views, as ``make
r2-test-handoff`` does on those of release 2.0, with the same listed hold
allowance of ``loc_in_valid``. ``make r21-compare-releases`` holds the
abstract, the outline, the pins, the SRAM places, the supply grid and the
handed-off SDC and pin-order files to those of release 2.0 in full, and
``make r21-port-changes`` compares every routed port figure with that of
release 2.0. The views are listed below against release 2.0.

===============  ================================================================
View             Release 2.1 against release 2.0
===============  ================================================================
GDS              new metal and vias: 49 spare cells wired in, 138 nets routed
                 again, every cell, the fill and the grid in place
LEF abstract     the same file, antenna figures included
Liberty          written again, and every port arc held to the routed timing
                 of the ECO layout within 0.015 ns (``loc_in_valid`` hold
                 within 0.030 ns on the safe side, as in release 2.0). Of the
                 3,528 routed port figures 1,522 differ from release 2.0, 56
                 by more than 1 ps, by up to 6.2 ps in functional mode, 8.7
                 ps in shift mode and 18.7 ps on ``scan_out[7]``.
Netlist          new: chain 1 holds the two used spare flops (1,608 flops)
SPEF             extracted from the ECO layout
SDC              the same files
Pin order        the same files, and every pin in the same place
Gray-bus report  from the ECO layout, 12 buses, all met
Spare table      ``spare_table.csv``, 1,554 spares, 49 marked used
===============  ================================================================

The figures are those of ``make r21-handoff``, ``make r21-compare-releases``
and ``make r21-port-changes`` on the working build of run 22, and every
check passed. The SPEF check first failed on three spare tie-high cells
whose every load ECO 3 took, since an unloaded net has no wire to annotate.
It now counts a tie cell without a load with the open outputs of the unused
spares, and ``make r21-test-handoff`` shows it still failing on a SPEF
without the net of one cell output.

11 Release 3.0
==============

The views of release 3.0 are written by ``make r3-handoff`` into
``build/release3/handoff`` from the new layout in ``build/release3/flow``,
with the same commands and checks as those of release 2.0 (section 9), and
``make r3-test-handoff`` runs the bad inputs of ``make test-handoff`` on
them with the same listed hold allowance of ``loc_in_valid``. ``make
r3-compare-releases`` holds the outline, the pins, the SRAM places, the
supply grid, the handed-off SDC and pin-order files and the abstract, but
for its pins' antenna figures, to those of release 2.1, and ``make
r3-port-changes`` compares every routed port figure with that of release
2.1. The views are listed below against release 2.1.

===============  ================================================================
View             Release 3.0 against release 2.1
===============  ================================================================
GDS              new layout with 270 clock gates and 1,617 spare cells in 77
                 groups
LEF abstract     the same pins, obstructions and outline; the antenna figures
                 of 266 of the 311 pins differ, as the new nets behind them
Liberty          written from the new layout, every port arc held to its
                 routed timing within 0.015 ns. All 3,528 routed port figures
                 differ from release 2.1, 3,521 by more than 1 ps, by up to
                 1,202 ps in functional mode (``tx_data0[15]``, output), 1,248
                 ps in shift mode (``rx_data2[7]``, setup) and 525 ps on
                 ``scan_out[6]``
Netlist          new: 8 chains of 1,605 to 1,607 flops
SPEF             extracted from the new layout
SDC              the same files
Pin order        the same files, and every pin in the same place
Gray-bus report  from the new layout, 12 buses, all met
Spare table      ``spare_table.csv``, 1,617 spares, none used
===============  ================================================================

The figures are those of ``make r3-handoff``, ``make r3-compare-releases``
and ``make r3-port-changes`` on the working build of run 25, and every
check passed. The transmit outputs move most, because ``tx_clk`` reaches
its registers about 0.58 ns later behind the gates of the transmit FIFOs'
read side, and the lane inputs, whose capture branches follow the mean
insertion of their lane trees, which the gated entries lengthen
(``rx_clk2`` about 0.5 ns later at the tree stage).

12 Release 3.1
==============

The views of release 3.1 are written by ``make r3-handoff`` into
``build/release3/handoff`` from its layout in ``build/release3/flow``, with
the commands and checks of release 3.0 (section 11), and ``make
r3-test-handoff`` runs the bad inputs on them. ``make r3-compare-releases``
holds the outline, the pins, the SRAM places, the supply grid, the
handed-off SDC and pin-order files and the abstract, but for its pins'
antenna figures, to those of release 3.0, which ``make r30-gds
r30-handoff`` lays out and writes again, and ``make r3-port-changes``
compares every routed port figure with release 3.0's. The views are listed
below against release 3.0.

===============  ================================================================
View             Release 3.1 against release 3.0
===============  ================================================================
GDS              new layout with 268 clock gates and 1,554 spare cells in 74
                 groups
LEF abstract     the same pins, obstructions and outline; the antenna figures
                 of 241 of the 311 pins differ, as the new nets behind them
Liberty          written from the new layout, every port arc held to its
                 routed timing within 0.015 ns. 3,526 of the 3,528 routed
                 port figures differ from release 3.0, 3,510 by more than
                 1 ps, by up to 1,017 ps in functional mode (``rx_data3[0]``,
                 setup), 846 ps in shift mode (``rx_data3[0]``, setup) and
                 480 ps on ``scan_out[4]``
Netlist          new: 8 chains of 1,605 to 1,607 flops
SPEF             extracted from the new layout
SDC              the same files
Pin order        the same files, and every pin in the same place
Gray-bus report  from the new layout, 12 buses, all met
Spare table      ``spare_table.csv``, 1,554 spares, none used
===============  ================================================================

The figures are those of run 32 (working build of commit 1471260), whose
layout run 33 rebuilt. One inverter that timing repair left without a load
has no wire to annotate, and the hand-off parasitics check counts such a
driver apart. In runs 32 and 33 the hand-off checks and the bad inputs of
``make r3-test-handoff`` passed.

