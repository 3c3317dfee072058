.. ------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ------------------------------------------------------------------

==================================
Funafuti-FSW: integration notes
==================================

1 Block in the chip
===================

1.1 Outline and orientation
---------------------------

The payload ASIC carries two instances of ``fsw``, one for each pair of laser
terminals, and joins them through the chip fabric on the local port. Each
instance is a flat hard macro of 3578.40 x 1209.60 um (4.33 mm2), placed in
orientation R0 between the SerDes row on its north edge and the payload
fabric on its south edge. The core is 3558.24 x 1186.92 um, inset by 10.08 um
on the west and east and 11.34 um on the north and south. The origin of the
abstract is the lower left corner of the die.

1.2 Pins
--------

Every signal pin is a Metal4 rectangle of 0.20 x 0.72 um that reaches the die
edge. The lane pins and ``tx_clk`` stand on the north edge in SerDes lane order
from west to east, each lane group in one of the gaps between the north SRAM
strip's macros. The local port, ``core_clk``, the resets of the core and the
test pins stand on the south edge. The pin-order file
``constraints/pins.txt`` (with ``constraints/pins.tcl`` made from it) places
the groups, and the table below gives them as the routed layout has them.

.. include:: pin_table.rst

1.3 Layers over the block
-------------------------

The block routes signals on Metal1 to Metal5 and builds its supply grid on
Metal5 and TopMetal1, so the abstract obstructs Metal1 to Metal5 over the whole
outline and TopMetal1 carries only the supply pins. The chip may route over
the block on TopMetal2 alone, which belongs to chip power (section 2). Chip
signals must reach the block's pins at its edges on Metal4 and must not cross
it on any layer.

2 Power
=======

The block's supply pins are TopMetal1 straps 2.2 um wide that run north to
south over the whole 1209.6 um height, one of each net every 75.6 um with VDD
and VSS 37.8 um apart, 47 of each net. Four short straps of each net stand in
the SRAM strips. On the sustained workload the block draws
103.3 mW at 1.2 V (typical corner, run 10), so
86.1 mA flows in each rail. TopMetal2 belongs to chip power. The chip
must cross the TopMetal1 straps with its own TopMetal2 straps and place TopVia2
at every crossing with a strap of the same net.

2.1 IR-drop budget
------------------

The static IR-drop limit is 2.5% of the supply (30 mV) per rail, from the
chip's supply pads to any cell pin. The chip's drop and the block's drop add,
so the limit is shared as the table below shows.

==============================================  ======  =============
Part                                            Share   Drop at 1.2 V
==============================================  ======  =============
Chip grid, supply pads to the block's edges     1.0%    12 mV
TopMetal2 straps over the block, with TopVia2   0.5%    6 mV
Block, from the crossings to the cell pins      1.0%    12 mV
==============================================  ======  =============

The block's part is signed off with feeds at the crossings of the grid in
section 2.2 (Funafuti-FSW frame switch: specification, section 11.4). In run
10 it was 0.132% on VDD and 0.106% on VSS.

2.2 TopMetal2 grid over the block
---------------------------------

The chip's TopMetal2 grid over the block must meet the requirements below.

=====================  =======================================================
Item                   Requirement
=====================  =======================================================
Direction              East to west, across every TopMetal1 strap
Width                  At least 16 um
Pitch                  At most 100.8 um for each net, VDD and VSS alternating
                       50.4 um apart
Vias                   A TopVia2 array at every crossing with a strap of the
                       same net, 8 cuts in a 2.2 x 16 um crossing
Feeds                  Each strap joined to the chip grid at both the west and
                       the east edge of the block
=====================  =======================================================

The block's figure assumes VDD straps centred at y = 25.2 + 100.8k um and VSS
straps at y = 75.6 + 100.8k um (k = 0 to 11) from the die's south edge.

The width follows from the 0.5% share. A strap fed at both ends that carries
a current I spread evenly over its length L drops I x R / 8 at its middle,
where R = rho x L / W is its resistance. The straps over the logic between the
SRAM strips carry the most. In run 07a the densest 100.8 um of height drew
11.95 mA, against a mean of 83.8 / 12 = 6.98 mA. TopMetal2 has 0.0145 ohm per
square and L is 3578.4 um. With 5.8 mV for the strap and 0.2 mV for the vias,
the width must be

    W >= 11.95 mA x 0.0145 ohm x 3578.4 um / (8 x 5.8 mV) = 13.4 um,

and 16 um is chosen, which also brings TopMetal2 over the block above the
kit's 25% minimum density (2 x 16 / 100.8 = 32%). With the feed currents of
run 07a, which are not even along a strap, the worst strap drops 4.98 mV. A
crossing holds 8 TopVia2 cuts of 2.2 ohm each (0.9 um cuts at 1.96 um pitch
with 0.5 um enclosure), 0.275 ohm in all, and the largest current into one
crossing, 0.33 mA, drops 0.09 mV there. The part over the block thus comes to
5.1 mV (0.42%). Since the strap drop grows with pitch over width, a finer
pitch with narrower straps meets the share as long as the width is at least
16/100.8 of the pitch. A strap fed from one end only would drop four times as
much (20 mV), which the budget does not allow. The block of run 10 draws
2.8% more than that of run 07a (103.3 against 100.5 mW), which raises the
width needed to 13.8 um, still below the 16 um required.

3 Clocks
========

3.1 Sources and jitter
----------------------

Every clock enters at its own pin and passes a test-clock mux next to it,
which puts ``scan_clk`` on all six roots when ``test_mode`` is 1. The clocks
are listed below. The constraints take 3% of each period as setup
uncertainty and 50 ps as hold uncertainty. Clock skew inside the block is
timed with the propagated tree and is not part of the uncertainty, so the
setup uncertainty is what the source's period jitter may use, and the
recovered clocks are timed at their fast extreme of +100 ppm.

===========  ===========================  =========  ===========  =================
Clock        Source                       Frequency  Timed (ns)   Jitter allowed
===========  ===========================  =========  ===========  =================
core_clk     chip clock generator         115 MHz    8.695        0.261 ns
rx_clk0..3   SerDes receiver, per lane    125 MHz    7.999        0.240 ns
tx_clk       SerDes transmit PLL          125 MHz    7.999        0.240 ns
scan_clk     tester, shift mode only      25 MHz     40.0         1.2 ns
===========  ===========================  =========  ===========  =================

The jitter allowed is the period jitter, peak to peak, that the source may
show before any path of the block loses setup margin that the sign-off did
not count.

3.2 Insertion delay
-------------------

The insertion delay of each clock, from its pin to the clock pins of its
registers, latches and SRAMs, is listed below at each corner, least to
greatest, with the 5% early and late derates. The figures are those of the
hand-off timing of run 10 (``make port-timing``), which the Liberty
models carry as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
``scan_clk`` is timed in shift mode, the others in functional mode.

==========  ==============  ==============  ==============
Clock       Slow (ns)       Typical (ns)    Fast (ns)
==========  ==============  ==============  ==============
core_clk    1.303 to 1.972  0.816 to 1.237  0.539 to 0.826
rx_clk0..3  0.870 to 1.711  0.543 to 1.093  0.364 to 0.741
tx_clk      1.203 to 1.437  0.766 to 0.925  0.519 to 0.626
scan_clk    2.500 to 3.308  1.583 to 2.078  1.063 to 1.398
==========  ==============  ==============  ==============

The local port budgets count from the mean arrival of ``core_clk`` at the
block's registers, which the sign-off of run 10 gives as 1.807, 1.134 and 0.752 ns
at the slow, typical and fast corners. The chip's tree should reach the
block's ``core_clk`` pin that much ahead of the fabric's registers that face
the local port, so that both sides see one clock edge.

At the slow corner, with the late derate on every arrival, the earliest and
latest register of each clock lie as follows (``make clock-tree``, run
10), which is how the insertion and skew limits of the specification
are judged. The receive capture
registers are the earliest of each lane, on a branch of their own.

===========  ======  ========  ========  =========
Clock        Sinks   Min (ns)  Max (ns)  Skew (ns)
===========  ======  ========  ========  =========
core_clk     9752    1.362     1.893     0.532
rx_clk0      692     1.287     1.413     0.126
rx_clk1      692     0.990     1.305     0.314
rx_clk2      692     1.063     1.392     0.329
rx_clk3      692     1.411     1.609     0.198
tx_clk       282     1.288     1.324     0.036
===========  ======  ========  ========  =========

4 Resets and test
=================

4.1 Resets
----------

Every reset is asynchronous and active low, and is released inside the block
through a synchronizer in each domain that it clears, so the chip needs no
reset sequencing. The reset nets need a delay bound, and from release 3.1
``rx_rst_n0..3`` and ``tx_rst_n`` must each stay asserted for at least three
``core_clk`` cycles (26.1 ns). The resets are listed below (Funafuti-FSW frame
switch: specification, section 9.2).

============  ===========  ======================================================
Reset         Domain       A reset of this port alone
============  ===========  ======================================================
core_rst_n    core_clk     Clears queues, replay windows, route table, settings
                           and counters. Both links go down with the restart
                           flag set, and frames held in the block are lost.
                           ``loc_in_ready`` is low while it is asserted.
rx_rst_n0..3  rx_clk0..3   Clears one lane's capture and elastic buffer. Its
                           link realigns and initializes again and loses no
                           frame.
tx_rst_n      tx_clk       Clears both transmit FIFOs. Both links initialize
                           again without the restart flag and lose no frame.
============  ===========  ======================================================

A reset takes effect in its own domain as soon as it is asserted, and its
release reaches that domain's logic two clock edges later. In release 3.1 the
core side of a lane or of the transmit FIFOs follows two or three ``core_clk``
edges after the assertion and three or four after the release. No port
accepts a transfer while the logic behind it is in reset.

4.2 Test ports
--------------

In functional use ``test_mode`` and ``scan_en`` must be tied to 0, and
``scan_clk`` and ``scan_in[7:0]`` should be tied to 0. ``scan_out[7:0]``
toggle with the core logic in functional mode and may be left open.

In shift mode (``test_mode`` = 1) ``scan_clk`` drives all six clock roots,
every internal reset is held inactive, and ``scan_en`` selects shift (1) or
capture (0). The chains run from ``scan_in[n]`` to ``scan_out[n]``, one for each
n from 0 to 7, and are stitched by location. A chain that changes clock root
passes a lockup latch. The chains are listed below (run 10).

=====  ============  =============  =====  ==============
Chain  Input         Output         Flops  Lockup latches
=====  ============  =============  =====  ==============
0      scan_in[0]    scan_out[0]    1599   1
1      scan_in[1]    scan_out[1]    1599   2
2      scan_in[2]    scan_out[2]    1599   1
3      scan_in[3]    scan_out[3]    1600   2
4      scan_in[4]    scan_out[4]    1599   1
5      scan_in[5]    scan_out[5]    1599   2
6      scan_in[6]    scan_out[6]    1599   1
7      scan_in[7]    scan_out[7]    1600   2
=====  ============  =============  =====  ==============

The chains hold all 12,794 scan flops, 1,599 or 1,600 each.

Scan shift is run at 25 MHz. Every port has a budget of 10 ns against
``scan_clk`` in shift mode.

5 Port timing
=============

5.1 Budgets
-----------

The port budgets of the specification hold at every corner and are listed
below. Receive and transmit budgets count from the clock at the block's pin,
and the local port budgets from ``core_clk`` at the block's registers, which
is the clock that the fabric is balanced to (section 3.2).

==================  ==========  =================================================
Ports               Clock       Budget
==================  ==========  =================================================
rx_data, rx_k       rx_clk0..3  Valid from 0.4 to 3.6 ns after the clock
tx_data, tx_k       tx_clk      Output delay of 3.2 ns to the next clock edge
loc_in_*            core_clk    Input delay of 3.9 ns
loc_out_*           core_clk    Output delay of 3.9 ns, 20 fF load
scan ports          scan_clk    10 ns each way, shift mode
==================  ==========  =================================================

5.2 Measured port timing
------------------------

The worst port slack of each group in functional mode, measured on the
hand-off netlist and parasitics of run 10 (``make port-timing``), is
listed below. Doc/handoff.rst gives every figure of the models.

Each entry gives the figure that a model arc holds (setup or hold requirement, or clock to output, from the clock edge at the pin) and, in parentheses, the group's worst slack against the budgets of section 5.1.

=====================  ============  ==============  ==============  ==============
Ports                  Figure        Slow (ns)       Typical (ns)    Fast (ns)
=====================  ============  ==============  ==============  ==============
local port inputs      hold          1.101 (0.539)   0.712 (0.300)   0.487 (0.169)
local port inputs      setup         1.114 (1.544)   0.596 (2.761)   0.308 (3.444)
local port outputs     late output   3.374 (3.035)   2.060 (3.651)   1.317 (3.999)
local port outputs     early output  2.378 (0.637)   1.482 (0.370)   0.977 (0.221)
receive lane inputs    hold          -0.046 (0.396)  -0.029 (0.379)  -0.010 (0.360)
receive lane inputs    setup         1.199 (2.960)   0.739 (3.420)   0.478 (3.680)
scan outputs           late output   3.957 (2.452)   2.395 (3.316)   1.511 (3.805)
scan outputs           early output  2.672 (0.931)   1.651 (0.539)   1.086 (0.330)
transmit lane outputs  late output   2.518 (2.041)   1.548 (3.011)   1.007 (3.552)
transmit lane outputs  early output  1.987 (1.937)   1.240 (1.190)   0.820 (0.770)
=====================  ============  ==============  ==============  ==============

5.3 Two instances through the local port
----------------------------------------

The two instances face each other through the fabric, on one ``core_clk``:
the local egress of one (``loc_out_*``) feeds the local ingress of the other
(``loc_in_*``), with the fabric's logic and registers between them within the
3.9 ns that each port leaves outside the block. Joined directly, the path
from one instance's output register to the other's input register takes the
late clock-to-output of the one and the setup of the other, 3.374 + 1.114 = 4.49 ns at the slow corner (section 5.2), of the 8.434 ns left after the setup uncertainty, with
the wire between them. A configuration packet of the reserved VC reaches
only the instance whose local port it enters, and its response leaves on the
same instance's egress, so each instance is configured from its own side of
the fabric.

A frame whose route names the port that it arrived on is discarded and
counted, so a VC-ID that one instance sends to the fabric must be routed by
the other to one of its links. A frame that travels link A of one instance,
the fabric and link B of the other crosses two queues and two credit loops,
each with its own credit, so the slower of the two sets the rate.

6 Traffic and known limits
==========================

Local-bound VC-IDs should be kept on VCs of their own. A link receiver is
never stalled, so when the local egress is held off (``loc_out_ready`` low),
the link's promised slots of that VC in the local queue run out, and its
credit for that VC falls to zero for every destination. Link traffic on the
other VCs keeps its rate.

The local ingress is one stream taken in order, so a local frame that waits
for a full share of its destination region holds every local frame behind
it, configuration packets and frames to the other link included. The wait
ends after at most ``TIMEOUT`` cycles (register 8'h50, 2,048 cycles or
17.8 us after reset), when the frame is discarded and counted at 8'hA6.
While a link is not up, local frames to it fill the two-slot local share of
their VC and later ones are discarded at once and counted at 8'hA5, so the
ingress keeps its rate. The fabric should stop sending to a link whose state
(register 8'h51) is not up, and should keep no more than two local frames in
flight on one VC of a link whose far end may withhold credit. A configuration
packet is answered within the bound of specification section 7.3, to which
each frame ahead of it adds up to 34 cycles, or ``TIMEOUT`` + 34 if it waits.

One VC alone is limited by its credit to 8 frames per 7.57 us loop at
``NUM_VC`` = 2, about 54% of the line rate, when the reverse line is busy,
because a header's credit counts only at its frame's trailer. The 16 credits
of both VCs cover the loop with 1.2 frames of margin, so full line rate at a
6 us round trip needs traffic spread over the VCs.

The local egress reads about 0.78 words per cycle (2.9 frames per us) while
both links write the local queue at line rate. The two links together can
therefore send about 74% of their frames to the local port at line rate.
Beyond that, their credit for the VCs of local-bound VC-IDs falls until the
egress keeps up.

In release 1.0 a far end that falls silent does not take its link down,
because SKIP words are dropped before the elastic buffers and an empty line
trips no alignment check. The link then stays up, and local frames to it
leave the ingress only by the time-out. Release 1.1 takes the link down after
1,024 core cycles without a link word (section 7).

A side whose lanes lose alignment sends ALIGN words only, and aligns again on
the far end's next ALIGN word. A far end of release 1.0 or 1.1 that is up
sends ALIGN once it has written 3,072 link words since the last one, and
only between frames. On an idle line it writes two IDLE words every 260
cycles, so a side that lost alignment can wait 399,360 cycles (3.47 ms) for
it. Under load the wait is about 3,100 link words, 3,072 and the rest of a
frame, which is 49.6 us at the line's 62.5 million words per second. A far
end of release 1.2 answers the side's ALIGN words instead, and the side is
aligned again within R + 212 cycles (section 8). The time to the first frame
after alignment is then bounded in specification section 5.6.

6.1 What was not run
--------------------

The kit's extra DRC rules and its density rules were not run, since the
sign-off of a block of over 10,000 cells leaves them out, and no metal fill is
drawn. The block's IR drop assumes the TopMetal2 grid of section 2.2, and the
chip's own share of the drop was not computed. The hand-off's DRC and LVS are
those of the sign-off run on the same GDS, and the pulse-width, period and
reset arcs of the Liberty models were not compared with the routed timing
(doc/handoff.rst, section 6). Two counter mutants of the sign-off's draw need
65,536 events or more and are not simulated, so the carry into a counter's
upper half and its read-back are not checked.

7 Release 1.1
=============

Release 1.1 is release 1.0 with ECO 1, which takes a link down when its far
end falls silent behind SKIP words (specification section 3.6). The link is
then down within 1,024 core cycles (8.9 us) of the last link word read,
register 8'h51 shows it, and the alignment-loss counter of the link (offset
11) counts the loss. It comes up again through the handshake once the far
end's words return, and the realignment wait of section 6 applies. A far end
of release 1.0 works with one of release 1.1, since no transmitter rule
changed.

The ECO was made on the routed layout of release 1.0, so the outline, the
pins and their order, the supply grid and its feeds, the clock trees and
the place of every existing cell are those of release 1.0. The LEF abstract
is the same file, and the SDC of both modes and the pin-order file are
unchanged. The items below differ for chip integration.

=====================  ======================================================
Item                   Release 1.1
=====================  ======================================================
GDS and netlist        147 cells added (20 scan flops, 125 gates, 2
                       buffers) and 18 removed, 65,254 placed cells, 366
                       nets routed again, every other cell in its place
Scan chains            chains 1 and 6 hold 1,609 flops (10 more each), the
                       others as in section 4.2, 12,814 scan flops in all,
                       no lockup latch added
Liberty and SPEF       written again from the ECO layout; of the 3,528 port
                       timing figures of both modes and three corners, 2,393
                       differ from release 1.0 and 195 by more than 1 ps
                       (run 16); the largest, 30.1 ps on
                       ``loc_out_data[57]``, comes from its register's
                       output net, which lost 9.7 fF as the router moved
                       wires beyond the nets that the ECO touched
Power                  103.2 mW on the workload (run 16)
IR drop                0.131% VDD, 0.106% VSS (run 16)
=====================  ======================================================

The views of release 1.1 are written by ``make eco-handoff`` and listed in
doc/handoff.rst, section 7.

8 Release 1.2
=============

Release 1.2 is release 1.1 with ECO 2 (specification sections 3.7 to 3.10).
A link that is up answers a far end that is down or initializing with one
ALIGN word, so a side that loses alignment against a far end of release
1.2 is aligned again within R + 212 core cycles, 902 cycles (7.8 us) at a 6
us round trip, and its first frame follows within the bounds of
specification section 5.6. Every periodic ALIGN and every IDLE word is
written once, where releases 1.0 and 1.1 write both twice, and a replayed
header read right behind an INIT_ACK is taken, where releases 1.0 and 1.1
drop it and lose a round trip. The outcomes of the releases on one link are
listed below.

====================  ===================================  ====================
Far end, staying up   Side that lost alignment             Time to aligned
====================  ===================================  ====================
release 1.0 or 1.1    any release                          up to 399,360 cycles
                                                           on an idle line,
                                                           about 3,100 link
                                                           words under load
release 1.2           any release                          R + 212 cycles
====================  ===================================  ====================

A far end of release 1.0 or 1.1 takes the single ALIGN and IDLE words and
the answers of release 1.2 like any other words, and a side of release 1.2
draws no answer from the doubled ALIGN of an older far end. No register or
counter changed, and a far end sees no other difference.

The ECO was made on the routed layout of release 1.1, so the outline, the
pins and their order, the supply grid and its feeds, the clock trees and
the place of every existing cell are those of releases 1.0 and 1.1. The LEF
abstract is the same file, and the SDC of both modes and the pin-order file
are unchanged. The items below differ for chip integration.

=====================  ======================================================
Item                   Release 1.2
=====================  ======================================================
GDS and netlist        4,117 cells added (32 scan flops, 3,045
                       copied gates, 127 fanout buffers and the cells of
                       repair) and 2,781 removed, 66,590 placed cells,
                       11,898 nets routed again, every other cell in its
                       place (run 17e)
Scan chains            chains 2 and 6 hold 1,623 and 1,617 flops, chain 1
                       1,609 as in release 1.1, the others as in section
                       4.2, 12,846 scan flops in all, no lockup latch added
Timing                 setup slack +0.785 ns (+1.445 ns in release 1.1),
                       hold +0.052 ns, at sign-off (run 17e)
Liberty and SPEF       written again from the ECO layout; of the 3,528 port
                       timing figures, 3,049 differ from release 1.0, 2,895
                       by more than 1 ps; the largest outside the scan
                       outputs is 134.7 ps (``tx_data1[7]``, slow corner),
                       and ``scan_out[1]`` moved by up to 393 ps in shift
                       mode
Power                  104.4 mW on the workload (run 17e)
IR drop                0.131% VDD, 0.106% VSS (run 17e)
=====================  ======================================================

The views of release 1.2 are written by ``make eco2-handoff`` and listed in
doc/handoff.rst, section 8.

9 Release 2.0
=============

Release 2.0 is the function of release 1.2 laid out again from synthesis
for the next tape-out of the chip, with spare cells for a metal-only ECO
(specification section 11.6). Its sources are those of release 1.2, and its
synthesized netlist is the same file. A far end sees release 1.2 (section
8), and no port, register or counter changed.

The chip keeps the block's place and outline. The outline, the pins and
their order, the SRAM places and orientations, the supply grid and its
feeds, and the SDC of both modes are those of release 1.0. The LEF abstract
is written again from the new layout. Its outline, pins, layers and
obstructions equal release 1.0's, but the antenna figures of 273 of its 311
pins differ, since they describe the nets behind the pins, which were
routed anew. The chip's antenna check must therefore read the abstract of
the release that it places. The release comparison (``make
r2-compare-releases``) finds the abstract apart from those antenna figures,
the pins of the routed layout, the SRAM places, the supply grid, both SDC
files and the pin order equal to release 1.0's. The supply feeds
generated from the release 2.0 layout equal the committed ones (sign-off
check ``rebuilt``, run 20), so the TopMetal2 grid of section 2.2 serves
every release.

Every cell was placed anew, so the GDS, the netlist, the Liberty models and
the SPEF are new files, and the hand-off adds the spare table
(``spare_table.csv``), one row for each spare cell with its place, its tie
nets and whether an ECO used it. The items below differ for chip
integration.

=====================  ======================================================
Item                   Release 2.0
=====================  ======================================================
Cells                  53,214 synthesized, as in release 1.2, and 66,407
                       placed, of which 1,554 are spare cells in 74 groups
                       (2.34%) (run 20)
Scan chains            8 chains of 1,605 to 1,607 flops, 12,846 scan flops,
                       1 or 2 lockup latches in each chain as in section
                       4.2, no spare flop on a chain
Timing                 setup slack +1.366 ns (+0.785 ns in release 1.2),
                       hold +0.041 ns (+0.052 ns), at sign-off (run 20)
Clock trees            ``core_clk`` 1.164 to 1.655 ns with 0.491 ns of
                       skew, worst lane skew 0.248 ns (``rx_clk0``) and
                       ``tx_clk`` skew 0.038 ns at the slow corner (``make
                       clock-tree``, layout of run 20)
Clock balance          mean arrival of ``core_clk`` at the registers 1.590,
                       1.017 and 0.696 ns at the slow, typical and fast
                       corners (run 20), which the chip's tree must use in
                       place of the figures of section 3.2
Liberty and SPEF       written again from the new layout
Port timing            all 3,528 port timing figures differ from release
                       1.2, 3,512 by more than 1 ps, by up to 896.1 ps in
                       functional mode (``loc_out_data[25]``, late output,
                       slow corner), 1,090.9 ps in shift mode (``scan_en``
                       setup) and 716.8 ps on the scan outputs
                       (``scan_out[5]``) (``make r2-port-changes``, layout
                       of run 20)
Port slack             smallest functional port slack 0.120 ns (local port
                       input hold, fast corner), against 0.172 ns in
                       release 1.2
Power                  100.1 mW on the workload (run 20)
IR drop                0.111% VDD, 0.108% VSS (run 20)
=====================  ======================================================

The insertion delay of each clock changed with the new tree. The Liberty
models of release 2.0 carry the figures below as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs (``make r2-handoff``, on the layout of run
20), in the form of section 3.2.

==========  ==============  ==============  ==============
Clock       Slow (ns)       Typical (ns)    Fast (ns)
==========  ==============  ==============  ==============
core_clk    1.105 to 1.783  0.713 to 1.143  0.486 to 0.777
rx_clk0..3  0.621 to 1.988  0.389 to 1.259  0.259 to 0.838
tx_clk      0.892 to 1.121  0.580 to 0.746  0.406 to 0.527
scan_clk    2.316 to 3.285  1.461 to 2.067  0.980 to 1.372
==========  ==============  ==============  ==============

The spares take 2.34% of the placed cells, against the 1.7% first
estimated, because every group needs five tie cells for the kit's fanout
limit of 8 and the link logic needed 22 link groups (specification section
11.6). A later fix that fits the spares changes the block's metal layers
only. Such an ECO can take a change of ECO 1's size in each link (a 10-bit
count with its clear and compare, 10 flops and about 9 XOR-type cells in
each lane alignment), but not one of ECO 2's size, which stays a
base-layer ECO with a new GDS of every layer. A metal-only ECO keeps the
outline, the pins and the place of every cell, and the spare table then
marks the spares that it used.

The views of release 2.0 are written by ``make r2-handoff`` and listed in
section 9 of Funafuti-FSW: hand-off views.

10 Release 2.1
==============

Release 2.1 is release 2.0 with ECO 3, a register that holds a link down
(Funafuti-FSW frame switch: specification, section 3.11). The chip's
controller can then isolate one faulty laser terminal, such as one that
sends a stream of bad frames or one behind a line with a high CRC error
rate, while the other link carries traffic, and keep a link quiet while its
terminal is serviced. While no bit is set, a far end sees release 1.2
(section 8).

10.1 Link hold
--------------

``LINK_HOLD`` is register 8'h53, RW, with bit 0 for link A and bit 1 for
link B, reset 0. A 1 holds the link down. Its transmit lanes then carry only
SKIP words from 36 core cycles after the write, register 8'h51 shows the
link down, and its alignment-loss counter (offset 11) counts the hold once
if the link was aligned. A 0 releases it, and the link aligns and
initializes again as after a loss of alignment, with no frame lost or
delivered twice. A core reset clears the register, so it also releases
every held link.

A link's credit for a VC is limited by its promises in both queues that it
can reach, so frames of the other link left in a held link's queue stop
that VC on the other link. The software must therefore use the hold in the
order below.

======  ======================================================================
Step    Action
======  ======================================================================
1       Write every route entry (8'h00 to 8'h3F) that names the link to
        another port, in one configuration packet.
2       Wait at least 2,000 core cycles (17.4 us) after the last route write,
        with the link up in register 8'h51 throughout.
3       Write the link's bit to 1.
4       Keep it for at least 1,100 core cycles (9.6 us) if the far end may be
        of release 1.1.
5       Write the bit back to 0. Restore the route entries once register
        8'h51 shows the link up again.
======  ======================================================================

No register or counter shows how many frames a queue holds, so the software
cannot see when the link's queue has drained. It waits instead the time
derived in the specification, section 3.11.1, in which the queue's 32
frames leave at line rate. The wait holds only while the link is up and its
far end returns credit. A link that is down, or whose far end gives no
credit, keeps its frames, and holding it then has the effect below.

If the bit is set first, or while the queue still holds frames of the other
link, those frames wait in the held link's queue until the release. Every VC
of the other link that has frames for the held link slows, and stops once
14 of them wait in a region (``NUM_VC`` = 2), for every destination, until
the release. Rerouting after the hold does not free them. In the order above
the other link keeps its line rate on every VC while one link is held.

Local frames for a held link fill the two slots of its local share of each
region and wait there until the release, and later ones are discarded at
once and counted at 8'hA5, as for any link that is not up (section 6). The
fabric should stop sending to a held link.

The far end of a held link receives only SKIP words. One of release 1.1 or
later takes its link down after 1,024 core cycles (8.9 us) and counts an
alignment loss. One of release 1.0 keeps its link up, as in section 6. After
the release the held side sends ALIGN words, preceded by one IDLE word after
a hold of more than 256 cycles, which far ends of every release accept. The
time from the release until register 8'h51 shows the link up depends on the
far end's release and on the hold, as listed below for R, the round trip of
the specification's section 3.9, at 690 cycles (6 us).

==================  ===============  ==========================================
Far end             Hold (cycles)    Release to link up
==================  ===============  ==========================================
release 1.2 or 2.x  any              2R + 395 cycles, 1,775 cycles (15.4 us)
release 1.1         1,100 or more    2R + 165 cycles, 1,545 cycles (13.4 us)
release 1.1         less than 1,100  the far end's next periodic ALIGN word,
                                     up to 399,360 cycles (3.47 ms) on an idle
                                     line, then R + 185 cycles
release 1.0         any              likewise
==================  ===============  ==========================================

A far end of release 1.0 never detects the hold, so no hold length avoids
the wait against it. The first frame after the link is up follows within
the bounds of the specification's section 5.6.

10.2 Chip integration
---------------------

ECO 3 was made on the routed layout of release 2.0 from its spare cells
alone (specification section 11.6). No cell was added, removed, moved or
resized, so the base layers and the place of every cell are those of
release 2.0, and only the metal and via masks change. The outline, the pins
and their order, the SRAM places, the supply grid and its feeds and the
clock-tree structure are release 2.0's. The LEF abstract and the pin-order
file are those of release 2.0, and so is the SDC of both modes. The timing
views are new, since the Liberty models and the SPEF are written again from
the ECO layout, and the spare table marks the spares that ECO 3 used. The
items below differ for chip integration.

=====================  ======================================================
Item                   Release 2.1
=====================  ======================================================
GDS and netlist        49 spare cells used (2 scan flops and 47 gates, 14 of
                       them buffers), 138 nets routed again, 66,407 placed
                       cells as in release 2.0 (run 22)
Scan chains            the two used spare flops in a ``core_clk`` segment of
                       chain 1, now 1,608 flops, 12,848 scan flops in all,
                       no lockup latch added (run 22)
Timing                 setup slack +1.366 ns and hold +0.041 ns, as in
                       release 2.0, at sign-off (run 22)
Clock trees            two ``core_clk`` sinks added at the used spare flops,
                       on a leaf of their own that a spare buffer drives;
                       ``core_clk`` 1.164 to 1.655 ns with 0.491 ns of skew
                       at the slow corner, as in release 2.0 (run 22)
Liberty and SPEF       written again from the ECO layout; of the 3,528 port
                       timing figures, 56 differ from release 2.0 by more
                       than 1 ps, by up to 6.2 ps in functional mode, 8.7 ps
                       in shift mode and 18.7 ps on ``scan_out[7]``
                       (working build of run 22)
Spare table            ``spare_table.csv`` marks the 49 spares that ECO 3
                       used, and the unused ones keep their ties
Power                  100.2 mW on the workload (run 22)
IR drop                0.111% VDD, 0.108% VSS (run 22)
=====================  ======================================================

The views of release 2.1 are written by ``make r21-handoff`` and listed in
section 10 of Funafuti-FSW: hand-off views.

11 Release 3.0
==============

Release 3.0 is the function of release 2.1 with clock gates on the register
groups whose load enable is high in few cycles (specification section 13),
laid out anew for a later tape-out. The block's place and abstract stay:
the outline, the pins and their order, the SRAM places, the supply grid and
its feeds, the constraints and the spare-cell plan are those of release 2.0,
and the LEF, the pin-order file and the SDC of both modes equal release
2.1's, but for the antenna figures of 266 of the 311 pins, which follow the
new nets behind them. Nothing changes at the ports or in the registers, and
software and the far ends see release 2.1.

11.1 Power
----------

The workload power of each release at the typical corner, from the
sign-off command's power check on its routed layout, is given below. The
block's current per rail follows at 1.2 V.

=======  ===========  ================  ===========
Release  Workload     Current per rail  Run
=======  ===========  ================  ===========
1.0      103.3 mW     86.1 mA           16
1.1      103.2 mW     86.0 mA           16
1.2      104.4 mW     87.0 mA           17e
2.0      100.1 mW     83.4 mA           20
2.1      100.2 mW     83.5 mA           22
3.0      60.1 mW      50.0 mA           25
3.1      60.7 mW      50.6 mA           32
=======  ===========  ================  ===========

With both links up and idle (no frame, only the link layer's SKIP, IDLE,
ALIGN and control words), release 3.0 draws 23.4 mW at the typical corner,
and release 2.1 73.1 mW. These two figures come from the project's own
simulation of the routed netlist over a 40 us window and its own power
script (``make r3-idle-power``, ``make r21-idle-power``), not from the
sign-off command, and leave glitches out.

11.2 Chip integration
---------------------

The items below differ from release 2.1 for chip integration.

=====================  ======================================================
Item                   Release 3.0
=====================  ======================================================
GDS and netlist        new layout, 69,452 placed cells with 270 clock gates
                       (42 of release 2.1 and 228 new) and 1,617 spare cells
                       in 77 groups (run 25)
Scan chains            8 chains of 1,605 to 1,607 flops, 12,848 scan flops;
                       every clock gate is open while ``scan_en`` is high
Timing                 setup slack +1.454 ns and hold +0.039 ns at sign-off
                       (run 25)
Clock trees            ``core_clk`` 2.041 ns insertion with 0.528 ns of skew,
                       ``tx_clk`` 1.569 ns with 0.100 ns, the lanes at most
                       1.995 ns with 0.360 ns, gated sinks included (run 25)
Liberty and SPEF       written from the new layout; 3,521 of the 3,528 port
                       figures differ from release 2.1 by more than 1 ps. The
                       transmit outputs move by up to 1.20 ns, since
                       ``tx_clk`` reaches its registers 0.58 ns later behind
                       the gates of the transmit FIFOs' read side; every port
                       budget of the interface still holds
Spare table            new places, the same cells a group
Power                  60.1 mW on the workload (run 25)
IR drop                0.169% VDD, 0.111% VSS (run 25)
=====================  ======================================================

The views of release 3.0 are written by ``make r3-handoff``.

12 Release 3.1
==============

Release 3.1 is release 3.0 with eight faults mended (Funafuti-FSW frame
switch: releases, section 7), laid out anew with the same outline, pins and
their order, SRAM places, supply grid and feeds, constraints and spare-cell
plan. The LEF, the pin-order file and the SDC of both modes are release
3.0's. The items below differ from release 3.0 for chip integration.

=====================  ======================================================
Item                   Release 3.1
=====================  ======================================================
Resets                 ``rx_rst_n0..3`` and ``tx_rst_n`` must each stay
                       asserted for at least three ``core_clk`` cycles
                       (26.1 ns); the core side of each takes the reset two
                       or three ``core_clk`` edges after it falls (section
                       4.1)
Counters               offset 7 counts only time-outs that start a replay,
                       so it never exceeds offset 6
Lane pairing           a lane reset released inside an ALIGN link word
                       drops no control word of the far end (offset 3
                       stays 0 on a clean line; specification section 3.4)
GDS and netlist        new layout, 67,500 placed cells with 268 clock gates
                       and 1,554 spare cells in 74 groups (run 32)
Timing                 setup slack +1.239 ns and hold +0.013 ns at sign-off
                       (run 32)
Clock trees            at the slow corner's RC: ``core_clk`` 2.074 ns
                       insertion with 0.580 ns of skew, ``tx_clk`` 1.599 ns
                       with 0.097 ns, the lanes at most 2.172 ns with
                       0.453 ns (run 32)
Liberty and SPEF       written from the new layout; 3,510 of the 3,528 port
                       figures differ from release 3.0 by more than 1 ps, by
                       up to 1.02 ns (``rx_data3[0]`` setup), and every
                       port budget of the interface still holds (run 32)
Power                  60.7 mW on the workload (run 32), 50.6 mA a rail
IR drop                0.138% VDD, 0.119% VSS (run 32)
=====================  ======================================================

The views of release 3.1 are written by ``make r3-handoff``.

