.. ------------------------------------------------------------------
.. 03_routing.rst  SRAM strips, global routing and the clock trees
.. ------------------------------------------------------------------

=====================================
Run 03: routing and the SRAM strips
=====================================

The first clock tree and global route kept the SRAM strips across the core,
as first planned, with the logic in three bands. Timing after the tree was
met (+0.977 ns), but global routing failed.

.. code-block:: text

   [WARNING GRT-1285] 5649 nets must cross the edge of the area from (0.0, 388.8)
   to (3577.9, 849.6) um, but at these settings the router counts 2240 tracks
   across it
   Total overflow 145,954; Metal2 84.8%; 31% of the die above 100%.

Each strip spans 3,138 of the 3,558 um core width and blocks Metal1 to Metal4,
so north-south wires pass only through three 40 um gaps and the two ends.
Counting placed pins, 3,078 nets crossed the north strip and 3,832 the south
strip, against about 1,000 vertical tracks, because the transmit FIFOs and
the configuration registers feed logic in every band. Fencing every unit into
its band for global placement made it worse (185,060), because the strips
themselves are the wall.

The strips were moved to the north and south core edges, with the north
strip's pins facing south and the south strip's facing north, and all logic in
one region between them. The lane pins pass through the north gaps in the
same order. Global routing then left no overflow, and detailed routing ended
with no violation and no antenna fault.

The first tree put the receive capture registers on the shortest branch from
their mux, 0.7 to 1.3 ns ahead of their lane's mean arrival. That broke the
0.5 ns lane skew target and the sign-off port-skew bound at every corner. A
chain of three to eight buffers now ends their branch 0.30 to 0.39 ns ahead,
and the hold left at the pins is repaired with delay cells on the data.

==========================  ============  ============  ============
Figure                      03a           03c           03d
==========================  ============  ============  ============
Global-route overflow       145,954       0             0
Router violations           --            0             0
Setup WNS, extracted (ns)   --            +1.434        +1.327
Hold WNS, extracted (ns)    --            +0.012        +0.058
rx capture lead (ns)        0.7 to 1.3    0.7 to 1.3    0.30 to 0.39
==========================  ============  ============  ============

The per-corner extraction in the flow is nominal, and the corners scale its
capacitance by 1.12 and 0.88, as sign-off does.
