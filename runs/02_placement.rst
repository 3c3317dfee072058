.. ------------------------------------------------------------------
.. 02_placement.rst  First placements and the RTL timing fixes
.. ------------------------------------------------------------------

=======================================
Run 02: first placements of the RTL
=======================================

The integrated RTL was synthesized, floorplanned at 52% starting utilization
as a 3:1 core (3557.76 x 1186.92 um), scan-swapped, placed and stitched, and
timed at the slow corner (1.08 V, 125 C) with 5% OCV and ideal clocks. The
first placement missed core_clk by 1.31 ns. The worst paths were:

* the elastic-buffer pop, where lane_align compared the 36-bit head entry
  with the ALIGN pattern, decided ``rd_en``, and the 16:1 read multiplexer then
  loaded the next head into ``rd_word``, all in one cycle,
* the 32-bit counters of cfg_regs, whose increment enable came straight from
  ``loc_out_ready`` and from far flops, and whose ripple carry ran 32 stages,
* the queue's read-order list, where ``rd_release`` chose the next head and
  ``frame_ready`` in series.

Each was fixed in the RTL. Each elastic-buffer entry carries an ALIGN flag
written on the lane side, and lane_rx reads both possible next heads from
registered pointers, so ``rd_en`` only selects at the end. Counter pulses are
registered and each counter is two 16-bit halves with a carry flag, so a
counter now counts in the cycle after its event (the specification says so).
The queue prepares the order list for both outcomes of ``rd_release``.

The figures below come from ``make place`` before and after, with
``tools/synth.tcl`` at the slow corner.

=============  ===========  ==========  ===========
Clock          Before (ns)  After (ns)  TNS after
=============  ===========  ==========  ===========
core_clk       -1.313       +1.048      0
rx_clk0        +1.615       +1.035      0
tx_clk         +1.391       +2.175      0
crossings      +1.921       +2.247      0
=============  ===========  ==========  ===========

The placed design then had 62,375 instances at 57.8% utilization, with no
slew, capacitance or fanout violation left after repair, and the placed scan
netlist was proved equal to the RTL (scan_en held at 0). Shift-mode hold
missed by 0.67 ns at the SRAM data inputs, which the clock-tree stage
repairs.
