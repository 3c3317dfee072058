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
credit for that VC falls to zero for every destination. Traffic on the other
VCs keeps its rate.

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
