.. ------------------------------------------------------------------
.. 19_signoff_all.rst  make signoff of every release from a clean checkout
.. ------------------------------------------------------------------

=============================================
Run 30: make signoff of every release, clean
=============================================

Run 30 is ``make signoff`` from a clean checkout of commit b49fa9f, on a
machine whose Python has no ``gdstk``, with signoff 1.6d. Before commit
584e582 the target stopped there at its prerequisites ("Python module gdstk
not found by python3", "1 of 15 missing", exit 2) and built nothing, and
before commit b49fa9f it built and signed off release 3.1 alone. It ran
without the release bars; no pending rows exist.

Steps
=====

``make python-packages`` installed gdstk 1.0.2 and numpy 2.4.6 from PyPI
into ``build/python/cpython-311`` and imported both from there at their
pinned versions; the prerequisites then passed 16 of 16. The three chains
started side by side (releases section 10): 1.x on 8 threads, 2.x and then
3.0 on 6, 3.1 on 6. The release 3.1 chain ended at 22:22, the 2.x chain at
22:36, the 3.0 views at 22:50 and the 1.x chain at 23:50 (UTC, start about
20:09); the comparisons and the bad inputs of the prerequisites and package
steps followed. The target ended with exit 0 after 13,366 s.

Layouts
=======

Every routed DEF is the one of the runs named (first eight hex digits of
its SHA-256).

==========  ==========  ================
Release     DEF         As in
==========  ==========  ================
1.0         cbff0397    run 26
1.1         a75c902f    run 26
1.2         0a4b1bd8    run 26
2.0         4c8a4acc    run 26
2.1         d61a9fcd    run 26
3.0         1b97592f    runs 26 and 29
3.1         5aeb22f8    runs 27 to 29
==========  ==========  ================

Sign-off
========

The verdicts as the target printed them:

.. code-block:: text

   signoff: verdicts
   SIGNOFF PASS fsw: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS fsw_eco1: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS fsw_eco2: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS fsw2: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS fsw_eco3: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS fsw3: 30 passed; not applicable: lock, frozen, levels, faults
   exit 0 after 13366 s

``lock`` has nothing to judge in a checkout outside the work folder.
``record`` held each run's figures to ``runs/signoff.csv``: 29 of 29 items
for ``fsw``, 34 of 34 for ``fsw_eco1``, 39 of 39 for ``fsw_eco2`` and
``fsw2``, 49 of 49 for ``fsw_eco3`` and 55 of 55 for ``fsw3``.

==========  ==============  =============  ==============
Design      Setup (ns)      Hold (ns)      Power (mW)
==========  ==============  =============  ==============
fsw         +1.445          +0.0450        103.33
fsw_eco1    +1.445          +0.0474        103.18
fsw_eco2    +0.785          +0.0516        104.43
fsw2        +1.366          +0.0415        100.14
fsw_eco3    +1.366          +0.0415        100.17
fsw3        +1.337          +0.0434        61.20
==========  ==============  =============  ==============

Own checks
==========

Every own check, hand-off check and spare check of the seven layouts
passed, and each bad input was caught (72 lines "bad input caught" across
the chain logs, among them ``test-prerequisites`` and the new
``test-python-packages``). The hand-off GDS of each of the seven layouts
was read back by gdstk 1.0.2 ("PASS  handoff fsw.gds: read back by gdstk
1.0.2"). The comparisons of release 2.0 with 1.0 and of 3.1 with 3.0 found
the abstract (pin antenna figures aside), outline, pins, SRAM places,
supply grid and handed-off files equal, and 2.1 with 2.0 equal in full.
The nine release 3.1 cases failed on the release 3.0 RTL and passed on
3.1, the reset-edge check found all 80 core-side reset changes on
``core_clk`` edges, and the idle power of release 3.1 was 24.502 mW. The
two-switch hold runs passed with long and with no link delays (drain at
most 21.7 and 22.0 cycles against the bound of 36).
