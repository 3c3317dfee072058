.. ------------------------------------------------------------------
.. 05_ingress.rst  Local ingress held by a stalled link output
.. ------------------------------------------------------------------

===============================================
Run 05: local ingress and a stalled link output
===============================================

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
