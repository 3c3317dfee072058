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

The block's supply pins are its TopMetal1 straps. TopMetal2 is left to chip
power, which must cross the TopMetal1 straps with its own straps and vias.
The static IR-drop limit of 2.5% per rail applies to the block alone, fed
where the chip's TopMetal2 straps cross the TopMetal1 pins. The chip's own
grid drop adds to it, so the chip budget must allow for both.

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

One VC alone is limited by its credit to 8 frames per 7 us loop at
``NUM_VC`` = 2, about 58% of the line rate. Full line rate at a 6 us round trip
needs traffic spread over the VCs.

5 Test
======

Scan uses 8 chains clocked by ``scan_clk`` at 25 MHz, which ``test_mode`` puts on
all six clock roots. ``test_mode`` also holds every internal reset inactive.
In functional use ``test_mode`` and ``scan_en`` must be tied to 0.
