.. ------------------------------------------------------------------
.. 06_mutants.rst  Tests for the surviving mutants
.. ------------------------------------------------------------------

=======================================
Run 06: tests for the surviving mutants
=======================================

The mutant check of run 04 left seven survivors: two in the counters, two in
the read order of queue L and three in the link rules. Each was answered
with a testbench check derived from the specification. The check was run
again on commit 08f37d1, which also carries the local ingress change of
review case C2, with ``signoff run signoff/fsw.toml -j 4`` and ``--only
mutants`` and ``--only bench,coverage``. The verdict lines were:

.. code-block:: text

   PASS  mutants      4 of 4 items passed, 400 s
         all      90 % (at least 85), 27 of 30 caught
         control  95 % (at least 70), 19 of 20 caught
   PASS  bench        20 of 20 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 265 s

The new checks are these. The local run measures the local egress while
both links write queue L at line rate, one VC at a time, against the rate
of specification section 6.3 (0.78 words per cycle, +/- 0.05). The
directed run checks that a time-out replay starts at an odd base (section
5.4), that an INIT_ACK whose ack covers every outstanding frame leaves
nothing to replay and that one which covers none replays at once (section
5.5, rule 3), and NACKs at every word position of a frame toward far end
B. It also moves the counters that no other run moves (link B time-outs,
link A duplicates, link B control words dropped and credit violations on
both links), so every counter address reads back a value other than 0 in
some run. The single_vc run now keeps the reverse line busy, for review
case C3. The eleven runs took 19.3 s together.

The table below compares the two mutant checks. The draw of run 06 differs
in a few places from that of run 04, because the RTL of case C2 changed
the local port and the counters.

===================================  ==========  ==========
Figure                               Run 04      Run 06
===================================  ==========  ==========
Mutants caught, all modules          26 of 30    27 of 30
Mutants caught, control logic        17 of 20    19 of 20
Local egress, words per cycle        --          0.78, 0.75
Single VC share, reverse line busy   --          0.59
Lines, branches covered              99.6, 99.3  99.6, 99.3
===================================  ==========  ==========

The mutants now caught are ``u_queue_l.odd_pair[2]`` inverted (local run,
the egress falls to 0.54 words per cycle), ``u_link_b.init_at_base``
inverted (directed run, three duplicates after the INIT_ACK), ``u_link_a``'s
replay target with base bit 0 stuck at 0 (directed run, replay from 0
instead of base 1) and, new in this draw, ``u_link_b.init_word`` stuck at 0
(directed run, the lost frames come back only after the 17.8 us time-out).

Four survive, and no testbench check can catch them:

* Counter 8'h88, bit 14 of the upper half's increment stuck at 1, and the
  read-back of bit 18 of counter 8'h96 stuck at 0. The first needs 65,536
  route discards (about 34 ms of line), the second 262,144 replays. The
  testbench drives the design only at its ports, so it cannot preload a
  counter, and the specification's verification notes say so.
* ``u_queue_l.g_order[1].ready_busy`` stuck at 0, which clears region 1's
  ready flag while that region is being read. The egress then starts the
  next frame of region 1 one cycle after the release instead of at it, but
  a start at the release of its own region issues its first reads a cycle
  later, so the bank requests and the port words are the same. With a
  checksum of every output in every cycle, all runs gave the same trace
  with and without this change. Only when a configuration response or
  another region becomes ready in that one cycle does the order change, and
  section 7.2 allows either order.
* ``u_tx_b.frame_open`` stuck at 1 in the trailer select. The trailer flag
  is set only inside an open frame and cleared with it. A model checker
  proved this for link_tx alone, given that the replay reader offers a word
  only while a replay is pending. The proof for link_tx and link_retry
  together did not finish in 20 minutes, so it rests on that assumption.
  No run's output trace changed.

After review cases C1 and C4 changed link_retry and link_rx, the check was
run once more on commit 6787254, with all twelve runs (24.8 s together).
Bench and coverage passed (99.6% of lines, 99.3% of branches), and the
draw moved again:

.. code-block:: text

   PASS  mutants      4 of 4 items passed, 596 s
         all      86.667 % (at least 85), 26 of 30 caught
         control  85 % (at least 70), 17 of 20 caught

Besides the four survivors above, three new ones are open, with no test
yet. ``u_link_b.init_word`` stuck at 0 now only lets a time-out fire in the
cycle of an INIT or INIT_ACK, and the replay after the INIT_ACK no longer
depends on it. ``u_tx_fifo_b.wr_ptr`` without its reset leaves stale entries
after a transmit or core reset. In the reset run far end B then sent one
NACK and saw two damaged words instead of one, which the run tolerates
after a reset. ``u_rx_a.stage1_valid`` stuck at 0 in ``trailer_overtaken``
was not analysed.

Two of the three now have a check. Each check's run was repeated on the
mutated RTL of that mutant check with the mutant selected, and failed. The stale FIFO
entries of ``u_tx_fifo_b.wr_ptr`` reach the line after a transmit reset as
old frame words, ahead of the first ALIGN word of the new initialization.
The reset run now counts, from each release of tx_rst_n to the next ALIGN
word, the frame words that each far end receives, which must be 0 (sections
5.5 and 9.2), and the damaged words, at most one per far end. With the
mutant, far end B saw 16 frame words after the first pulse and the run
failed. Without it, no far end saw a frame word there, and at most one
damaged word.

``trailer_overtaken`` lets a control word that follows a trailer directly
win over that frame's header. With ``stage1_valid`` stuck at 0 the flag is
never set, and the header's older ack and credit are applied after the
newer ones. The directed run now has far end A close VC 0 while its own
frame is on the line, so that the CREDIT word right behind the trailer
carries 0 and the header 15. A frame of VC 0 from far end B toward far end
A must then wait. With the mutant the switch sent it, and far end A reported
a frame beyond its credit of 0.

``u_link_b.init_word`` stuck at 0 has no check. It changes only the cycle in
which an INIT or INIT_ACK that starts a replay arrives as the replay timer
expires. The design then counts no time-out, and the mutant counts one,
with the same replay from base. Section 5.4 does not order the two events,
so both meet the specification, and the specification's verification notes
say that no run checks this count.

The bench and coverage were run again with these checks on commit 2a2eeea
(``--only bench,coverage -j 4``):

.. code-block:: text

   PASS  bench        21 of 21 items passed, 364 s
   PASS  coverage     3 of 3 items passed, 367 s

Lines and branches stayed at 99.6% and 99.3%. The mutant check on the same
commit (``--only mutants -j 4``) caught both, by the reset and the directed
run:

.. code-block:: text

   PASS  mutants      4 of 4 items passed, 426 s
         all      86.667 % (at least 85), 26 of 30 caught
         control  95 % (at least 70), 19 of 20 caught

The survivors are the two counter bits, ``ready_busy``, ``frame_open`` and
``init_word``, each for the reason given above. Not run: the gate-level
runs and the whole sign-off.

The gate-level runs of the testbench before the C2 merge passed on the
synthesized and routed netlists of run 04 (``--only gatesim``, 20 of 20
items, 361 s). Not run: the gate-level runs on the merged RTL, which has no
netlist yet, the whole sign-off, and seeds other than 1 to 3 of the local
run for the egress figure.
