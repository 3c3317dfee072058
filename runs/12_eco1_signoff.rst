.. ------------------------------------------------------------------
.. 12_eco1_signoff.rst  Sign-off of ECO 1 with its testbench
.. ------------------------------------------------------------------

======================================
Run 12: sign-off of ECO 1 (release 1.1)
======================================

Run 12 was the whole sign-off command on ``signoff/fsw_eco1.toml`` with
``--record``, on the build of commit aaae18f: release 1.0 rebuilt by
``make gds`` (every stage unchanged), the ECO patch with its testbench
applied to a copy by ``make eco``, and the layout of run 11b, which the
patched netlist gave again. It ended in ``SIGNOFF PASS fsw_eco1: 31
passed; not applicable: levels, faults, record`` after 22 minutes 13
seconds, and wrote the 32 figures of ``fsw_eco1`` into
``runs/signoff.csv``, which commit bad3587 holds.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 378 s
   PASS  bench        21 of 21 items passed, 432 s
   PASS  crossings    7 of 7 items passed, 443 s
   PASS  electrical   19 of 19 items passed, 458 s
   PASS  frozen       7 of 7 items passed, 462 s
   PASS  slack        36 of 36 items passed, 512 s
   PASS  coverage     3 of 3 items passed, 722 s
   PASS  clocks       25 of 25 items passed, 807 s
   PASS  routing      6 of 6 items passed, 808 s
   PASS  gatesim      24 of 24 items passed, 821 s
   PASS  rtl          7 of 7 items passed, 864 s
   PASS  power        8 of 8 items passed, 882 s
   PASS  mutants      4 of 4 items passed, 953 s
   PASS  ir           2 of 2 items passed, 1186 s
   PASS  lvs          10 of 10 items passed, 1316 s
   PASS  drc          3 of 3 items passed, 1322 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fsw_eco1: 31 passed; not applicable: levels, faults, record

The other checks (lock, rebuilt, design, size, structure, antenna,
placement, grid, macros, parasitics, corners, constrained, exceptions and
sdc) passed too. The frozen check counted 147 cells added, 18 removed,
none resized or moved and 358 nets rerouted, against the release 1.0
layout rebuilt by ``make gds``. The six goals are the block's IR-drop share,
``cells_added`` at most 438 (twice the synthesized cone of 219 cells), the
detection time and the longest healthy gap.

Testbench
=========

The testbench of the patch was written in three steps before this run,
each checked with the sign-off command's design, bench, coverage and
mutants on the patched RTL.

The release 1.0 bench failed run timeout on the patched RTL with two
alignment losses that the run did not cause. Its far end dropped
acknowledgments that were to be lost on the line, which left link A
without a word for 26 us. They now arrive with a failing CRC-8, are
dropped by the receiver and counted at offset 3, as a line error would be.

The first detection figure was the interval between the last link word at
the receive pins and the first ALIGN of the down state at the transmit
pins, less the least latencies of specification section 3.6. It bounds the
internal time from above and read 1,023.55 to 1,024.73 cycles, above the
1,024 of the goal by the clock phases that the pins cannot place. Two
mutants of the count, an end at 1,022 and a reload of 0, passed that
figure. Run handshake now sends single link words out of a silence so that
their reads fall 1,022 and 1,023 cycles after the last, with the read
cycle found from the clock and lane pins, and reads the loss from offset
11. The end at 1,022 fails it. The exact detection figure is printed only
when the longest gap that kept the link and the shortest that lost it are
one cycle apart.

The same testbench on the release 1.0 RTL passes nine runs and fails
ingress, timeout and handshake at the new checks only: neither silent far
end is seen down within 4,096 cycles, replay time-outs and replays follow
while it is silent, local frames for it are not handled as for a link that
is down, the silent lane is found only after 3,081 cycles by the 12-entry
rule, and the link that initializes never loses alignment.

========================================================  ====================
Bench figure (run 12)                                     Value
========================================================  ====================
Longest healthy gap at the receive pins, over all runs    256.7 to 258.5 cycles (limit 341)
The same, far ends 100 ppm slow, idle line and low load   256.7 cycles
Detection, exact (run handshake)                          1,024 cycles (goal 1,024)
Detection bound at the pins, silent far end A, B, lane    1,024.73, 1,024.50, 1,023.55 cycles
Detection bound, silent while initializing                1,045.4 cycles (limit 1,056.8)
Alignment losses of the silent link, of the other         1, 0
Replay time-outs and replays while down                   0, 0
Local frames for the silent link, held and discarded      2, 1
Configuration response while down                         96 and 128 cycles (limit 160)
Other link's rate while down, against before              1.10 and 1.02
Frame cycles, workload                                    58.99
Coverage, lines and branches                              99.6%, 99.3%
Mutants caught, all modules and control                   26 of 30, 19 of 20
========================================================  ====================

The five survivors are those of release 1.0 (``runs/06_mutants.rst``). No
mutant of the draw fell in the new count.

Layout
======

A run of the drc, lvs, power and ir checks alone on the layout of run 11
(221 cells added) had passed before the gate reuse of run 11b, with 103.6
mW on the release 1.0 bench's workload. The figures of run 12 are listed
below against run 10.

========================================  ====================  ====================
Figure                                    Run 10 (release 1.0)  Run 12 (release 1.1)
========================================  ====================  ====================
Setup slack, func, slow corner            +1.445 ns             +1.445 ns
Hold slack, worst (fast corner)           +0.045 ns             +0.048 ns
Setup slack, shift, slow corner           +17.43 ns             +17.42 ns
Synthesized cells                         52,990                53,064
Placed cells, registers                   65,125, 12,794        65,254, 12,814
Signal wire                               6,234,634 um          6,263,751 um
Timed endpoints                           69,150                69,270
Power, workload                           103.3 mW              103.2 mW
IR drop, worse rail                       0.132%                0.131%
Router DRC, kit DRC, LVS                  0, 0, pass            0, 0, pass
========================================  ====================  ====================

The workloads differ: the far ends of release 1.1 send IDLE words only as
the specification's IDLE rule states. Not run: the kit's extra DRC rules
and its density rules, as for release 1.0. The project's own checks and
the hand-off views of release 1.1 run in ``make signoff`` (run 13).
