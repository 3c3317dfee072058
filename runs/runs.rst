.. ------------------------------------------------------------------
.. runs.rst  Table of runs
.. ------------------------------------------------------------------

==============
Table of runs
==============

Every run that decided something is listed below, failed ones too, with the
stage it reached. Slack is at the slow corner (setup) and the worst corner
(hold), in ns. Records of the runs that changed the design are beside this
file.

====  ==========================  ==============  =======  ======  ======  ===========  =====  ==========  ======
Run   Change                      Stage reached   WNS      TNS     Hold    Overflow     DRC    Cells       Record
====  ==========================  ==============  =======  ======  ======  ===========  =====  ==========  ======
01    NUM_VC 2, 3, 4              synthesis       -1.15    -36.4   --      --           --     52,692      01
02a   first integrated RTL        placement       -1.313   -29.4   --      --           --     61,281      02
02b   RTL timing fixes            placement       +1.048   0       --      --           --     62,375      02
03a   strips across the core      global route    +0.977   0       +0.100  145,954      --     63,400      03
03b   bands fenced                global route    +0.447   0       +0.100  185,060      --     63,600      03
03c   strips at the core edges    GDS             +1.434   0       +0.012  0            0      63,700      03
03d   capture branch to lane      GDS             +1.327   0       +0.058  0            0      63,774      03
04a   first whole sign-off        sign-off        +1.327   0       +0.058  0            0      63,774      04
04    make signoff, clean         SIGNOFF PASS    +1.333   0       +0.030  0            0      64,117      04
05    review-case bench runs      bench           --       --      --      --           --     --          05
06    tests for mutant survivors  mutants, bench  --       --      --      --           --     --          06
07a   IR feeds, 10 um TopMetal2   sign-off ir     --       --      --      --           --     --          07
07b   IR feeds, 403.2 um pitch    sign-off ir     --       --      --      --           --     --          07
07    IR feeds, 16 um TopMetal2   sign-off ir     --       --      --      --           --     --          07
08a   review-case fixes           placement       --       --      --      --           --     --          08
08    make signoff, clean         sign-off        +1.445   0       +0.045  0            0      65,125      08
09a   release and record at once  flow, own       --       --      --      0            0      65,125      10
09b   sign-off, --record          SIGNOFF PASS    +1.445   0       +0.045  0            0      65,125      10
10    make release, clean         SIGNOFF PASS    +1.445   0       +0.045  0            0      65,125      10
11a   ECO 1, first edit           sign-off equiv  --       --      --      --           0      65,322      11
11    ECO 1, clock and reset fix  sign-off, part  +1.445   0       +0.047  --           0      65,324      11
11b   ECO 1, gates reused         sign-off, part  +1.445   0       +0.048  --           0      65,254      11
12    ECO 1 sign-off, --record    SIGNOFF PASS    +1.445   0       +0.048  --           0      65,254      12
13    make release, clean         SIGNOFF PASS    +1.445   0       +0.048  --           0      65,254      13
14a   make release, stopped       flow            --       --      --      --           --     --          13
14b   make release, cut off       sign-off fsw    +1.445   0       +0.045  0            0      65,125      13
14c   make release, no lock       sign-off fsw    +1.445   0       +0.045  0            0      65,125      13
14    make release, clean         SIGNOFF PASS    +1.445   0       +0.048  --           0      65,254      13
15    ECO flop connection rule    sign-off, part  +1.445   0       +0.047  --           0      65,254      13
16    make release, clean         SIGNOFF PASS    +1.445   0       +0.047  --           0      65,254      13
17a   ECO 2, patch on patterns    sign-off equiv  +0.940   0       +0.048  --           0      --          14
17b   ECO 2, outputs reused only  sign-off, part  --       0       --      --           0      --          14
17c   ECO 2, counterexamples      own proof       +0.887   0       +0.070  --           0      --          14
17d   ECO 2, proved patch         sign-off, part  +0.838   0       +0.052  --           0      66,561      14
18    make release, stopped       sign-off fsw    --       --      --      --           --     --          14
17e   ECO 2, --record             SIGNOFF PASS    +0.785   0       +0.052  --           0      66,590      14
19    make release, clean         SIGNOFF PASS    +0.785   0       +0.052  --           0      66,590      14
20    release 2.0, --record       SIGNOFF PASS    +1.366   0       +0.041  0            0      66,407      15
21    make release, four          SIGNOFF PASS    +1.366   0       +0.041  0            0      66,407      15
22    ECO 3, --record             SIGNOFF PASS    +1.366   0       +0.041  0            0      66,407      16
23    make release, five          SIGNOFF PASS    +1.366   0       +0.041  0            0      66,407      16
24    release 3.0 RTL, mutants    mutants         --       --      --      --           --     --          17
25    release 3.0, --record       SIGNOFF PASS    +1.454   0       +0.039  0            0      69,452      17
26a   make release, no memory     sign-off        --       --      --      --           --     --          17
26    make release, six           SIGNOFF PASS    +1.454   0       +0.039  0            0      69,452      17
27    release 3.1, --record       SIGNOFF FAIL    +1.337   0       +0.043  0            0      67,918      18
27b   3.1 bench, --record         function pass   --       --      --      --           --     --          18
27c   3.1 bench on 3.0 RTL        bench fails     --       --      --      --           --     --          18
27d   3.1 crossings on 3.0        crossings fail  --       --      --      --           --     --          18
28    make release, 3.1           SIGNOFF PASS    +1.337   0       +0.043  0            0      67,918      18
29    make release, 3.1 again     SIGNOFF PASS    +1.337   0       +0.043  0            0      67,918      18
30    make signoff, all six       SIGNOFF PASS    +1.337   0       +0.043  0            0      67,918      19
31    make signoff, stopped       stopped         --       --      --      --           --     --          20
32    3.1 pairing mend, --record  SIGNOFF PASS    +1.239   0       +0.013  0            0      67,500      20
33    make signoff, all six       fsw3 time-out   +1.239   0       +0.013  0            0      67,500      20
33b   fsw3 sign-off again         SIGNOFF PASS    +1.239   0       +0.013  0            0      67,500      20
====  ==========================  ==============  =======  ======  ======  ===========  =====  ==========  ======

Run 01 slack is the synthesis estimate with ideal clocks and wires by
fan-out. Runs 02 are placed with estimated parasitics and ideal clocks. Runs
03c, 03d, 04a and 04 are extracted; 03d, 04a and 04 are the sign-off
command's figures. Run 04 is commit acec1bd from a clean checkout.
Cells are placed instances (synthesized cells for run 01). Runs 07 judge
only the IR drop, on the layout of run 04. Runs 08 to 10 have the same
layout (the same checksums of the routed DEF and the GDS), and run 10 is
commit 5239b4b from a clean checkout with the release bars. Runs 11 edit
the layout of run 10 by the ECO script, and runs 11 and 11b passed the
sign-off command's logic and layout checks, not a whole run. Run 12 is the
whole sign-off of the layout of run 11b with the ECO's testbench, commit
aaae18f. Runs 13, 14 and 16 are ``make release`` from a clean checkout
of commits bad3587, bb3a81e and 1783be2; run 13 checked the ECO's own
checks on the wrong layout, and runs 14a to 14c were cut short (record 13).
Run 15 is the ECO with the new flop connection rule on the release 1.0
database of run 14, with five sign-off checks. Rows 14b and 14c give the
figures of release 1.0, the others from 11 on those of the ECO layout.
Runs 17 edit the release 1.1 layout of the working build with ECO 2: 17a to
17c with patches found on patterns, which the proof refused, 17d with the
proved patch and twelve sign-off checks, and 17e, commit 02f7619, with the
whole sign-off and ``--record``. Run 18, on commit 59ba9b3, was stopped
during the sign-off of release 1.0, and run 19 is ``make release`` of commit
066a31b (record 14). Run 20 is the whole sign-off of release 2.0, a new
layout of the release 1.2 function with spare cells, with ``--record`` on
the working build of commit b4f3a1f, and run 21 is ``make release`` of
commit 9ad18ff for all four releases (record 15); their figures are those
of release 2.0. Run 22 is the whole sign-off of release 2.1, the metal-only
ECO 3 on the release 2.0 layout, with ``--record`` on the working build of
commit c584477, and run 23 is ``make release`` of commit ab75722 for all
five releases (record 16); their figures are those of release 2.1. Run 24
is the sign-off command's function checks on the release 3.0 RTL, run 25
the whole sign-off of release 3.0, the release 2.1 function with clock
gates on a new layout, with ``--record`` on the working build of commit
cea9b86, and run 26 is ``make release`` of commit 4bdeee9 for all six
releases (record 17); their figures are those of release 3.0. Run 26a,
``make release`` of commit ec7d5b9 with three sign-off runs and CI at
once, ran out of memory and was stopped.
Run 27 is the whole sign-off of release 3.1, release 3.0 with eight faults
mended on a new layout, with ``--record`` on the working build of commit
9d49ea1; its bench, coverage, mutants and gatesim checks failed on one
testbench run, and run 27b renewed them with ``--record`` on the testbench
of commit c4c6319. Runs 27c and 27d are the testbench and the crossing
check of release 3.1 on the release 3.0 RTL and layout, which fail as they
must. Run 28 is ``make release`` of commit 096751f (record 18); it ended
with exit 2 on three own checks, mended after it. Run 29 is ``make release``
of commit b78c320 with those checks mended, exit 0. Their figures are those
of the first layout of release 3.1. Run 30 is ``make signoff`` of commit
b49fa9f for all six releases and release 3.0's layout, without the release
bars (record 19); its figures are those of that layout, and the other five
releases' equal those of their earlier runs.
Run 31, ``make signoff`` of commit 1471260 (release 3.1 with the lane
pairing mend, fault 9), was stopped in its first minute, since its record
check would have held the new layout to the first one's figures. Run 32 is
the release 3.1 chain on the working build of that commit, with the whole
sign-off of the new layout with ``--record``, and run 33 is ``make
signoff`` of commit 10d5f9d for all six releases (record 20), in which the
coverage check of ``fsw3`` timed out beside CI; run 33b is the sign-off
command on ``signoff/fsw3.toml`` again in that checkout and build. Their
figures are those of release 3.1.
