.. ------------------------------------------------------------------
.. 13_release_1_1.rst  Release runs of release 1.1
.. ------------------------------------------------------------------

====================================
Runs 13 and 14: release of release 1.1
====================================

Both runs were ``make release`` from a clean checkout with an empty home
folder and 8 threads: the prerequisites, release 1.0 rebuilt to GDS, ECO 1
on its routed database, the supply feeds of both layouts, the sign-off
command with the release bars on ``signoff/fsw.toml`` and
``signoff/fsw_eco1.toml``, then the own checks and hand-off views of both.

Run 13: ECO checks on the wrong layout
======================================

Run 13, on commit bad3587, ended the sign-off command in ``SIGNOFF PASS
fsw: 31 passed`` and ``SIGNOFF PASS fsw_eco1: 32 passed``, with the record
of both within 2%, and the own checks and views of release 1.0 passed. The
routed DEF and GDS of both layouts had the SHA-256 of runs 10 and 12.

The own checks and hand-off views of the ECO did not check the ECO layout.
The scan shift simulation printed ``scan shift: build/flow/final.v`` and
traced 12,794 scan flops where the ECO netlist has 12,814, and the hand-off
netlist's chain 6 held 1,599 flops. The Makefile exports ``FLOW_DIR`` and
``SYNTH_DIR`` to every sub-make, and an exported value wins over a
sub-make's ``?=`` default, so the sub-make that was given
``BUILD=build/eco`` still read release 1.0's folders. The same fault made
an earlier check of the views, outside the release run, find the 3,528
port figures of the two releases equal. Commit 7992195 names both folders
on the sub-make's command line and makes the SRAM views in the ECO's
folder, which the timing reports read from there. On the ECO layout the
own checks then passed with chains 1 and 6 at 1,609 flops, the views passed
their checks, and the abstract, outline and pins equalled release 1.0's.

Run 14: release
===============

@RUN14@
