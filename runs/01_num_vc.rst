.. ------------------------------------------------------------------
.. 01_num_vc.rst  Cell count against NUM_VC at the first synthesis
.. ------------------------------------------------------------------

======================================
Run 01: NUM_VC from the cell count
======================================

The credit budget allows NUM_VC of 2 to 4 (specification section 6.4), and
the value whose synthesized design comes nearest the planned 32,000 instances
is built. Synthesis at the slow corner (``make num-vc-counts``) gave the counts
below, on the RTL of commit e94a8a6.

=======  ===========  =========================  ==================
NUM_VC   Cells        Without buffers/inverters  Against 32,000
=======  ===========  =========================  ==================
2        52,692       39,204                     +65%
3        53,960       41,014                     +69%
4        55,667       42,233                     +74%
=======  ===========  =========================  ==================

NUM_VC = 2 is nearest and is built. Even so the design is far above the
planned size, and the difference is not from the VCs: about 12,700 of the
cells are registers, most of them in the fixed-size buffers of the plan
(four elastic buffers of 16 x 36 bits and two transmit FIFOs of 16 x 72 bits,
4,608 flip-flops with their read multiplexers) and in the 31 counters of 32
bits. The design was neither padded nor cut to reach the plan. The count is
under the 64,000-cell ceiling of the sign-off limits.

The first count, on the RTL as first integrated, was 51,285, 52,560 and
54,153 for NUM_VC = 2, 3 and 4, and led to the same choice.
