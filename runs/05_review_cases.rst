.. ------------------------------------------------------------------
.. 05_review_cases.rst  Bench runs for the changed architecture's cases
.. ------------------------------------------------------------------

=======================================================
Run 05: bench runs for the changed architecture's cases
=======================================================

Cases C1, C2 and C4 of the review of the changed architecture each got a
directed bench run before any fix, and each run failed on the RTL of commit
01d1a55. Case C2 is run ``ingress``, cases C1 and C4 are run ``handshake``.

Local ingress and a stalled link output (C2)
============================================

The bench run ``ingress`` (seed 1, Verilator) sends three local frames to
link A VC 0 and a configuration packet behind them, while the local port
sends to link B at full rate and far end B sends to the local port. It does
so first with link A down (far end A silent after a lane reset) and then with
link A up and far end A giving VC 0 no credit. On the RTL of commit 01d1a55
the run failed in both cases. The lines below are from the link-down case.

::

    CHECK link A down: link B out 1.93 then 0.20 frames per us, in 1.93 then 1.93
    CHECK link A down, link B out, rate during / before: 0.10, within 0.90 to 10.00, MISMATCH
    ERROR link A down: frame 3 to link A VC 0 not through the ingress (header offered at 54197.6 ns)
    ERROR link A down: no configuration response within 15000 ns (160 cycles stated)

The two frames ahead filled the two-slot local share of queue A's VC 0
region, and the third header waited for a slot with no limit. The ingress
is one stream taken in order, so the configuration packet and every local
frame to link B waited behind it, and only a core reset would have freed
it. With link A up and VC 0 without credit the same happened (link B output
0.05 of its rate, no response within 32.8 us), on a temporary copy of the
bench that skips the link-down case.

The local port now discards a waiting header at once while its output link
is not up, and after ``TIMEOUT`` cycles (register 8'h50) while it is, and
counts each case (8'hA5, 8'hA6). A frame that finds a free slot is still
taken while its link is down, and goes out in order once the link is up.
The figures before and after are listed below.

==========================================  ==============  ================
Figure, run ``ingress``                     Commit 01d1a55  Commit a7080bf
==========================================  ==============  ================
Link B output during the link-down burst    0.10 of rate    0.97 of rate
Configuration response, link A down         none            96 cycles
Third frame through the ingress, no credit  never           2,081 cycles
Configuration response, no credit           none            99 cycles
Link B output after the time-out discard    --              0.93 of rate
==========================================  ==============  ================

While the header waits out the time-out, local frames to link B wait too,
and link B output over the 32.8 us after the burst is 0.44 of its rate
(FIGURE ingress_no_credit_link_b_out_share). The other nine bench runs pass
unchanged and count no discard of either kind, and coverage of the RTL
stays at 99.6% of lines and 99.3% of branches. Synthesis, layout and the
sign-off checks beyond ``design``, ``bench`` and ``coverage`` were not run on
the changed RTL.

A far end that only falls silent does not take its link down, because
SKIP words are dropped before the elastic buffers and no alignment check
fires on an empty line. The run therefore drops link A's alignment with a
lane reset. With a silent far end and alignment kept, the link stays up and
only the time-out frees the ingress, at ``TIMEOUT`` cycles for each local
frame that finds the share full.

Restart words and replays after realignment (C1, C4)
====================================================

The run ``handshake`` first puts far end A at base 250 and next 4 and resets
the switch's core, then realigns the switch's lanes at a 6 us round trip and
measures the cycles from realignment to the first frame accepted in each
direction. On commit 01d1a55 (seed 1) it printed:

::

    CHECK C1: far end A base 250 next 4 at 5697.4 ns after the reset
    ERROR C1: frame 0 (serial 0) of far end A delivered 0 times
    CHECK C1: frames of far end A not delivered exactly once: 6, expected 0, MISMATCH
    CHECK C4: cycles from realignment to the first frame accepted by the switch: 1472.55, within 0.00 to 810.05, MISMATCH
    CHECK C4: cycles from realignment to the first frame accepted by far end A: 2147.46, within 0.00 to 1500.10, MISMATCH
    BENCH FAIL

The six lost frames (250 to 255) were released by the ABORT that the switch
sends right after its reset, which carried ack 0; the INIT's ack was already
ignored. Every control word that a side sends while its restart flag is set
now carries the restart bit, and a receiver never applies the ack or credit
of such a word. For C4, a side sends INIT only once its own lanes are
aligned, only the first INIT of a run starts a replay, and an INIT_ACK
starts one only as it brings the link up (specification sections 5.5 and
5.6, which state the bounds of R + 120 and R + d + 120 cycles). The run
was extended with a far-end core reset across 0 and a far end that
initializes again. Reverting each part of the fix alone made the run fail
again: six frames lost without the receive rule, C1 failing without the
restart bit on the ABORT, and 1,441.5 cycles against 810 without the replay
rule.

==========================================  ==============  ================
Figure, run ``handshake``                   Commit 01d1a55  Commit dc4dd51
==========================================  ==============  ================
Frames of far end A lost, switch reset      6               0
Realignment to first frame at the switch    1,472.6 cycles  777.4 cycles
Realignment to first frame at far end A     2,147.5 cycles  1,446.4 cycles
Far end initializing, first frame there     --              766.2 cycles
Far end initializing, first frame here      --              783.3 cycles
==========================================  ==============  ================

Seeds 1 to 8 passed, within 777.0 to 778.3 and 1,446.5 to 1,448.5 cycles.
The message model got the case as the variant ``link_wrap``, which finds the
loss without the fix, and ``link_wrap_fixed``, which passes (``make model``,
4 min 23 s on 3 threads). If the first INIT_ACK is damaged, or alignment is
lost again before the link is up, the first frame waits for a NACK or the
replay time-out; nothing is lost. The bench's far end answers an ALIGN from
a side that is not up with an ALIGN of its own, which the RTL does not do,
so between two switches a side that realigns waits for the far end's
periodic ALIGN word.
