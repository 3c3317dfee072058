.. ------------------------------------------------------------------
.. 10_release.rst  Release run of release 1.0
.. ------------------------------------------------------------------

==================================
Run 10: release run of release 1.0
==================================

Release 1.0 was signed off in three steps on one layout. Each rebuilt the
design with 8 threads, and the routed DEF and the GDS of runs 08, 09a and
10 have the same SHA-256, so their layout figures agree.

Run 09a was ``make signoff`` with both ``--release`` and ``--record`` on a
clean checkout of commit c4ca2fa. The sign-off command refused the pair
before it checked anything, with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``. The layout, the
own checks and the hand-off of that run all passed.

Run 09b was the sign-off command with ``--record`` alone on the build of run
09a. It ended in ``SIGNOFF PASS fsw: 30 passed`` and wrote the 27 figures of
``runs/signoff.csv``, which commit 5239b4b holds.

Run 10 was ``make release`` (``make signoff`` with ``--release``) from a
clean checkout of commit 5239b4b, then the own checks, the hand-off views
and their checks. It took 26 minutes 52 seconds. Of the sign-off command's lines, those below are kept,
with the verdict. The other checks (rebuilt, size, structure, placement,
antenna, grid, parasitics, corners, macros, exceptions, constrained and sdc)
passed too.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  bench        21 of 21 items passed, 275 s
   PASS  crossings    7 of 7 items passed, 279 s
   PASS  electrical   19 of 19 items passed, 282 s
   PASS  slack        36 of 36 items passed, 310 s
   PASS  coverage     3 of 3 items passed, 442 s
   PASS  routing      6 of 6 items passed, 468 s
   PASS  clocks       25 of 25 items passed, 482 s
   PASS  power        8 of 8 items passed, 531 s
   PASS  gatesim      24 of 24 items passed, 577 s
   PASS  mutants      4 of 4 items passed, 678 s
   PASS  ir           2 of 2 items passed, 796 s
   PASS  drc          3 of 3 items passed, 983 s
   PASS  lvs          10 of 10 items passed, 999 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS fsw: 31 passed; not applicable: frozen, levels, faults

The own checks and the hand-off printed:

.. code-block:: text

   PASS  scan shift: 8 chains, each pattern read back after its traced length
   PASS  reset (rtl): 9692 output samples after reset, none unknown
   PASS  reset (netlist): 9692 output samples after reset, none unknown
   PASS  replay loop: 54 replays, at most 8 cycles, bound 8
   PASS  gray bus: 12 buses within 1.0 ns spread and 6.0 ns launch (final)
   PASS  clock tree: 6 clocks within their insertion and skew limits (final)
   PASS  starting utilization: 52.1% (target 52% +/- 1)
   PASS  handoff layout: 17 files, abstract agrees with the netlist
   PASS  handoff fsw.gds: read back by gdstk 1.0.2
   PASS  handoff fsw.v: scan chains traced
   PASS  handoff fsw.sha256: every view as written
   PASS  handoff timing: 6 models and 3 parasitics files read back
   PASS  handoff port timing: 6 models within 0.015 ns

Every own check and every hand-off check also failed on its bad input. Of
the 140 figures of the sign-off report, all but the bench's simulation time
equal those of run 09b. The figures of the run are listed below against run
04, the last whole run before the review of the changed architecture.

========================================  ====================  ====================
Figure                                    Run 04 (acec1bd)      Run 10 (5239b4b)
========================================  ====================  ====================
Setup slack, func, slow corner            +1.333 ns             +1.445 ns
Hold slack, worst (fast corner)           +0.030 ns             +0.045 ns
Setup slack, shift, slow corner           +17.32 ns             +17.43 ns
Clock skew, port skew (sign-off)          0.472, 0.313 ns       0.505, 0.391 ns
IR drop VDD, VSS                          0.103, 0.101%         0.132, 0.106%
IR feeds                                  whole TopMetal1 pins  TopMetal2 crossings
Power on the workload                     100.5 mW              103.3 mW
Placed cells, registers                   64,117, 12,708        65,125, 12,794
Coverage, lines and branches              99.6%, 99.3%          99.6%, 99.3%
Mutants, all modules and control          26 of 30, 17 of 20    26 of 30, 19 of 20
Frame cycles (workload)                   58.99                 58.99
Router violations, DRC, LVS               0, 0, pass            0, 0, pass
========================================  ====================  ====================

Not run: the kit's extra DRC rules and its density rules (a release of over
10,000 cells leaves them out), metal fill, and a DRC or LVS of the hand-off
copy itself, whose GDS has the checksum of the one that the sign-off read.
