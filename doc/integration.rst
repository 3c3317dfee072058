.. ------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ------------------------------------------------------------------

==================================
Funafuti-FSW: integration notes
==================================

1 Placement in the chip
=======================

The payload ASIC carries two instances of ``fsw``, one for each pair of laser
terminals, and joins them through the chip fabric on the local port. The block
sits between the SerDes row on its north edge and the payload fabric on its
south edge. The lane pins stand on the north edge in SerDes lane order from
west to east (lane 0, lane 1, ``tx_clk``, lane 2, lane 3), and the local port,
``core_clk`` and the test pins on the south edge. The pin-order file is
``constraints/pins.tcl``.

2 Power
=======

The block's supply pins are TopMetal1 straps 2.2 um wide that run north to
south over the whole 1209.6 um height, one of each net every 75.6 um with VDD
and VSS 37.8 um apart, 47 of each net. Four short straps of each net stand in
the SRAM strips. On the sustained workload the block draws 100.5 mW at
1.2 V (typical corner, run 04), so 83.8 mA flows in each rail. TopMetal2
belongs to chip power. The chip must cross the TopMetal1 straps with its own
TopMetal2 straps and place TopVia2 at every crossing with a strap of the same
net.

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
section 2.2 (Funafuti-FSW frame switch: specification, section 11.4).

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
much (20 mV), which the budget does not allow.

3 Clocks and resets
===================

``core_clk`` comes from the chip clock generator at 115 MHz. The four recovered
clocks and ``tx_clk`` come from the SerDes macros and are asynchronous to
``core_clk`` and to each other. Every reset is asynchronous, active low, and
released inside the block through its own synchronizer, so the chip needs no
reset sequencing. A core reset alone loses the frames that the block holds
(specification section 9.2), while a lane or transmit reset alone loses none.

4 Traffic
=========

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

5 Test
======

Scan uses 8 chains clocked by ``scan_clk`` at 25 MHz, which ``test_mode`` puts on
all six clock roots. ``test_mode`` also holds every internal reset inactive.
In functional use ``test_mode`` and ``scan_en`` must be tied to 0.
