.. ------------------------------------------------------------------
.. 07_ir_feeds.rst  IR drop fed at the TopMetal2 crossings
.. ------------------------------------------------------------------

================================================
Run 07: IR drop fed at the TopMetal2 crossings
================================================

Run 04 fed each rail over the whole length of its TopMetal1 pins, which no
chip grid does, and gave 0.10%. Run 07 feeds the rails only where the chip's
TopMetal2 straps cross the TopMetal1 straps, at the 574 points per net that
``make power-feeds`` writes into ``signoff/fsw.feeds.toml``. It ran
``signoff run signoff/fsw.toml --only ir,rebuilt,goals`` on a copy of the
routed database of run 04 (commit acec1bd), so the layout and the power of
100.5 mW are those of run 04. The command printed:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  ir           2 of 2 items passed, 653 s
           note: static, with ideal supplies: VDD at the 574 points of power.sources; VSS at the 574 points of power.sources

Its report gives these items:

.. code-block:: text

   ir     drop/VDD     0.11142 % (at most 2.5), 1.34 mV at clkbuf_capture_rx0_delay_0 (11.591, 1187.2)
   ir     drop/VSS     0.1015 % (at most 2.5), 1.22 mV at output13384 (72.925, 1175.37)
   goals  ir_drop_pct  0.11142 (at most 1)

The block's drop barely moves, because a TopMetal1 strap fed every 100.8 um
adds little and the worst cells sit at the west core edge, 51.4 um from the
first VDD strap along the Metal1 rails. The runs and their figures are listed
below.

=====  ===========================================  ================  ================
Run    Feeds                                        VDD               VSS
=====  ===========================================  ================  ================
04     whole TopMetal1 pins, 145 shapes a net       0.103%, 1.23 mV   0.101%, 1.21 mV
07a    crossings, 10 um straps every 100.8 um       0.111%, 1.34 mV   0.102%, 1.22 mV
07b    crossings, 10 um straps every 403.2 um       0.620%, 7.43 mV   0.114%, 1.37 mV
07     crossings, 16 um straps every 100.8 um       0.111%, 1.34 mV   0.102%, 1.22 mV
=====  ===========================================  ================  ================

Run 07a first took 10 um TopMetal2 straps, sized for an even current of
6.98 mA a strap. Its feed currents, summed over the TopMetal1 wires that leave
each feed in ``ir/VDD.current.csv``, showed the straps over the logic band
carrying up to 11.95 mA, and a 10 um strap with those currents, fed at both
block edges, would drop 7.96 mV, over the 5.8 mV that the chip's share leaves
it. The straps were widened to 16 um (4.98 mV), which moved the feed points
only at the ends of the short straps in the SRAM strips. Run 07b, with a
quarter of the straps, shows that the block's figure holds only for the pitch
it assumes: the north edge is then fed over up to 302 um of TopMetal1, and
VDD drops 7.43 mV at input13290 (2654.6, 1164.56).

The TopMetal2 and TopVia2 drop over the block is a hand calculation from the
feed currents of run 07a (the same currents as run 07), made outside the
project's scripts. The goals check was run only for its IR item: without the
other checks, bench_frame_cycles and die_area_um2 were not measured and
their items ended in errors. Current density was not judged, the power is the
typical corner's, and the chip grid's own 1.0% is not checked here.
