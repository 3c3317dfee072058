.. ------------------------------------------------------------------
.. 20_lane_pairing.rst  Release 3.1 with the lane pairing mend
.. ------------------------------------------------------------------

===============================================================
Runs 31 to 33: release 3.1 with the lane pairing mend (fault 9)
===============================================================

A lane reset released in the word time before the first ALIGN word of a
far-end ALIGN link word leaves the second ALIGN word as the first word that
the lane takes. ``lane_rx`` completed a held ALIGN word with any ALIGN word
that came after it, however many SKIP words stood between, so on a quiet
line that lone word paired with the first ALIGN word of the far end's next
ALIGN link word, the second was held, and it paired with the first half of
the next control word. The lane then ran one word out of phase, and the far
end's control words failed CRC-8 and were counted at offset 3 until a later
ALIGN link word. The mend (commit 1471260, ``release3/fsw_r31_rtl.patch``)
makes a pair two ALIGN words or two other words: a word of the other kind
than the held word drops the held word (specification section 3.4).

Test before and after the mend
==============================

The run ``align_release`` (``release3/fsw_r31_bench.patch``) holds a lane
reset for at least 3 to 40 core cycles, has the far end hold the first
ALIGN word of its next ALIGN link word on that lane back by one word time
behind a SKIP word, and releases the reset 1.5 ns after that lane clock
edge, 16 times in turn on lanes 0 to 3 of a quiet line (R = 80). The
simulator, one thread, ``+period_ns=8.695``, seed 1:

================================================  ===========  ==============  =============
Sources                                           Releases     Offset 3 after  Cycles to up
                                                  failing      each release
================================================  ===========  ==============  =============
release 3.1 with the release 3.0 pairing          16 of 16     1 (4), 2 (12)   270.1 to 313.3
release 3.1                                       0 of 16      0               235.8 to 248.2
the same two with ``NUM_VC`` 4 (copies of fsw.v)  16, 0        as above        as above
release 3.0 RTL, release 3.1 testbench            16 of 16     0               --
================================================  ===========  ==============  =============

On the release 3.0 RTL the run fails on a second alignment loss after each
release (the stale ALIGN pair of fault 3), which hides fault 9 there, so
``make r31-before`` requires that line, and ``make r31-pairing-before``
applies ``tests/cases/unmended_pairing.patch`` (the release 3.0 pairing)
to the release 3.1 sources and requires the run to fail with offset 3
above 0. That target was seen to fail ("passed with the unmended pairing")
when the case patch changed only the comment. The twelve sign-off bench
runs passed on the mended sources in the simulator. In the sign-off
bench, the worst ``lane_reset`` time to up fell from 308 to 251 cycles
with the mend.

Runs
====

Run 31, ``make signoff`` from a clean checkout of commit 1471260, was
stopped in its first minute: its ``record`` check would have held the new
layout's figures to those of the first layout of release 3.1.

Run 32 is the release 3.1 chain on the working build of commit 1471260:
``make r3-gds`` (6 threads), the release 3.1 own checks, hand-off views,
spare checks, mutants, idle power and testbench cases of ``make
signoff-release-3``, ``make release-30-views``, ``make r3-compare-releases
r3-port-changes``, and, since the chain's lock file had no folder outside
``make signoff``, the sign-off command on ``signoff/fsw3.toml`` with
``--record`` run on its own. Commit 10d5f9d holds its record.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2698 s
   PASS  bench        21 of 21 items passed, 3164 s
   PASS  mutants      4 of 4 items passed, 4237 s
   PASS  gatesim      24 of 24 items passed, 4899 s
   PASS  power        8 of 8 items passed, 5555 s
   PASS  ir           2 of 2 items passed, 5893 s
   N/A   record       55 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fsw3: 30 passed; not applicable: frozen, levels, faults, record

     pass hold/func/fast_1p32V_m40C | 0.012663 ns (at least 0),
          u_queue_b.bank_wdata1[58]$_DFF_P_/Q to u_queue_b.u_bank1.u_macro/A_DIN[58]

The routed DEF's SHA-256 begins ad96064d. Figures of run 32 against the
first layout of release 3.1 (runs 27 to 30, DEF 5aeb22f8):

=========================================  ===============  ===============
Figure                                     First layout     Run 32
=========================================  ===============  ===============
Setup slack, slow corner                   +1.337 ns        +1.239 ns
Hold slack, every corner and mode          +0.043 ns        +0.013 ns
Shift-mode setup slack                     +17.090 ns       +16.688 ns
Power on the workload, typical corner      61.20 mW         60.67 mW
Power, both links up and idle (own)        24.50 mW         23.96 mW
IR drop, VDD and VSS                       0.232%, 0.119%   0.138%, 0.119%
Synthesized cells, placed cells            53,532, 67,918   53,524, 67,500
Spare cells, groups                        1,617, 77        1,554, 74
core_clk insertion and skew, slow RC       2.132, 0.510 ns  2.074, 0.580 ns
Lanes, worst, slow RC                      2.103, 0.458 ns  2.172, 0.453 ns
tx_clk, slow RC                            1.810, 0.092 ns  1.599, 0.097 ns
Gray buses, spread and launch              0.360, 1.206 ns  0.330, 1.004 ns
Cells without a load                       4                1
Coverage, lines and branches               99.8%, 94.3%     99.8%, 94.3%
Mutants, all and control                   26/30, 18/20     26/30, 18/20
=========================================  ===============  ===============

Every own check of the chain passed and each bad input was caught; the ten
release 3.1 cases passed on release 3.1 and failed on the release 3.0 RTL
with their lines; ``align_release`` failed with the release 3.0 pairing
(16 releases); the reset-edge check found 80 of 80 core-side changes on
``core_clk`` edges; the release views equal release 3.0's (241 of 311 pin
antenna figures differ), and 3,526 of the 3,528 routed port figures differ
from release 3.0, up to 1,017 ps (``rx_data3[0]``, setup).

Run 33 is ``make signoff`` from a clean checkout of commit 10d5f9d, with
signoff 1.6d, started at 04:32 UTC. CI of commit 1471260 ran beside it for
its first 53 minutes ("ci: 2 passed, 0 failed", 3,181 s). Every routed DEF
is as named: 1.0 cbff0397, 1.1 a75c902f, 1.2 0a4b1bd8, 2.0 4c8a4acc, 2.1
d61a9fcd and 3.0 1b97592f as in runs 26 to 30, and 3.1 ad96064d as in run
32. The verdicts as the target printed them:

.. code-block:: text

   SIGNOFF PASS fsw: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS fsw_eco1: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS fsw_eco2: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS fsw2: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS fsw_eco3: 31 passed; not applicable: lock, levels, faults
   SIGNOFF FAIL fsw3 (not signed off): 29 passed; failed: coverage; not applicable: lock, frozen, levels, faults
   make signoff rc 2 after 16790 s

   ERROR coverage     1 of 2 items passed, 3625 s
           error run: make had not finished after 60 minutes (patience = 3
           triples every time-out); see .../signoff/fsw3/coverage/line0/compile.log

The coverage build of ``fsw3`` started at 04:37, while CI built its own
bench, coverage and mutant models and ``fsw2`` was signed off, and had not
finished by the time-out; in run 32 the same check passed. ``record``
passed on every design (29, 34, 39, 39, 49 and 57 items). Every own check,
hand-off check and spare check of the seven layouts passed, each bad input
was caught, the ten release 3.1 cases passed on release 3.1 and failed on
the release 3.0 RTL with their lines, ``align_release`` failed with the
release 3.0 pairing, the reset-edge check found all 80 changes on
``core_clk`` edges, the comparisons of 2.0 with 1.0, 2.1 with 2.0 and 3.1
with 3.0 passed, and the two-switch hold runs passed. The target ended with
exit 2 on the ``fsw3`` verdict alone.

Run 33b is the sign-off command on ``signoff/fsw3.toml`` run again in the
same checkout and build (``--out build/signoff/fsw3.again``), started at
06:56 beside the rest of run 33's release 1.x chain, after CI had ended:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 4641 s
   PASS  record       57 of 57 items passed, 0 s
   SIGNOFF PASS fsw3: 30 passed; not applicable: lock, frozen, levels, faults
   signoff rc 0 after 7375 s

Its figures equal run 32's (setup +1.239344 ns, hold +0.012663 ns,
60.672 mW, IR 0.138%, coverage 99.8% and 94.3%, mutants 26 of 30).
