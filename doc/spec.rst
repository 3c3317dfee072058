.. ------------------------------------------------------------------
.. spec.rst  Funafuti-FSW functional specification
.. ------------------------------------------------------------------

==========================================
Funafuti-FSW frame switch: specification
==========================================

1 Design
========

Funafuti-FSW is the frame switch for two optical inter-satellite links of a
constellation router payload ASIC. It is built on IHP SG13G2 with its core clock
at 115 MHz (8.695 ns). Each link (A and B) arrives as two 8b/10b lanes from
SerDes macros outside the block, and the block joins the two links and the chip
fabric (the local port) through a 3x3 crossbar of 64-bit words into three output
queues. Frames are fixed at 256 bytes, carry an 8-bit sequence number and a
CRC-32, and are retried go-back-N from a 16-frame replay window. Each link has
``NUM_VC`` virtual channels (VCs) with flow-control credit, priority and
bandwidth credit.

The block is one flat level named ``fsw``. Port names and edges are in
doc/interface.rst, and the floorplan and clock structure in section 11.

2 Sizes and rates
=================

The main sizes follow from the line rate and the frame size, as derived in the
table below.

===============================  ==============================================
Quantity                         Value
===============================  ==============================================
Lane word                        16 bits and 2 control flags per 8 ns
Link word                        64 bits, two words of each of two lanes
Link word rate                   62.5 M/s, 0.544 per core cycle
Frame                            32 link words (256 bytes), 512 ns
Frame time in core cycles        512 / 8.695 = 58.9
Replay window                    16 frames (8.2 us of line)
Acknowledgment round trip        up to 6.0 us
Credit loop                      6.0 + 0.51 + 0.26 + 0.26 + 0.54 = 7.57 us, 14.8 frames
Queue                            32 slots of 32 words in two 512x64 banks
Region                           floor(32 / NUM_VC) slots, 8 at NUM_VC = 4
===============================  ==============================================

``NUM_VC`` may be 2, 3 or 4. Field widths allow 6, but the credit budget of
section 6.4 holds only up to 4.

3 Lane layer
============

3.1 Lane words
--------------

Each receive lane delivers one lane word per rising edge of its recovered clock
(``rx_data{L}[15:0]`` with ``rx_k{L}[1:0]``). Byte 0 is bits 7:0, and bit ``k[i]``
marks byte i as a control character. Two lane words are special, as listed
below. Every other lane word is data or part of a link control word.

===========  ===========  ======  ===============================================
Lane word    Data         k       Use
===========  ===========  ======  ===============================================
SKIP         16'h1C1C     2'b11   Clock compensation and line idle (K28.0 twice)
ALIGN        16'hBCBC     2'b11   Lane alignment (K28.5 twice)
===========  ===========  ======  ===============================================

3.2 Mapping of a link word onto two lanes
-----------------------------------------

A link word is 64 data bits and 8 control flags, one per byte. It is sent as two
lane words on each lane of its link, in the same two lane-word times. The first
lane of a link (lane 0 for link A, lane 2 for link B) carries bits 31:0 and the
second lane (lane 1 or 3) carries bits 63:32, low half first, as the table shows.

==============  ===================  ===================
Lane word time  First lane           Second lane
==============  ===================  ===================
first           data[15:0], k[1:0]   data[47:32], k[5:4]
second          data[31:16], k[3:2]  data[63:48], k[7:6]
==============  ===================  ===================

3.3 Skip words and clock compensation
-------------------------------------

Every transmitter sends a SKIP pair (two SKIP lane words, in the same word times
on both lanes of its link) at least once every 2,048 lane words, and sends SKIP
pairs whenever it has no link word to send. This block's transmitter sends its
SKIP pair after every 1,000 link words (2,000 lane words) counted from the last
SKIP pair, and never earlier while it has link words to send. A receiver drops every SKIP lane
word wherever it stands, before pairing. A lane whose clock runs 200 ppm faster
than its partner's carries one more SKIP word about every 5,000 words, and the
data words of both lanes stay in step.

3.4 Pairing and elastic buffer
------------------------------

``lane_rx`` captures each lane word in a register at the pins, drops SKIP words
and pairs the remaining words into 36-bit entries ``{k[3:0], data[31:0]}``, the
first word in bits 15:0. A pair is two ALIGN words or two words that are not
ALIGN: a word of the other kind than the held word drops the held word and
starts a new pair, so that the pairing phase follows the transmitter's. A lone
ALIGN word, left by a lane reset released inside an ALIGN link word, pairs with
the first word of the next ALIGN link word, and the next word that is not ALIGN
drops that link word's second word, so the entries are those of the right
phase. In releases 1.0 to 3.0 only an ALIGN word drops a held word, and a lone
ALIGN word can leave the lane one word out of phase until a later ALIGN link
word.

Each lane has an elastic buffer of 16 entries (32 lane words), written on the
recovered clock and read on ``core_clk``, with Gray-coded 5-bit write and read
pointers passed through two-stage synchronizers. A write to a full buffer is
dropped and raises the lane's overrun flag, which drops the link's alignment.

3.5 Lane alignment
------------------

``lane_align`` reads the two buffers of a link and forms link words. It has two
states.

* Searching: each lane is read on its own, and entries are discarded until the
  entry at the head is an ALIGN pair. A lane that holds an ALIGN pair waits for
  the other. When both heads are ALIGN pairs, both are read in the same cycle and
  the link is aligned. This absorbs up to 12 lane words (6 entries) of skew.
  A waiting ALIGN pair is dropped once 12 entries stand behind it, or, in
  release 3.1, once it has waited ``WAIT_LIMIT`` = 16 core cycles in which
  the other lane's buffer was empty. Its partner was then lost (in the
  partner's reset, or by a slip on the partner's line), and the pair must not
  be paired with the partner's next ALIGN pair. Cycles in which the other
  buffer holds an entry are not counted, since that lane is then still
  discarding entries ahead of its own ALIGN pair.
* Aligned: both buffers are read in the same cycle whenever both hold an entry,
  and the two entries form one link word (first lane in bits 31:0).

Two ALIGN pairs that the far end sent in the same word time reach the heads
of their buffers at most 12 lane words apart, 11.04 core cycles at the
slowest lane clock, and the two write-pointer synchronizers add up to one
core cycle between them. A pair whose partner is on its way therefore waits
at most 12.04 counted cycles, and ``WAIT_LIMIT`` leaves 3.96 cycles of margin.
A far end that is up writes its ALIGN words at least ``ALIGN_GUARD`` apart,
and they are read at least 82.83 cycles apart (section 3.8). Entries reach a
buffer at most once in 1.84 cycles and each is discarded in its first cycle at
the head, so the other buffer is empty in at least 46% of the cycles and a
stale pair is gone within 35 cycles, 22 on a busy line, well before the next
ALIGN pair. A far end that is down or initializing writes ALIGN every 32
cycles, read as little as 17.88 cycles apart. There a stale pair can still
meet the other lane's next ALIGN pair when that lane leads by more than the
spacing less 16 cycles, and the link then loses alignment at the following
ALIGN word and aligns on the next. In releases 1.0 to 3.0 only the 12-entry
rule drops a waiting pair, and a quiet line, which brings fewer than 12
entries between two ALIGN words, paired a stale pair with the partner's next
one and lost alignment at every later ALIGN word until frames arrived.

Alignment is lost, and searching starts again, when an ALIGN pair is read from
one lane together with a non-ALIGN entry from the other, when either lane
overruns, when either lane's reset is asserted, or when one buffer holds 12
entries or more while the other is empty. The ALIGN link word itself is not
passed on. A transmitter sends an ALIGN link word at least every 4,096 link
words and between frames only. In release 1.2 a side that is up also answers
a far end that is down or initializing, and writes no two ALIGN words less
than 128 cycles apart (section 3.7).

A lane that slips by one lane word while the link is aligned (a lane word
lost on the line) is found only when the far end's next ALIGN word meets a data
entry. The slipped lane is then one entry ahead, so its ALIGN pair is read
beside a data entry of the other lane. A far end that is up sends an ALIGN
word after 3,072 link words, between frames. With frames on the line that
takes about 7,100 cycles. On an idle line, where the far end sends an IDLE
every 258 cycles, it takes up to 792,600 cycles (6.89 ms). Meanwhile every
frame from the far end fails its CRC-32 and is not committed, and its control
words fail their CRC-8. After the loss the link aligns again and comes up
within the bounds of section 3.9, and the far end replays its unacknowledged
frames, so none is lost.

Release 1.1 (ECO 1) adds one more loss condition, described in section 3.6.
Release 1.0 does not have it, and there a far end that sends only SKIP words
keeps the link up, because SKIP words are dropped before the buffers and none
of the conditions above fires on an empty line.
Release 2.1 (ECO 3) adds a register that holds a link down, described in
section 3.11.

3.6 Silent far end (release 1.1)
--------------------------------

In release 1.1 each link counts the core cycles since its last pair read
while it is aligned. Every pair read clears the count, the ALIGN pair read on
alignment included, so every link word counts. When ``ALIGN_WATCH`` = 1,024
cycles pass without a pair read, that is in the cycle in which the count holds
1,023 after the last read, alignment is lost exactly as for the other
conditions of section 3.5. ``align_lost`` pulses, the link's alignment-loss
counter (offset 11) counts, the link goes down and searching starts again. A
pair read in that cycle is dropped with the rest. A far end that has fallen
silent is therefore detected within 1,024 cycles (8.9 us) of the last link word
read, whether the link was up or initializing. No port, register or counter is
added.

A healthy far end never leaves the line without link words for long. One that
is up sends an IDLE word after 256 core cycles in which it sent no other word
(section 4.4), and one that is down or initializing sends an ALIGN word every
32 cycles (section 5.5). The ALIGN spacing of 4,096 link words is counted in
words, so on an idle line it stretches to milliseconds and cannot bound the
count. The longest gap between two pair reads of a healthy link is derived in
the table below, in core cycles of the receiving side.

======================================================  =======
Part of the gap                                         Cycles
======================================================  =======
IDLE interval of the far end                            256.0
Far-end core clock 100 ppm slow                         0.03
IDLE word as two lane words, and its lane clock edge    2.8
Far-end transmit FIFO, 16 words at two lane clocks      29.4
Receive synchronizer phase                              1.0
Lane skew change, 12 lane words                         11.0
Total                                                   300.2
======================================================  =======

``ALIGN_WATCH`` is over three times that gap. A third of it, 341 cycles, is
the limit on the gap that the testbench measures at the receive pins (section
12). The pins show the first three parts of the table. The margin from 341 to
1,023 cycles covers the rest, which the pins cannot show: the read jitter of
the elastic buffers and synchronizers (one core cycle), a change of lane skew
(11 cycles), and a far end whose transmit path spreads words more than the
testbench's far end does (its FIFO alone up to 29 cycles). The IDLE interval
is counted in core cycles too, so the count needs no change at another core
clock as long as both ends of a link run the same one.

While the link is down, the rules of release 1.0 apply. A local frame for it
that finds a free slot of its local share is taken and held until the link is
up again (counted at 8'hA0 when taken), and a header that waits at a full share
is discarded at once and counted at 8'hA5 (section 7.1). The replay timer runs
only while the link is up with frames outstanding, and it is cleared while the
link is down, so no replay time-out (offset 7) and no replay is counted while
the link is down. The timer starts from 0 when the link is up again. Before the
loss, while the silent far end still holds the link up, a time-out fires as in
release 1.0 if ``base`` has stood still for ``TIMEOUT`` cycles.

The link is aligned again by the far end's next ALIGN word and comes up through
the handshake of section 5.5, which delivers every frame exactly once. A far
end that restarts is down or initializing and sends ALIGN every 32 cycles. A
far end of release 1.0 or 1.1 that stayed up sends its next ALIGN only at its
ALIGN spacing, which can take milliseconds on an idle line, and the link
stays down until then. A far end of release 1.2 answers (section 3.7).

Seen at the pins, the loss shows as the first of the ALIGN words that a link
that is down sends every 32 cycles, the first ALIGN that another ALIGN follows.
The latencies below bound the time between the pins and the count. The
testbench subtracts only their least values from the interval that it sees at
the pins, so its figure bounds the time from the last pair read to the loss
from above. The two clock crossings leave up to one core cycle and two lane
clock periods (2.8 cycles) that the pins cannot place, and a link that was
initializing sends its first ALIGN at its next 32-cycle mark, up to 31 cycles
later.

======================================================  ==========================
Path                                                    Least latency
======================================================  ==========================
Last lane word captured at a receive pin, to the end    3 core cycles and 2 lane
of its pair read                                        clock periods (4.8 cycles)
Loss of a link that was up, to the first ALIGN word     36 core cycles and 3 lane
launched at the transmit pins                           clock periods (38.8 cycles)
Loss of a link that was initializing, likewise          3 core cycles and 3 lane
                                                        clock periods (5.8 cycles)
======================================================  ==========================

The second row holds unless the periodic ALIGN of section 3.5 is due when the
link is lost or falls due with the ABORT of the cut. That ALIGN then leaves
right behind the ABORT, before the first 32-cycle ALIGN (section 3.8). In
releases 1.0 to 3.0 an ALIGN request left as the link came up on its 32-cycle
mark survived the up period, and the first ALIGN then left 5 to 8 cycles after
the loss, which made the pin figure up to 31 cycles low.

3.7 ALIGN answer (release 1.2)
------------------------------

In releases 1.0 and 1.1 a side whose receiver has lost alignment aligns again
only on the far end's next ALIGN word. A far end that stays up sends one only
after 3,072 link words, between frames. On an idle line such a far end writes
its IDLE words in pairs every 260 cycles (section 3.10), so that takes up to
399,360 cycles (3.47 ms), and meanwhile the far end's frames to this side are
lost and replayed at every time-out. In
release 1.2 a side that is up answers a far end that is down or initializing
with one ALIGN word. The rules are as follows.

* A side that is down or initializing sends an ALIGN word every 32 core cycles
  (section 5.5), as before, and owes no answer.
* A side that is up never writes two ALIGN words less than ``ALIGN_GUARD`` =
  128 core cycles apart. Its periodic ALIGN words are always further apart, so
  the guard holds back only answers.
* While a link is aligned, its lane alignment times the ALIGN words that it
  reads. Two ALIGN words read at least 8 and at most ``ALIGN_PAIR`` = 64
  cycles apart form a pair, which comes from a far end that is down or
  initializing (section 3.8), and a side that is up then owes the far end one
  ALIGN word. Further pairs add nothing while the answer is owed, except a
  pair completed in the cycle in which the answer is taken, which owes one
  more.
* An owed answer holds back nothing until ``ALIGN_GUARD`` has passed since
  this side's last ALIGN word. From then on it is called like a due ALIGN.
  It is sent at the next point between frames, and no new frame starts while
  it is called. The first replayed word of a replay started by a NACK or a
  time-out goes before it, and it goes before the header of a replay started
  by INIT or INIT_ACK, as section 10 states for a due ALIGN.
* An answer restarts the count of 3,072 link words, so ALIGN words still
  leave at least every 4,096 link words.
* An owed answer is dropped when the side leaves up.

The lower bound of 8 cycles keeps the doubled ALIGN word of a far end of
release 1.0 or 1.1 (section 3.10) from drawing an answer.

A side that comes up still reads the 32-cycle ALIGN words that the far end
wrote while it was initializing, for up to one line delay, and the side that
stayed up through a realignment reads the last ALIGN words of the realigned
side likewise. Each can therefore send a few answers after it is up, at most
one every 128 cycles, about R / 128 + 1 of them (R as in section 5.6). These
answers are single ALIGN words of a side that is up and draw none. An answer
to a pair that the far end wrote while it was up never occurs.

3.8 Pair window and guard (release 1.2)
---------------------------------------

The pair rule must tell a far end that is down or initializing from one that
is up by the spacing at which it reads their ALIGN words, counted in core
cycles of the reading side. Three spacings matter: the 32-cycle ALIGN words
of a side that is down or initializing, the ALIGN words of a side that is up,
and the doubled ALIGN word of a far end of release 1.0 or 1.1.

The parts below recur in the tables. An entry of the transmit FIFO leaves in
one link word time (16 ns, 1.84 cycles), and a SKIP pair takes the same. The
write pointer reaches the lane clock through a synchronizer, and an entry
leaves at the next fetch of its FIFO, so the crossing varies by two lane
clocks (1.84 cycles). The read side varies by one core cycle, the phase of
its synchronizer. The two lanes of a link change their skew only when one
lane drops a SKIP word that the other does not carry, at most once in 5,000
lane words at the 200 ppm of section 3.3, so by one lane word (0.92 cycles)
between two ALIGN words less than 200 cycles apart.

A side that is down or initializing times its ALIGN words with its own
32-cycle counter. In 32 cycles it writes at most an ALIGN, an INIT and an
INIT_ACK, and an ABORT once after it leaves up or is reset. These words can
delay one ALIGN word against the one before, and the most by which it can be
read late is derived in the table below.

=========================================================  ========
Part                                                       Cycles
=========================================================  ========
Core clock of the sending side 100 ppm slow, 32 cycles     0.00
INIT_ACK (2 cycles) and ABORT (1) chosen first             3.00
INIT, INIT_ACK and ABORT ahead in the transmit FIFO        5.52
SKIP pair ahead (one per 1,000 entries)                    1.84
Transmit FIFO crossing, two lane clocks                    1.84
Receive synchronizer phase                                 1.00
Lane skew change, one lane word                            0.92
Total                                                      14.12
=========================================================  ========

Two ALIGN words of a side that is down or initializing are therefore read
17.88 to 46.12 cycles apart. The longest spacing is 17.88 cycles inside
``ALIGN_PAIR`` and the shortest 9.88 cycles above the lower bound of 8, so
every such pair draws an answer from a side that is up.

An ALIGN that was due when the link was lost, or fell due with the ABORT of
the cut (section 3.6), is written right behind that ABORT and can be read
closer to the first 32-cycle ALIGN. Frame words leave three of the 16 FIFO
entries free, and the core sees the read pointer two cycles late, so at least
two entries that the choice of the last frame word still counted have left
when the ABORT is written. At most 12 entries and a SKIP pair, or 13 entries,
are then fetched ahead of the early ALIGN. The time line below counts from the
cycle that cuts the frame.

=========================================================  ========
Event                                                      Cycle
=========================================================  ========
ABORT of the cut written                                   2.00
Early ALIGN fetched, at most 14 link word times later      27.76
First 32-cycle ALIGN written                               36.00
First 32-cycle ALIGN fetched, at the soonest               37.84
=========================================================  ========

The two leave the transmit pins at least 10.08 cycles apart. Less the read
side's synchronizer phase and one lane word of skew change, they are read at
least 8.16 cycles apart, and the far end answers them as a pair. A replay
started just before the loss puts its ABORT and first replayed word into the
free entries, which moves the early ALIGN one entry later and its read
spacing down to 6.32 cycles. The far end then takes the two for a doubled
ALIGN word and answers the first two 32-cycle ALIGN words, as it does when
no ALIGN was due.

A side that is up writes its ALIGN words at least ``ALIGN_GUARD`` apart. The
most by which the first of two can be read late against the second is
derived below. It takes the whole transmit FIFO and the whole 12-word skew
range from the healthy-gap table of section 3.6 as margin.

=========================================================  ========
Part                                                       Cycles
=========================================================  ========
Core clock of the sending side 100 ppm fast, 128 cycles    0.01
Transmit FIFO full ahead of the first, 16 words            29.44
SKIP pair ahead of the first                               1.84
Transmit FIFO crossing, two lane clocks                    1.84
Receive synchronizer phase                                 1.00
Lane skew change, 12 lane words                            11.04
Total                                                      45.17
=========================================================  ========

Two ALIGN words of a side that is up, answers included, are therefore read
at least 128 - 45.17 = 82.83 cycles apart, 18.83 cycles beyond
``ALIGN_PAIR``. They never form a pair at the far end, so answers never draw
answers.

A far end of release 1.0 or 1.1 that is up writes its periodic ALIGN word
twice, two cycles apart and in consecutive FIFO entries (section 3.10). Its
FIFO fetches one entry per link word time, so the two words leave at most
two link word times apart. Both lanes of that far end run on one transmit
clock and carry their SKIP words together, so the skew does not change
between them. The longest read spacing is derived below.

=========================================================  ========
Part                                                       Cycles
=========================================================  ========
Two link word times between the fetches                    3.68
SKIP pair between them                                     1.84
Receive synchronizer phase                                 1.00
Total                                                      6.52
=========================================================  ========

The doubled ALIGN word is therefore read at most 6 cycles after the first,
below the lower bound of 8, and draws no answer. The spacings leave
the margins listed below.

======================================================  ==========  ==========
Condition                                               Spacing     Margin
======================================================  ==========  ==========
Down or initializing, longest, within ``ALIGN_PAIR``    46.12       17.88
Down or initializing, shortest, at least 8              17.88       9.88
ALIGN due at a loss, then 32-cycle ALIGN, at least 8    8.16        0.16
The same after a replay start, shortest                 6.32        none
Up, shortest, beyond ``ALIGN_PAIR``                     82.83       18.83
Doubled ALIGN of release 1.0 or 1.1, below 8            6.52        1.48
======================================================  ==========  ==========

3.9 Realignment time (release 1.2)
----------------------------------

With the far end up, a side that loses alignment for any condition of
sections 3.5 and 3.6, or after a lane reset or a core reset is released,
aligns again as follows. The side sends ALIGN every 32 cycles, the far end
reads two of them as a pair and answers after at most the frame that it is
sending, and the side aligns on the answer. The steps are listed below, with
X the side that lost alignment and Y the far end. R here is the two one-way
line delays together, from the launch of a lane word at a transmit pin to its
capture at the far receive pin. The round trip of section 5.6 also holds the
paths inside both switches, so this R never exceeds that one, and the bound
below holds with either. Every other part is counted at its largest, and the two line delays appear as
d(XY) and d(YX). A transmit crossing takes at most 6 lane clocks from the
write of a word into the FIFO to the launch of its second lane word, and a
receive path at most 2 lane clocks and 4 core cycles from the capture of
that lane word to the end of its read.

=========================================================  ==========
Step                                                       Cycles
=========================================================  ==========
Loss to X's first ALIGN written, and the second 32 later   68.00
SKIP pair ahead of it in X's transmit FIFO                 1.84
X's transmit crossing, write to the second lane word       5.52
Line X to Y                                                d(XY)
Later lane behind, 12 lane words of skew                   11.04
Y's receive path, capture to the end of the pair read      5.84
Pair staged, ``far_down``, answer owed, ALIGN written      5.00
Frame in progress at Y, 32 link words                      58.88
Y's transmit FIFO full ahead of the answer, 16 words       29.44
ABORT of a time-out replay that cuts that frame            1.84
SKIP pair ahead of the answer                              1.84
Y's transmit crossing, write to the second lane word       5.52
Line Y to X                                                d(YX)
Later lane behind, 12 lane words of skew                   11.04
X's receive path, capture until it is aligned              5.84
Core clocks 100 ppm apart                                  0.09
Total                                                      R + 211.73
=========================================================  ==========

X is aligned again at most R + 212 cycles after the loss, 902 cycles (7.84
us) at R = 690, against up to 399,360 cycles in release 1.1. The bound holds
while ``TIMEOUT`` (section 5.4) exceeds 100 cycles, so that at most one
time-out replay cuts Y's frame in that time. At its reset value of 2,048 it
does.

The answer does not wait for Y's guard in these steps. An ALIGN word that Y
wrote less than 128 cycles before its answer is due reaches X after the loss
whenever R is 40 cycles or more, and X aligns on that word instead. A side
that was initializing when it lost alignment has drawn answers from Y all
along, at most the guard and one frame apart, and aligns on the next one at
most 224 cycles after the loss. For any R the bound is the larger of R + 212
and 224 cycles.

The first frame then follows within the bounds of section 5.6, counted from
the moment of alignment. An answer of Y can stand between its INIT_ACK and
the replayed header, which adds 2 cycles toward X, within the bound of R +
120. From the loss, the first frame therefore takes at most 2R + 332 cycles
toward X (1,712 cycles, 14.9 us, at R = 690) and 2R + d + 332 away from it.

3.10 Releases on one link
-------------------------

A side of release 1.2 answers a far end of any release, and a side of
release 1.0 or 1.1 answers none. The outcomes of a loss of alignment with
the far end up are listed below.

=============================  =============================================
Far end that stays up          Side that lost alignment, of any release
=============================  =============================================
release 1.0 or 1.1             aligns on the far end's next periodic ALIGN
                               word, up to 399,360 cycles on an idle line
release 1.2                    aligns within the bound of section 3.9
=============================  =============================================

With both sides up, a side of release 1.2 reads the doubled ALIGN word of a
far end of release 1.0 or 1.1 at most 6 cycles apart and does not answer it
(section 3.8). A side of release 1.0 or 1.1 takes the single ALIGN and IDLE
words of release 1.2, answers included, like any other, since an ALIGN word
is not passed on and every IDLE carries the current ack and credit. The
silent-far-end rule of section 3.6 holds in releases 1.1 and 1.2 against a
far end of any release, because each release sends an IDLE word after 256
cycles with no other word.

Releases 1.0 and 1.1 have a known defect, fixed in release 1.2. They write
every periodic ALIGN word and every IDLE word twice, two cycles apart. The
transmitter builds each control word a cycle ahead, and the ALIGN and IDLE
requests clear only a cycle after the word is written, so the same request
is chosen again and a second word follows while the line is free. ACK and
CREDIT words are held off in that cycle, ALIGN and IDLE words are not. The
second IDLE breaks the IDLE rule of section 4.4, and each extra word takes a
link word time from the line. On an idle line the IDLE pairs come every 260
cycles, and the periodic ALIGN word after 3,072 link words every 399,360
cycles. No frame is lost. Release 1.2 holds a chosen ALIGN or IDLE word off
in the cycle of its own write, so each is written once. An ALIGN word chosen
in the last cycle before a side comes up is not written once it is up, as an
INIT word already was not, so that the guard of section 3.7 holds from the
first cycle up.

Releases 1.0 and 1.1 have a second defect, also fixed in release 1.2. A far
end may write the replayed header right behind its INIT_ACK (section 10),
and the receiver can read the two in consecutive cycles, about one time in
six at the lane word time of 1.84 cycles. A receiver of release 1.0 or 1.1
comes up two cycles after it reads the INIT_ACK and drops the header, so the
frame is received out of position, a NACK follows and the first frame comes
a round trip late (1,577 cycles against the bound of R + 120 in the
two-switch testbench, section 12). No frame is lost. A receiver of release
1.2 takes frame words from the cycle in which the INIT_ACK that makes it up
is applied (section 5.3), against a far end of any release.

3.11 Link hold (release 2.1)
----------------------------

Release 2.1 adds the register ``LINK_HOLD`` (8'h53, section 8), which holds
a link down. The chip's controller uses it to isolate one faulty laser
terminal while the other link carries traffic, or to keep a link quiet while
its terminal is serviced. Bit 0 holds link A and bit 1 link B. A write takes
effect in the cycle after the command, as for every register, and a core
reset clears the register. In this section the cycle of a command is the
cycle in which the configuration registers execute it. With ``loc_out_ready``
high, its response word is offered on the egress two cycles later (section
7.3), which places that cycle at the ports.

While a link's bit is 1, the link behaves as follows.

* Its lane alignment, if aligned, loses alignment in the cycle after the
  command, and the link's alignment-loss counter (offset 11) counts once. A
  pair read in that cycle is dropped, as in section 3.6. The lane alignment
  then searches as in section 3.5 and keeps reading and dropping entries,
  ALIGN pairs included, so that the elastic buffers never overrun, but it
  never declares alignment.
* Its link layer is down (link state 0 from the third cycle after the
  command), exactly as after any other loss of alignment. The frame being
  sent is cut, the replay window, ``base`` and ``next`` are kept, and the
  output queue keeps its frames. Local frames for the link are taken or
  discarded as for any link that is not up (section 7.1).
* Its transmitter writes nothing into the transmit FIFO, not even the ALIGN
  words of a link that is down. The words already in the FIFO leave within
  the drain time of section 3.11.2, and the lanes then carry SKIP words
  only. A far end of release 1.1 or later therefore takes its own link down
  ``ALIGN_WATCH`` cycles after the last link word (section 3.6).

The ABORT word that a cut frame is normally given is not written either. The
far end ends the partial frame on the INIT word that follows the release
(section 5.3), or when its own link goes down.

When the bit returns to 0, the link behaves as one that has just lost
alignment. Its transmitter sends an ALIGN word every 32 cycles, the first on
the FIFO write port at most 34 cycles after the command. The link aligns on
the far end's ALIGN words, initializes by the rules of section 5.5 and
replays from ``base``. No frame is lost or delivered twice across a hold and
its release, whatever the length of the hold and wherever it falls (inside a
frame, during a replay, during initialization or during the guard after a
core reset).

A transmitter that has written nothing for 256 cycles writes an IDLE word
(section 4.4), and the rule holds while the link is down too. After a hold
of more than 256 cycles, or a shorter one that follows a quiet line, the
first word after the release is therefore one IDLE word, on the FIFO write
port in the second or third cycle after the command, unless an ALIGN word
is written first. A far end
that is up applies its ack and credit, which are valid because the held
link keeps ``expected`` and its promises. A far end that is searching drops
it. A testbench that takes an IDLE word of the switch as a sign that it is
up must leave this one out.

3.11.1 Order of use
~~~~~~~~~~~~~~~~~~~

A link's credit for a VC is the smaller of its promises in the two queues
that it can reach (section 6.4). Frames of the other link that wait in a
held link's queue therefore take that VC's credit on the other link, for
every destination, and rerouting does not free them. The controller must
use the hold in the order below.

1. Route every VC-ID that names the link to another port (8'h00 to 8'h3F).
2. Wait until the link's queue holds no frame of the other link.
3. Set the link's bit.

In this order the other link's frames never enter the held link's queue,
the other link's credit follows queue L alone, and it keeps line rate, a
frame on every VC within 59 cycles a frame, over the hold.

The credit of queue L alone leaves the other link a margin of about 1.2
frames (section 6.4), and the local egress sends a configuration response
ahead of queue L's frames. One credit loop (7.57 us) after each
configuration packet that the switch answers while a link is held, the
other link's far end can therefore stall once, for up to about 120 cycles.
The rate of 59 cycles a frame holds over any window that starts at least
10 us after the last configuration packet, and a window that takes in a
packet's stall runs at up to about 60 cycles a frame.

No register shows the content of a queue, so the controller waits the time
derived below from the last route write, at ``NUM_VC`` = 2. A frame of the
other link whose header was looked up before the write can still be
committed into the queue, and the queue then holds at most 32 frames. The
wait holds while the link stays up and its far end returns credit as a
healthy far end does (section 6.4). A link that is not up sends nothing, and
its frames stay in its queue.

=========================================================  ========
Part                                                       Cycles
=========================================================  ========
Lookup of the last header before the write                 3.00
The rest of that frame, 32 link words                      58.88
Trailer decision and commit (section 5.6)                  6.00
32 frames of the queue at line rate, 32 x 58.88            1,884.16
Total                                                      1,952.04
=========================================================  ========

The controller waits at least 2,000 cycles (17.4 us) after the last route
write before it sets the bit. Frames of one VC alone fill one region, 16
frames, which leave at 54% of line rate (section 6.4) in about 1,750 cycles,
within the same wait.

If the bit is set first, the frames routed to the held link wait in its
queue until the release. Frames of the other link for it fill that link's
share of the region of their VC, 14 slots at ``NUM_VC`` = 2 (section 6.4).
Once more than 6 wait there, the other link's credit for the VC falls below
its 8 promised slots of queue L and the VC slows. Once 14 wait, that credit
is 0, and the other link's far end sends no frame of the VC at all, whatever
its destination, until the release. Rerouting after the bit is set does not
free them. VCs of the other link with no frame for the held link keep their
credit. At ``NUM_VC`` = 2, with one VC stopped, the other link runs on the
other VC alone, at about 54% of line rate (49% to 63%, section 6.4), about
109 cycles a frame. Local
frames for the held link take the free slots of the local share of their
region (2 slots), where they wait until the release, and every later one is
discarded at once and counted at 8'hA5, as for any link that is not up.

3.11.2 Drain
~~~~~~~~~~~~

The last word that the held link's transmitter writes is the one registered
in the command's cycle, which enters the transmit FIFO at the end of the
next cycle. The FIFO has 16 entries, so at most 15 stand ahead of it. The
time from the start of the command's cycle to the launch of the last lane
word at the transmit pins is derived in the table below, with ``tx_clk``
100 ppm slow.

=========================================================  ========
Part                                                       Cycles
=========================================================  ========
The command's cycle and the next, at whose end the last    2.00
word is written
Wait for the next fetch of the FIFO, two lane clocks       1.84
15 entries ahead of it, one link word time each            27.60
SKIP pair among them                                       1.84
Last entry, fetch to the launch of its second lane word    1.84
``tx_clk`` 100 ppm slow                                    0.01
Total                                                      35.13
=========================================================  ========

No lane word but SKIP is launched at the held link's transmit pins later
than 36 cycles after the start of the command's cycle while the bit is set,
0.87 cycles beyond the total.

3.11.3 Minimum hold
~~~~~~~~~~~~~~~~~~~

A far end of release 1.0 never detects the silence of a held link, and one
of release 1.1 or later detects it only after ``ALIGN_WATCH``. After a
shorter hold that far end is still up at the release. A far end of release
1.0 or 1.1 never answers the ALIGN words of the side that was held (section
3.10), so that side then waits for the far end's periodic ALIGN word, up to
399,360 cycles on an idle line (section 3.7). A far end of release 1.2 or
later brings the held side up after any hold, with its answer if it stayed
up (section 3.7) and with its own ALIGN words if it went down.

The minimum hold therefore serves a far end of release 1.1. The hold is
counted from the cycle of the command that sets the bit to the cycle of the
command that clears it. It must leave the far end's reader a gap of
``ALIGN_WATCH`` between the last word before the hold and the first word
after the release. The two words take the same line and the same receive
path, so only the parts below differ.

=========================================================  ========
Part                                                       Cycles
=========================================================  ========
``ALIGN_WATCH`` at a far end whose core clock is 200 ppm   1,024.20
slower
Drain, latest launch of the last word (section 3.11.2)     35.13
First word after the release, least launch latency (3      -6.68
cycles and 4 lane clocks)
Far end's synchronizer phase                               1.00
Lane skew change between the two words                     0.92
Total                                                      1,054.57
=========================================================  ========

The minimum hold is 1,100 cycles (9.6 us), 45 cycles above the total. The
block does not enforce it, and the controller must keep to it. A shorter
hold may or may not let the far end detect the silence, because the line
may have carried no link word for up to 256 cycles before the hold.

3.11.4 Release to link up
~~~~~~~~~~~~~~~~~~~~~~~~~

The time from the command that clears the bit until the held link's state
is 2 (register 8'h51) depends on the far end, as listed below. The held side
is X and the far end Y, and R and the other parts are counted as in section
3.9. The bounds hold while ``TIMEOUT`` exceeds 100 cycles (section 3.9),
while neither side has had a core reset in the last 2,048 cycles (section
5.5), and for R of 80 cycles or more. For a shorter R they are up to
``ALIGN_GUARD`` longer, since an ALIGN word that Y wrote just before its
answer may reach X while it is still held. After a hold shorter than 36
cycles, X's first ALIGN can stand behind the words of the drain, and the
time is counted from the 36th cycle after the set command.

==================  ===============  =========================================
Far end             Hold             Release to link up
==================  ===============  =========================================
release 1.2 or 2.x  any              2R + 395 cycles, 1,775 at R = 690
release 1.1         1,100 or more    2R + 165 cycles, 1,545 at R = 690
release 1.1         less than 1,100  far end's next periodic ALIGN word, up to
                                     399,360 cycles on an idle line, then up
                                     within R + 185 cycles
release 1.0         any              likewise
==================  ===============  =========================================

A far end of release 1.2 or 2.x after a hold of 1,100 cycles or more has
lost alignment, and the bound of 2R + 165 cycles applies to it too.

With the far end up, X aligns again on Y's answer as in section 3.9, with the
first row replaced by the release. X then initializes, and Y answers its
INIT with an INIT_ACK, on which X is up. Both parts are derived below. The
INIT_ACK waits for Y's frame in progress only when X's INIT falls in a run
that Y opened before the hold, which happens when the bit was set while X
was initializing (section 5.5).

=========================================================  ==============
Step                                                       Cycles
=========================================================  ==============
Release to X's second ALIGN written                        66.00
SKIP pair ahead of it in X's transmit FIFO                 1.84
X's transmit crossing, write to the second lane word       5.52
Line X to Y                                                d(XY)
Later lane behind, 12 lane words of skew                   11.04
Y's receive path, capture to the end of the pair read      5.84
Pair staged, ``far_down``, answer owed, ALIGN written      5.00
Frame in progress at Y, 32 link words                      58.88
Y's transmit FIFO full ahead of the answer, 16 words       29.44
ABORT of a time-out replay that cuts that frame            1.84
SKIP pair ahead of the answer                              1.84
Y's transmit crossing, write to the second lane word       5.52
Line Y to X                                                d(YX)
Later lane behind, 12 lane words of skew                   11.04
X's receive path, capture until it is aligned              5.84
Core clocks 100 ppm apart                                  0.09
Release to aligned                                         R + 209.73
X aligned to its INIT written, at the next 32-cycle mark   38.00
behind an ALIGN word
SKIP pair ahead of it                                      1.84
X's transmit crossing, write to the second lane word       5.52
Line X to Y                                                d(XY)
Later lane behind, 12 lane words of skew                   11.04
Y's receive path, capture to the end of the read           5.84
Y decodes the INIT, writes ABORT and INIT_ACK              7.00
Frame in progress at Y, INIT inside an open run            58.88
Y's transmit FIFO full ahead of the INIT_ACK, 16 words     29.44
SKIP pair ahead of the INIT_ACK                            1.84
Y's transmit crossing, write to the second lane word       5.52
Line Y to X                                                d(YX)
Later lane behind, 12 lane words of skew                   11.04
X's receive path, capture to the end of the read           5.84
X decodes the INIT_ACK, link state 2                       3.00
Core clocks 100 ppm apart                                  0.09
Aligned to up                                              R + 184.89
Total                                                      2R + 394.62
=========================================================  ==============

After the minimum hold a far end of release 1.1 or later has lost
alignment, at most 1,076.11 cycles plus d(XY) after the set command (the
drain, the later lane, its receive path and ``ALIGN_WATCH``), so at most
d(XY) - 23.89 cycles after the release. A far end that is down sends an
ALIGN word every 32 cycles, so X aligns on one of them. Y aligns on X's
first ALIGN word, at most d(XY) + 58.24 cycles after the release, before
X's first INIT reaches it for R of 6 cycles or more. Y answers the first
INIT that it reads aligned at once, whether it is initializing and sends no
frames, or has just come up on X's INIT_ACK, when that INIT opens a run and
starts a replay. The steps are listed below.

=========================================================  ==============
Step                                                       Cycles
=========================================================  ==============
Release to Y's loss of alignment                           d(XY) - 23.89
Y's first ALIGN written after the loss (section 3.9)       36.00
SKIP pair, Y's transmit crossing, later lane, X's receive  24.24
path (1.84 + 5.52 + 11.04 + 5.84)
Line Y to X                                                d(YX)
Release to X aligned                                       R + 36.35
X's INIT_ACK to an INIT of Y, ahead of X's own INIT        2.00
X aligned to its INIT written                              38.00
SKIP pair, X's transmit crossing, later lane, Y's receive  24.24
path
Line X to Y                                                d(XY)
Y decodes the INIT, writes the INIT_ACK                    7.00
Y's transmit FIFO full ahead of the INIT_ACK, 16 words     29.44
SKIP pair, Y's transmit crossing, later lane, X's receive  24.24
path
Line Y to X                                                d(YX)
X decodes the INIT_ACK, link state 2                       3.00
Core clocks 100 ppm apart                                  0.15
Total                                                      2R + 164.42
=========================================================  ==============

If Y has been down for long, X aligns on Y's next ALIGN word within 47.12
cycles of the release (section 3.8), which is shorter for R of 11 cycles or
more. Against a far end of release 1.2 or 2.x that detects the silence just
before X's first word after the release reaches it, X is up within 2R + 247
cycles, below the bound of 2R + 395.

The first frame then follows within the bounds of section 5.6, counted from
the moment of alignment.

4 Link words
============

4.1 Kinds
---------

A link word whose control flags are all 0 is a frame word. A link word with
``k = 8'h01`` is a control word, whose byte 0 gives its type. ``k = 8'hFF`` with
all bytes 8'hBC is the ALIGN word. Any other flag pattern is a line error: the
word is dropped and counted as a control-word error.

4.2 Frame
---------

A frame is 32 consecutive frame words. Control words may stand between any two
words of a frame and do not count towards its length. The layout is in the
table below.

======  ==========================================================
Word    Content
======  ==========================================================
0       Header (section 4.3)
1..30   Payload, 240 bytes, not interpreted
31      Trailer: bits 31:0 CRC-32 over words 0 to 30, bits 63:32 zero
======  ==========================================================

4.3 Header
----------

The header word has the fields below. Bits not listed are sent as 0 and ignored
on receipt.

=========  ======  ===========================================================
Bits       Field   Meaning
=========  ======  ===========================================================
5:0        vcid    VC-ID, the routing key
15:8       ack     The sender's receive side next expected sequence number
23:16      seq     Sequence number of this frame
26:24      vc      Virtual channel, 0 to NUM_VC-1
55:32      credit  Free promised slots, 4 bits per VC, VC v in bits 35+4v:32+4v
=========  ======  ===========================================================

The ack and credit fields of a header are applied only after the frame's CRC
passes.

4.4 Control words
-----------------

Every control word has the layout below. Bits not listed (31:25) are sent as 0
and ignored on receipt, as in the header. The CRC-8 protects it against line
errors, since the lanes deliver no code-error flag. A control word whose CRC-8
fails is dropped whole and counted.

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
7:0        type        Control character, table below (k[0] = 1)
15:8       ack         The sender's receive side next expected sequence number
23:16      seq         INIT and INIT_ACK: the sender's oldest unacknowledged
                       sequence number. Others: 0
24         restart     The sender's numbers are not valid: set in every
                       control word while the sender's restart flag is set
                       (section 5.5)
55:32      credit      As in the header
63:56      crc8        CRC-8 over bits 55:0 (section 4.5)
=========  ==========  =====================================================

The types are listed below. Every type carries valid ack and credit fields
unless restart is set, and a receiver that is up applies them the same way
whatever the type, within the rules of section 5.5 for INIT and INIT_ACK. The
ack and credit of a word with restart set are never applied, because after a
core reset its ack is 0, which can lie inside the far end's window and would
release frames that were never received.

========  =======  ==============================================================
Type      Code     Sent
========  =======  ==============================================================
IDLE      8'h3C    After 256 core cycles in which no other word was sent
                   (twice in releases 1.0 and 1.1, section 3.10)
ACK       8'h5C    When the ack to send has changed and no frame can be started
CREDIT    8'hF7    When only the credit to send has changed and no frame can be started
NACK      8'h7C    At once on a receive error (section 5.3), also inside a frame
INIT      8'h9C    While initializing, every 32 core cycles after an ALIGN word
INIT_ACK  8'hDC    In reply to each INIT received, between frames (section 5.5).
                   INITs received while an INIT_ACK waits for the frame's end
                   share it
ABORT     8'hFC    To cut the frame being sent, before a replay
========  =======  ==============================================================

An ACK or CREDIT word waits while a frame is being sent or can start, since
the frame's header carries the same fields. On a link that is up with no frame
being sent or able to start, and no frame word in the transmit FIFO, an ACK
word leaves the transmit pins at most 24 core cycles after the trailer that
advances ``expected`` is captured at the receive pins. A CREDIT word leaves at
most 13 cycles after the queue read that raises the link's credit (14 from
``loc_out_ready`` when the egress buffer is full). The stages are listed below,
with a lane clock period taken as 0.92 core cycle.

==============================================================  =====  ======
Stage, core cycles                                              ACK    CREDIT
==============================================================  =====  ======
Trailer captured to its elastic buffer entry, 2 lane clocks     1.84
Entry to the end of its pair read, synchronizer and phase       4.00
Pair read to the ``lane_align`` output                          1.00
``link_rx`` decision at the trailer                             3.00
Decision to ``expected``                                        2.00
Queue read to ``credit_out``                                            1.00
A word already picked, then an ALIGN that its write made due    4.00   4.00
Control word built a cycle ahead                                1.00   1.00
Write register and transmit FIFO entry                          2.00   2.00
Transmit synchronizer and fetch, 2 lane clocks and phase        3.68   3.68
Output register to the first lane word                          0.92   0.92
Total                                                           23.44  12.60
==============================================================  =====  ======

4.5 CRCs
--------

Both CRCs are computed bit-serially as follows, and the parallel forms in the RTL
and the testbench must equal this. The register starts at the initial value.
For each data bit d, taken from bit 0 upwards of each word and word by word, the
feedback is ``f = crc[msb] ^ d``, the register shifts left by one, and if f is 1
it is XORed with the polynomial. No final XOR or reflection is applied.

========  =============  ============  ==========  ===============================
CRC       Polynomial     Initial       Width       Covers
========  =============  ============  ==========  ===============================
CRC-32    32'h04C11DB7   32'hFFFFFFFF  32          frame words 0 to 30, 1,984 bits
CRC-8     8'h07          8'hFF         8           control word bits 55:0
========  =============  ============  ==========  ===============================

5 Link protocol
===============

5.1 Numbering and window
------------------------

Each transmitter numbers new frames with an 8-bit sequence number and keeps the
last 16 unacknowledged frames in its replay SRAM, frame ``s`` in slot ``s mod 16``.
It holds three numbers: ``base`` (oldest unacknowledged), ``next`` (next new
number) and ``send`` (next number to send, below ``next`` during a replay). At most
16 frames may be outstanding (``next - base <= 16``, modulo 256).

Each receiver holds ``expected``, its next expected sequence number, which it
sends as ack in every header and control word.

5.2 Acknowledgment
------------------

An ack value ``a`` is cumulative: every frame before ``a`` has been received.
A transmitter that is up accepts ``a`` when ``(a - base) mod 256 <= (next - base)
mod 256`` and then sets ``base = a``, releasing the frames before it. An ack
outside that range is ignored, and so is the credit field of the same word.

5.3 Receiving a frame
---------------------

A receiver that is not up drops every frame word and sends no NACK. In
release 1.2 a receiver takes frame words from the cycle in which it applies
the INIT_ACK that makes it up, one cycle before it is up (section 3.10). A receiver
that is up decides on each frame at its header word.

* ``seq == expected``: the frame is in sequence. Its VC-ID is looked up in the
  route table. If the entry is invalid, names the link the frame arrived on, or
  the VC is ``NUM_VC`` or more, the frame is received without being stored. If
  the destination queue has a promised slot for this link in region ``vc``
  (section 6.4), a slot is taken and the frame is written as it arrives.
  Otherwise the frame is received without being stored, as a credit violation.
* Any other ``seq``: the frame is received without being stored.

At the trailer word the CRC-32 is checked, and the outcomes are as follows.

==================  ========  =================================================
Frame               CRC       Outcome
==================  ========  =================================================
in sequence         good      stored frame committed, else discarded and counted.
                              ``expected`` advances, header ack and credit are
                              applied, and ``nack_pending`` is cleared. A credit
                              violation is the exception: it is rewound as a
                              bad frame, and ``expected`` does not advance.
in sequence         bad       slot freed, NACK(expected) sent, ``nack_pending``
                              set
behind (duplicate)  good      ACK sent again, frame dropped
ahead (gap)         good      NACK(expected) sent unless ``nack_pending``,
                              then ``nack_pending`` set
out of sequence     bad       NACK(expected) sent unless ``nack_pending``,
                              then ``nack_pending`` set
==================  ========  =================================================

Only a frame in sequence with a good CRC has its header's ack and credit
applied. Those of a duplicate or of a frame ahead are not. A frame is behind
when ``(expected - seq) mod 256`` lies in 1 to 128, and ahead otherwise. A credit violation is treated as an in-sequence frame with a bad
CRC. An ABORT word ends the frame in progress without a NACK and frees its
slot. A received INIT or INIT_ACK ends the frame in progress in the same way,
because the far end has then lost its frame position. No other control word
ends a frame.

5.4 Transmitting and replay
---------------------------

A transmitter sends replayed frames before new ones. A new frame is started
only when fewer than 16 frames are outstanding and its VC has credit (section
6.4). A new frame takes number ``next``, and ``next`` advances when its last word
has been written. A NACK(n) is first taken as an ack of ``n``. If ``send`` is then
past ``n``, the frame being sent is cut, and ``send = n``. Otherwise the frame
being sent goes on and frame ``n`` follows it, also when the NACK arrives while
frame ``n - 1`` of a replay is sent or names ``next``. Every replay, whether
started by a NACK, a time-out or an INIT or INIT_ACK, is preceded by an ABORT
word, even between frames, so that the receiver restarts its word count
whatever words were lost. A new frame that is cut takes no number. It stays
in its queue and is sent again later as a new frame, so a frame of another VC
may take the number first. A replayed frame is read from the replay SRAM with its header's ack and credit
fields refreshed, and its CRC is generated again.

A replay time-out starts a replay from ``base`` when frames are outstanding and
``base`` has not moved for ``TIMEOUT`` core cycles (register 0x50, 2,048 after
reset). The timer restarts when ``base`` moves or a replay starts. A time-out
that falls while the frame being sent is ``base`` itself starts no replay, and
the timer restarts.

5.5 Initialization
------------------

A link is down while its lanes are not aligned, initializing once they are,
and up after the handshake below. A core reset sets ``expected``, ``base``,
``next`` and ``send`` to 0 and sets the link's ``restart`` flag.

* Down: the transmitter sends an ALIGN word every 32 core cycles, and no
  frames.
* Initializing: the transmitter sends an ALIGN word and an INIT word every 32
  core cycles, and no frames. INIT waits for alignment, because the far end
  replays only for the first INIT of a run (below), and only an aligned
  receiver can take that replay. In release 3.1 the INIT request of a
  32-cycle mark is withdrawn when the link leaves the initializing state, and
  the ALIGN request of a mark when the link comes up.
* Every INIT received is answered, in any state. INITs received while an
  INIT_ACK waits for the frame's end share it. The INIT_ACK follows the ABORT when the INIT starts a replay, and otherwise waits until
  the frame being sent has ended, because the receiver ends its frame on it.
* An INIT_ACK received while initializing makes the link up.
* An INIT received while up does not change the state.
* For 2,048 core cycles after a core reset, INIT and INIT_ACK words are
  answered but their fields are ignored and they change no state. Words that
  the far end sent before it saw the reset are then off the line, since the
  acknowledgment round trip is at most 6 us (690 cycles).
* While its restart flag is set, a side sets ``restart`` in every control word
  that it sends, the ABORT that follows the reset included, and the far end
  applies neither their ack nor their credit (section 4.4).

A run of INITs is the INIT words that a receiver takes with no other word
that carries an ack between them (ABORT, NACK, ACK, CREDIT, IDLE, or a header
applied at its trailer). INIT_ACK words may stand inside a run, an INIT with
``restart`` set ends it, and so does the link leaving up.

On every INIT or INIT_ACK received, its fields (``p_ack``, ``p_seq``,
``p_restart``) are applied in this order.

1. If the own restart flag is set, only an INIT_ACK is applied: unless
   ``p_restart`` is set, ``expected = p_seq`` and ``base = next = send = p_ack``.
   The own restart flag is cleared at the same clock edge as ``expected`` is
   loaded, so every word written without ``restart`` carries that ack or a
   later one (release 3.1; in releases 1.0 to 3.0 ``expected`` was loaded a
   cycle later, and the words built in between carried ack 0). An INIT is answered but its fields
   are not applied, because frames that this side sent before its reset may
   still be on the line behind it, and only a reply to this side's own INIT
   counts them.
2. Else, if ``p_restart`` is set, the word's ack and credit are ignored, and an
   INIT received while up, or an INIT_ACK that makes the link up, starts a
   replay from base (``send = base``).
3. Else, an INIT received while up that opens a run, and an INIT_ACK that makes
   the link up, apply ``p_ack`` as an ack and then start a replay from base.
4. Else, an INIT or INIT_ACK received while up applies ``p_ack`` and its credit
   as an ACK word does, and starts no replay. An INIT received while not up is
   only answered.

So a loss of alignment or a lane reset delivers every frame exactly once, since
the far end replays from the receiver's ``expected`` and the receiver keeps it.
After a core reset the reset side takes its numbers from the far end, and the
far end replays its unacknowledged frames. Frames that had been committed into
the reset side's queues but not yet delivered are lost, and frames that it had
delivered but not yet acknowledged can be delivered twice.

One replay for a run is enough, and no later INIT of the run can need one. An
initializing side repeats INIT until the first INIT_ACK reaches it, so a run
lasts one round trip, about 22 INITs at 690 cycles. All of them leave before
that side is up, so they carry the same ``expected``, and the replay that the
first one started follows the first INIT_ACK, on which the side comes up.
Replaying for each repeat would cut the far end's frame every 32 cycles, and no
frame (59 cycles) would pass for a second round trip. An INIT_ACK received
while up answers an INIT sent before the link came up, so it reports no loss
either. A second loss of alignment after the side has come up always opens a
new run, because its first word after coming up is the ABORT of its own replay
(rule 3), which ends the run at the far end. If instead the first INIT_ACK is
damaged, or alignment is lost again before the link is up, the side comes up on
a later INIT_ACK, and the frames that follow it continue the far end's replay.
Its receiver then sees a frame ahead of ``expected`` and sends NACK(expected)
(section 5.3), or the far end's replay time-out resends from base, so the
first frame comes up to a round trip or one time-out later and none is lost.

5.6 First frame after initialization
------------------------------------

When one side initializes (after a loss of alignment, a lane reset or
``tx_rst_n``) and the far end stays up, the first frame is accepted in each
direction within the bounds below, counted from the moment the side's lanes
are aligned. R is the acknowledgment round trip in core cycles, at most 690,
and d is the one-way delay from the initializing side to the far end, at most
R. The steps are listed in the table.

======================================================  ========  ==========
Step                                                    Toward    Away
======================================================  ========  ==========
ALIGN, then INIT, at the next 32-cycle mark             34        34
INIT to the far end and its INIT_ACK back               R         R
Far end decodes the INIT, writes ABORT and INIT_ACK     5         5
Replayed header after the INIT_ACK (section 10)         5
Side decodes the INIT_ACK, writes ABORT and header                10
Frame of 32 link words at 0.544 words per cycle         59        59
Frame to the far end                                              d
Receiver decision at the trailer                        6         6
Total                                                   R + 109   R + d + 114
======================================================  ========  ==========

The bounds are R + 120 cycles toward the initializing side (810 cycles, 7.0
us, at a 6 us round trip) and R + d + 120 cycles away from it, at most 2R +
120 (1,500 cycles, 13.0 us). The bench run ``handshake`` checks both at a 6 us
round trip, with the line delay on the switch's transmit side (d close to R),
once with the switch realigning and once with the far end initializing again
with its lanes aligned. On commit 54f937f it measured 777 and 1,446 cycles in
the first case and 766 and 783 in the second. With a replay for every INIT,
as first specified, the first case took 1,473 and 2,147 cycles.

In release 1.2 the far end still reads the initializing side's 32-cycle ALIGN
words and answers them (section 3.7). One answer can stand between its
INIT_ACK and the replayed header, which adds 2 cycles toward the initializing
side, within R + 120. An answer whose guard is still running holds back
neither the header nor the replay.

6 Switch
========

6.1 Route table
---------------

The route table has 64 entries, one per VC-ID, each a 2-bit port: 0 link A,
1 link B, 2 local, 3 none. All entries are 3 after a core reset. A frame keeps
its VC through the switch, so the table names only the output port. A frame
whose entry is 3, or names the port it arrived on, is discarded and counted.

6.2 Crossbar and queue sources
------------------------------

Each output queue has two sources, as the table shows. A frame routed to the
port it came from is never written.

=========  ============  ==================  ==================
Queue      Reader        Source 0            Source 1
=========  ============  ==================  ==================
queue A    link_tx A     link B receive      local ingress
queue B    link_tx B     link A receive      local ingress
queue L    local egress  link A receive      link B receive
=========  ============  ==================  ==================

6.3 Output queue
----------------

A queue has 32 frame slots of 32 words in two banks, word ``w`` of slot ``s`` at
address ``16 s + w / 2`` of bank ``w mod 2``. Region ``v`` is slots
``R v`` to ``R v + R - 1``, where ``R = floor(32 / NUM_VC)``. Words 0 to 30 of a
frame are stored, the header with every bit cleared but the vcid (5:0) and vc
(26:24) fields.

A frame takes a free slot of its region on its first word, is written as it
arrives, and is committed or freed at its end. Committed frames of one region
and one source are read in the order of their commits. A frame joins its
region's read order when its last word has reached its bank, a few cycles
after the commit, so two frames of different sources committed within those
cycles may be read in either order. A link source is never held off: each
queue accepts every word that a link delivers, through a two-word skid buffer
for each source. Bank cycles go first to link writes, then to the reader of a
link queue, then to local ingress writes, and the local egress reader takes the
rest. The reader reads ahead from whichever bank is free through a four-word
reorder window.

The local egress rate follows from the bank budget of queue L. While both
links write queue L at line rate, each stores 31 of every 32 words at 0.544
words per cycle, so link writes take 2 x 31 / 32 x 0.544 = 1.054 bank cycles
per core cycle, 0.527 of each bank. The reader gets the other 0.473 cycles of
each bank and reads the banks alternately, so it can take at most 0.946 words
per cycle. A frame also costs the reader at least three idle cycles, because
the next frame's first read is issued after the last word of the frame before
and returns through the SRAM, its output register and the window. A 31-word
frame then takes at least 31 / 0.946 + 3 = 35.8 cycles, which bounds the
egress at 0.87 words per cycle. The window holds one read beyond the three in
flight, so a bank cycle lost to a write is often lost to the reader as well.
The testbench's local run measured 0.78 and 0.75 words per cycle with all
frames on VC 0 and on VC 1 (run 06), and the rate stated for this state is 0.78
words per cycle (2.9 frames per us). That covers the 60% local share of two
busy links (0.63 words per cycle), but not more than about 74%. Beyond that
the links' credit for local VC-IDs falls until the egress keeps up.

6.4 Shares and credit
---------------------

Each region of each queue is shared between its two sources in fixed parts,
listed below, and a source never holds more slots than its share.

=================  ===================  ======================
Queue              Link source          Local ingress
=================  ===================  ======================
queue A, queue B   R - 2                2
queue L            R / 2 for each link  none
=================  ===================  ======================

For link L and VC v, the promise in queue q is the share of L in region v of q
less the frames of L that q holds there committed and not yet read out. The
credit that L's receiver sends for v is the smaller of its promises in the two
queues that L can reach. A frame in reception is not counted, so the field is
exact once the frame is acknowledged.

A transmitter may start a new frame of VC v when the last credit received for
v exceeds the number of its frames of VC v from ``base`` to ``next``.

A slot's credit loop runs from the start of a frame at the far end until the
far end can use the credit of the freed slot again. It takes 0.51 us to
receive the frame, 0.26 us to read it out, the 6.0 us acknowledgment round
trip, 0.26 us on average until the next header leaves on a busy line, and
0.54 us (32 link words and 3 cycles) until that header's frame trailer,
because a header's credit counts only after its frame's CRC passes (section
4.3). The loop is 7.57 us, or 14.8 frames. At NUM_VC = 4 the credit is 4
frames per VC, and at NUM_VC = 2, the value built, it is min(R - 2, R / 2) = 8
frames per VC. Either gives 16 frames over all VCs, 1.2 frames more than the
loop needs. One VC alone gets its credit once per loop: 8 / 14.8 = 54% of line
rate at NUM_VC = 2 (27% at NUM_VC = 4). It can never get more than its credit
per bare loop of one frame and the round trip, 8 x 0.512 / 6.51 = 63%. On a
quiet reverse line the credit returns in a CREDIT word, and the share lies
between the two. The testbench's single_vc run measured 59% with the reverse
line busy (run 06).

6.5 Link output scheduling
--------------------------

A link output picks, among the VCs with a committed frame and credit, the one
with the highest priority value, then the largest bandwidth credit, then the
lowest number. It never preempts a frame. Each VC of each link output has a
priority (0 to 7) and a weight (0 to 255). When a new frame is started, every
VC with a committed frame adds its weight to its bandwidth credit, and the
chosen VC subtracts 256. Bandwidth credits are signed 12-bit values, and are 0 after a
core reset. The credit, the weights added and the 256 charged are summed and
saturated once, not at each step.

7 Local port
============

7.1 Ingress
-----------

A local frame is 31 words, the header and 30 payload words, with
``loc_in_last`` on the 31st. The header's vcid and vc fields are used, and the
trailer is added by the link. ``loc_in_ready`` is low while the core logic is in
reset. A transfer happens in each cycle in which ``loc_in_valid`` and
``loc_in_ready`` are both high.

The ingress is one stream, taken in order. Each header is held until its
route is known, which takes at most three cycles. A frame whose route is none,
local, or out of range, or whose ``vc`` is ``NUM_VC`` or more, is then accepted
at full rate, discarded and counted at 8'hA1. A frame
for link A or link B takes a free slot of the local share of its destination
region (section 6.4) and is written at full rate. While that share is full,
the header waits with ``loc_in_ready`` low, and every frame behind it waits
too.

A waiting header is discarded, and the rest of its frame accepted at full
rate, in the first cycle in which one of the conditions below holds. Each
has its own counter (section 8).

* Its output link is not up (section 5.5).
* It has waited ``TIMEOUT`` cycles (register 8'h50, the replay time-out).

A frame that finds a free slot is taken whether or not its link is up, and
stays in the queue until the link is up again. A short loss of alignment
therefore loses no local frame unless the share fills. The time-out frees the
ingress when a link is up but its far end gives the VC no credit, or is
silent. A frame other than a configuration packet passes the ingress within
34 cycles of the first cycle in which its header is offered if it does not
wait, and within ``TIMEOUT`` + 34 cycles if it does.

A frame whose ``loc_in_last`` comes before the 31st word is freed and
counted as a length error. Words after the 31st up to ``loc_in_last`` are dropped,
and the frame, which has then already been committed, is counted too.

7.2 Egress
----------

Egress frames are 31 words with ``loc_out_last`` on the 31st, and the header has
every bit cleared but vcid and vc. ``loc_out_valid`` stays high and the word stays
unchanged until accepted by ``loc_out_ready``. The egress takes configuration
responses first, then the VCs of queue L in round-robin order, a whole frame
at a time.

7.3 Configuration packets
-------------------------

A local frame with VC-ID 63 is a configuration packet, whatever its route
entry. Each of its 30 payload words is a command, executed in order, in the
format below.

=========  ======  ===============================================
Bits       Field   Meaning
=========  ======  ===============================================
63:62      op      0 none, 1 write, 2 read, 3 none
39:32      addr    Register address (section 8)
31:0       data    Write data
=========  ======  ===============================================

Every configuration packet gives one response frame of 31 words on the
egress: a header with VC-ID 63 and vc 0, then one word for each command, with
bits 63:32 copied from the command and bits 31:0 holding the register's value
after the command for a read or a write, and the command's data for none.
A packet that ends early is answered with zero words in place of the missing
commands.

Commands are executed as their response words are sent, so a configuration
packet's words are taken from the ingress only while the egress sends its
response. The ingress therefore waits while the egress finishes a frame or is
held by ``loc_out_ready``. A frame that follows a configuration packet on the
ingress sees the routes that the packet wrote.

With ``loc_out_ready`` high, the last response word leaves at most 160 cycles
after the first cycle in which the configuration header is offered. The header
waits at most three cycles, the egress finishes at most one queue L frame
(about 40 cycles while both links write queue L), and the response header and
30 words then take about 92 cycles, one command every three cycles. Frames
ahead of the packet add their own time from section 7.1. While a link is down,
a packet that follows n frames to that link is therefore answered within
34 n + 160 cycles, counted from the first cycle in which the first of those n
frames is offered.

8 Registers
===========

The registers are listed below. Unlisted addresses read 0, and writes to them
or to read-only registers have no effect. A write takes effect in the cycle
after the command, so a frame header looked up in the same cycle sees the old
value. A counter counts in the cycle after its event, so a read in the cycle
of the event or the cycle after returns the value before the count.

=============  ======  =========================================================
Address        Access  Content
=============  ======  =========================================================
8'h00 - 8'h3F  RW      Route entry of VC-ID 0 to 63, bits 1:0, reset 3
8'h40 - 8'h45  RW      Link A output, VC 0 to 5: bits 2:0 priority, bits 15:8 weight,
                       reset priority 0 and weight 64
8'h48 - 8'h4D  RW      Link B output, likewise
8'h50          RW      ``TIMEOUT``, replay time-out and local header wait in core
                       cycles, bits 15:0, reset 2,048
8'h51          RO      Link state: bits 1:0 link A, bits 3:2 link B (0 down,
                       1 initializing, 2 up)
8'h52          RO      NUM_VC
8'h53          RW      ``LINK_HOLD`` (release 2.1): bit 0 holds link A, bit 1
                       link B, reset 0, bits 31:2 read 0 (section 3.11)
8'h80 - 8'h8C  RO      Link A counters, 32 bits, table below
8'h90 - 8'h9C  RO      Link B counters
8'hA0 - 8'hA6  RO      Local port counters
=============  ======  =========================================================

The counters wrap, and are cleared only by a core reset. Their offsets from the
link base are listed below.

=======  ==================================================================
Offset   Count
=======  ==================================================================
0        Frames received in sequence with a good CRC
1        Frames committed into a queue
2        Frames with a bad CRC, in sequence or not, received while up
3        Control words dropped (CRC-8 or flag pattern)
4        NACKs sent
5        NACKs received and accepted
6        Replays started (NACK, time-out or initialization)
7        Replay time-outs that start a replay (release 3.1; earlier releases
         also count a time-out that falls while ``base`` is being sent)
8        Frames discarded for their route or VC
9        Duplicate frames received
10       New frames sent
11       Alignment losses
12       Credit violations, not counted at offset 2
=======  ==================================================================

The local port counters are: 8'hA0 frames accepted into a queue, 8'hA1 frames
discarded for their route or VC, 8'hA2 frames of any kind whose length is not 31
words, 8'hA3 queue L frames delivered at the egress (responses not counted),
8'hA4 configuration packets (a packet is counted as it starts, so a read in a
packet counts that packet), 8'hA5 frames discarded at a full share because
their output link was not up, 8'hA6 frames discarded after waiting
``TIMEOUT`` cycles.

The VC registers of VCs ``NUM_VC`` and above read 0 and ignore writes.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The six functional clocks (``core_clk``, ``rx_clk0`` to ``rx_clk3``, ``tx_clk``) are
asynchronous to each other. Each passes a test-clock mux that selects
``scan_clk`` when ``test_mode`` is 1.

9.2 Resets
----------

Each domain has an active-low reset, asserted asynchronously in its own domain
and released there through a two-stage synchronizer. A lane or transmit reset
also clears the core side of its crossing, through a three-stage synchronizer
in ``core_clk`` of which only the first stage is cleared at once. The core side
therefore enters reset at the second or third ``core_clk`` edge after the
assertion and leaves it at the third or fourth edge after the release, and
every core register sees both changes in the same cycle. ``core_rst_n`` clears
the control registers of every domain at once, the other domains' sides of
every crossing included. ``test_mode`` holds every internal reset inactive.

Each of ``rx_rst_n0`` to ``rx_rst_n3`` and ``tx_rst_n`` must stay asserted for
at least three ``core_clk`` cycles (26.1 ns), so that the core side is in reset
before the own side is released and both sides of the crossing restart from
their first entry together. The core side is in reset at most two core cycles
(17.4 ns) after the reset reaches its first stage, which may be up to 6.0 ns
after it reaches the own domain (the reset ports' delay bound in the
constraints), 23.4 ns in all. The own side is released no sooner than one lane
clock period (8.0 ns) after the port rises, so a pulse longer than 15.4 ns
overlaps, and three core cycles leave 10.7 ns of margin. In releases 1.0 to
3.0 the core side took the assertion at once, without a clock edge, and core
registers that only ``core_rst_n`` clears could see it in different cycles. The
table below states what each reset alone does.

==============  ================================================================
Reset           Effect
==============  ================================================================
rx_rst_n{L}     Lane L's capture and elastic buffer are cleared on both sides,
                and its link loses alignment. The link initializes again, with
                no loss or duplication of frames.
tx_rst_n        Both transmit FIFOs are cleared on both sides and the lanes send
                SKIP words while it is asserted. Both links go back to
                initializing without the restart flag, and the far end replays
                or is replayed to as in section 5.5. The reset can cut a lane
                word pair, so the far end may drop one damaged word before the
                next ALIGN word restores its pairing.
core_rst_n      All queues, the replay windows, route table, settings and
                counters are cleared, and both links go down with the restart
                flag set. ``loc_in_ready`` is low. The other domains' sides of
                every crossing are cleared too.
==============  ================================================================

9.3 Modes
---------

The modes are listed below.

=======  ==========================  =================================
Mode     Case analysis               Timed clocks
=======  ==========================  =================================
func     test_mode 0, scan_en 0      core_clk, rx_clk0 to 3, tx_clk
shift    test_mode 1                 scan_clk on all six roots
=======  ==========================  =================================

In shift mode ``scan_en`` is left free in the constraints, so that capture paths
between the roots are timed on ``scan_clk`` too.

10 Replay loop
==============

From a NACK word leaving a receive elastic buffer to the first replayed word
entering the transmit FIFO takes at most 8 core cycles, as below.

=======  ==========================================================
Cycle    Stage
=======  ==========================================================
1        Elastic buffer read into lane_align
2        Two lanes merged into a link word
3        Control word checked (CRC-8) and decoded as NACK
4        Frame in progress cut, replay address registered at the SRAM
5        SRAM access
6        SRAM output register, header refreshed
7        Word written into tx_fifo
=======  ==========================================================

link_tx stops writing frame words, and control words other than ABORT, while
fewer than three tx_fifo entries are free, so the ABORT word and the first
replayed word always have room. From the cut until it is written, the first
replayed word goes ahead of every control word but the ABORT. In release 3.1
a control word picked in the cycle of the cut is not kept. Its request stays
set and picks it again in the next cycle, so that no control word stands
between the ABORT and the first replayed word. An ALIGN word
that is due waits until the first replayed word has been written. A replay
started by an INIT or INIT_ACK is the exception: the INIT_ACK reply and a due
ALIGN go first, because the far end counts frame words only after the
INIT_ACK, and a far end restarted by a core reset sends INIT every 32 cycles,
each of which starts a replay, so a waiting ALIGN would never be sent. The
8-cycle bound applies to NACK replays, except while the link's ``LINK_HOLD``
bit is set, since the hold stops every write at once. An assertion checks the
bound. In
release 1.2 an owed answer counts as a due ALIGN only once its guard has
passed (section 3.7).

link_rx registers its decode, so a NACK word read from the elastic buffer in
cycle 1 reaches link_retry at the end of cycle 3, and the first replayed word
is written in cycle 7 or 8. There is no spare cycle.

10.1 Protocol models
--------------------

The rules of sections 5 and 10 were checked with two explicit-state models
(formal/README.rst): a message model of the link protocol (sequence numbers
modulo 4 with a window of 2, one VC, one line fault and one link event per
run), and a cycle model of the replay loop. They found five cases, each now
fixed in the rules above and run as a testbench case. Case C1 of the design
review was added to the message model afterwards, from a start with both ends
up and their numbers at 2, so that the window can span 0. The rules for runs
of INITs of section 5.5 (case C4) are in the model too, which shows that they
lose and repeat no frame, but it has no time and cannot show the cost that
they remove.

====  ========================================================  ====================
Case  Failing sequence                                          Rule
====  ========================================================  ====================
L1    A trailer is lost, and a time-out replay between frames   ABORT before every
      is taken as the old frame's trailer                       replay
L2    After a core reset, a stale INIT_ACK that answers an      2,048-cycle guard
      INIT sent before the reset brings the link up with wrong  after a core reset
      numbers
L3    A reset side takes its numbers from an INIT that does     numbers from
      not count the frames it sent before the reset             INIT_ACK only
P1    Two control words after the ABORT push the first          replayed word ahead
      replayed word past cycle 8                                of control words
P2    Control words written just before the cut use the         control words keep
      entries meant for the ABORT and the replayed word         the reserve too
C1    With the far end's window across 0, the ack 0 of an INIT  no ack or credit in
      from a side reset just before releases frames never       a word with restart
      received                                                  set
====  ========================================================  ====================

Release 1.2 adds the ALIGN answer of section 3.7 to the message model,
written before its RTL. The model has no time, so each ALIGN word carries
what the derivation of section 3.8 lets the far end tell from it. An ALIGN
word written while not up after another written while not up is read as a
pair, and any other ALIGN word is read as a pair only while the guard of the
one before still runs. From both ends up with one alignment loss or core
reset, and from a core reset of both ends, the model shows that an end that
is down facing one that is up aligns again on answers alone, that no end
that is up answers a pair that the far end wrote while it was up, so answers
never draw answers, and that every frame is still delivered exactly once.
Without the answer, the end that lost alignment or was reset never aligns
again, and without the guard an answer draws an answer.

The run from both ends up (``answer_realign``) first took any one link event
and ran 308 s over 13.9 million states on 2 threads, past the five-minute
limit of a model run. It is split by the kind of its event into three runs,
each on 2 threads: an alignment loss of either end (``answer_realign``, 5.6
million states, 116 s), a core reset of A (``answer_reset_a``, 4.1 million,
72 s) and a core reset of B (``answer_reset_b``, 4.3 million, 92 s). A run
holds one link event, so the three together reach every state of the single
run, each proves progress within its own kind of event, and none of its
behaviour is left out. Two link events in one run, such as an alignment loss
during the realignment after a core reset, were outside the single run as
well. The variant without the answer fails with the sizes of each of the
three. Every model run finishes within five minutes, the longest in 122 s
on 2 threads (``link_events``).

Release 2.1 adds the link hold of section 3.11 to the message model as two
events of either end, set and release. A held end loses alignment, reads and
drops every word and writes nothing, and its far end either stays up or
finds the line silent once it has read the last word written before the
hold. With one hold in a run (two on a line of two words), from both ends up,
from a core reset of both ends and with a core reset of either end, every
frame is still delivered exactly once and in order, no region is over-filled
and the link comes up again after every release. In these runs the hold
meets a time-out replay, a NACK after a line fault, an initialization of the
far end and the restart flag of a core reset. A hold that drops the replay
window leaves the receiver outside the sender's window, a held transmitter
that still writes brings its far end up during the hold, and against a far
end that never answers (release 1.1 rules) a hold too short for the far end
to notice leaves the link down, which is case H2 of the design review. A
release that replays from ``next`` instead of ``base`` is not an error in the
model, because the NACK of the next new frame or the time-out resends the
frames late. The testbench checks that every frame is delivered once, not
which number the first replayed header after a release carries, so such a
fault is caught by neither. The largest hold run (``hold_bringup``) took 9.0
million states and 214 s on 2 threads. The model has no time and leaves out
the minimum hold and the release-to-up bounds, the credit coupling of case
H1, and, on a line of three words, two holds, the answer rule with a hold
that the far end finds silent and a core reset at any point of a hold.

The model leaves out the following:

* the timing itself, so the bounds of 8, 64 and 128 cycles rest on section
  3.8 alone,
* the periodic ALIGN word of an end that is up,
* far ends of releases 1.0 and 1.1, with their doubled ALIGN word,
* line faults together with the answer, so no ALIGN word is lost on the
  line, and frames from the receiving end,
* the number of answers after a bring-up and the realignment time of section
  3.9, which the testbench measures.

11 Floorplan and clocking
=========================

11.1 Outline
------------

The outline is a 3:1 rectangle between the SerDes row (north) and the payload
fabric (south), sized from the synthesized area at 52% starting utilization.
It was fixed at RTL freeze, on the RTL of commit 6aef339, and every later RTL
change names the report, review finding or failing test that asks for it.
The synthesized cells take 0.994 mm2 and the eight SRAMs 1.201 mm2, so the
core needs (0.994 + 1.201) / 0.52 = 4.22 mm2, which at 3:1 is 3558.24 x
1186.92 um (rounded to the 0.48 um site and the 3.78 um row). The die adds
10.08 um on each side and 11.34 um at top and bottom. A row of four SRAMs
needs 4 x 784.48 + 3 x 40 + 2 x 15 = 3287.9 um, which fits. The floorplan
script holds these figures as fixed numbers, so later RTL changes keep the
outline and only move the utilization.

11.2 SRAMs and regions
----------------------

The SRAMs stand in two strips of four at the north and south core edges,
with their pins facing the logic between them, as the table shows. The
width left over is shared by five equal gaps of 84 um, two of them at the
core edges, and each SRAM has a 20 um halo. All logic shares the one region
of about 720 um between the strips.

=============  ==========================  ===========  ==============
Strip          West to east                Orientation  Pins
=============  ==========================  ===========  ==============
north          replay A, queue A bank 0,   R0           south
               queue B bank 0, replay B
south          queue A bank 1, queue L     MX           north
               banks 0 and 1, queue B
               bank 1
=============  ==========================  ===========  ==============

The plan first put the strips across the core, with the logic in three
bands. There each strip blocked Metal1 to Metal4 over 3,138 of 3,558 um, and
global routing overflowed, because about 3,000 to 3,800 nets had to cross
each strip through three 40 um gaps (doc/design_review.rst, A1). With the
strips at the edges, no strip stands across the data flow. The replay SRAMs
still face their link's logic, so the replay loop stays short.

11.3 Pins
---------

The north edge holds the lanes in SerDes lane order from west to east (lane
0, lane 1, ``tx_clk`` with ``tx_rst_n``, lane 2, lane 3), each lane's receive and
transmit pins side by side, in the gaps of the north strip. The south edge
holds the local port in the gaps beside the queue L banks, ``core_clk`` and
``core_rst_n`` at the centre, and the test pins. The pin order is kept in
``constraints/pins.txt`` and written to ``constraints/pins.tcl``.

11.4 Power grid
---------------

The block's supply pins are TopMetal1 straps 2.2 um wide, one of each net
every 75.6 um, which run north to south and feed the Metal1 cell rails
through via stacks. Metal5 straps cross the SRAMs' Metal4 supply pins in a
macro grid. Metal5 carries no core straps, because straps parallel to the
rails blocked their via stacks. TopMetal2 is left to chip power, whose straps
cross the TopMetal1 straps with TopVia2 at every crossing.

The static IR-drop limit of 2.5% per rail is shared with the chip grid,
because the two drops add. The block takes 1.0% (12 mV at 1.2 V), from the
crossings to the cell pins, and the chip 1.5%, from which the TopMetal2 grid
over the block is derived in section 2 of Funafuti-FSW: integration notes.
The sign-off command feeds each rail at the 574 crossings of that grid
(16 um straps, one of each net every 100.8 um), which ``make power-feeds``
generates from the routed DEF into ``signoff/fsw.feeds.toml``, and a goal
holds the drop to the block's 1.0%.

The drop on the workload (100.5 mW, typical corner) is listed below for that
grid and, to show how the figure depends on the pitch, for a grid four times
coarser.

====================  ================  ================  ==================================
TopMetal2 grid        VDD               VSS               Worst place (VDD)
====================  ================  ================  ==================================
100.8 um, 16 um       0.111%, 1.34 mV   0.102%, 1.22 mV   clkbuf_capture_rx0_delay_0
                                                          (11.6, 1187.2)
403.2 um, 10 um       0.620%, 7.43 mV   0.114%, 1.37 mV   input13290 (2654.6, 1164.6)
====================  ================  ================  ==================================

The figure therefore holds for a chip pitch of 100.8 um or finer. On that
grid the drop comes mostly from the Metal1 rails at the west core edge, where
the first VDD strap stands 51.4 um from the edge of the core. On the coarser
grid the cells at the north edge are fed over up to 302 um of TopMetal1 from
the last VDD strap (y = 907.2 um). The figures are from runs 05 and 05b, on
the layout of run 04.

11.5 Clocks
-----------

Each of the six roots passes its test-clock mux, which is placed at the clock
pin, and then a tree bounded to 0.45 ns of skew with at most 8 sinks a
buffer. Each SRAM is clocked about 0.3 ns before its read register, which
gives the read path that margin back. The receive capture registers stand in
the rows under their lane's pins, on a branch of their own that the clock-tree
stage ends 0.3 ns ahead of their lane's mean with estimated parasitics. The
lead shortens the hold repair at the pins. Once routed and extracted the lead
is smaller, and the lane skew bound of 0.5 ns is judged over every register of
the lane, capture registers included. The clock report (``make clock-tree``)
lists each lane's capture registers against the others, with the earliest
and latest of both. Clock figures of the last run are in the README.
Release 2.0 keeps the outline, SRAM places, pins and grid of sections 11.1
to 11.4 and this clock structure, and its tree is built on the placement
with spare cells of section 11.6.

11.6 Spare cells (release 2.0)
------------------------------

Release 2.0 is the function of release 1.2, laid out again from synthesis
for the next tape-out of the chip, which takes new base layers. After that
tape-out a small fix should change metal masks only, so the layout carries
groups of unused cells that a metal-only ECO can wire into the logic.
Releases 1.0 to 1.2 have none. The spares are added after global
placement, so the synthesized netlist, the ``cells`` limit and the starting
utilization of section 11.1 do not count them.

Every group holds the 21 cells listed below. The name is the last part of
the instance name, and the last column gives the tie level of the cell's
inputs.

================  ======================  =====  ===========
Name              Cell                    Count  Inputs tied
================  ======================  =====  ===========
inv0, inv1        sg13g2_inv_1            2      low
nand0, nand1      sg13g2_nand2_1          2      low
nor0, nor1        sg13g2_nor2_1           2      high
aoi               sg13g2_a21oi_1          1      low
oai               sg13g2_o21ai_1          1      low
mux               sg13g2_mux2_1           1      low
xor               sg13g2_xor2_1           1      low
xnor              sg13g2_xnor2_1          1      low
buf               sg13g2_buf_4            1      low
dly               sg13g2_dlygate4sd3_1    1      low
dff0, dff1        sg13g2_sdfrbp_1         2      low
diode             sg13g2_antennanp        1      low
tiehi             sg13g2_tiehi            1      --
tielo0 to tielo3  sg13g2_tielo            4      --
================  ======================  =====  ===========

The flops are scan flops with an asynchronous reset. The kit's Liberty
limits every net to a fanout of 8, which the sign-off electrical check
holds, so the 36 tied inputs of a group need five tie cells. The four NOR2
inputs are tied to the tie-high cell and the other 32 inputs to the four
tie-low cells, eight to each.

11.6.1 Placement
~~~~~~~~~~~~~~~~

Every placed logic cell must lie within 200 um of a group, centre to
centre. The groups stand in three kinds of place, which their names give,
as the table below shows.

================  =========  =====================================================
Groups            Count      Place
================  =========  =====================================================
r0c00 to r2c13    42         Grid of 3 rows and 14 columns over the logic region
                             between the SRAM halos (core y 211.34 to 974.14 um),
                             one group at the centre of each grid cell, row 0
                             south
gs0 to gs4,       10         One in each gap of the south (gs) and north (gn)
gn0 to gn4                   strip, west to east with the gaps at the core edges,
                             at the strip's mid-height
linka<n>,         as needed  Near the link units, from the centres of their cells
linkb<n>                     after global placement
================  =========  =====================================================

A grid cell is 3558.24 / 14 = 254.16 um wide and 762.80 / 3 = 254.27 um
tall, so its farthest point lies half its diagonal, 179.8 um, from its
group. That leaves 20 um of the reach for the spread of a group's cells
and of the logic cell itself. The strip gaps hold the receive capture
registers, the clock muxes and the local port buffers, which lie over
200 um from every grid group, so each gap has a group of its own.

A fix in a link lies in its lane alignment (``u_align_a``, ``u_align_b``),
transmitter (``u_tx_a``, ``u_tx_b``) or receiver (``u_rx_a``, ``u_rx_b``).
Within 200 um of the centre of the cells of each of these six units there
must be at least 12 spare flops, 10 XOR or XNOR gates and 60 other gates,
which a change of ECO 1's size needs (section 11.6.4). Six groups hold 12
flops, 12 XOR or XNOR and 66 other gates. After global placement the
layout step therefore adds link groups until every unit has at least six
group targets within 175 um of its centre, since legalization spreads a
group's cells by up to about 21 um. A new group stands where it serves
most of the units still short, at a unit's centre, midway between two or
at the middle of three. The n-th group of a link is moved from that point
by the n-th of a fixed list of offsets of up to 135 um, so that the groups
of a link do not fall on one place. The three units of a link can lie
several hundred micrometres apart, so most link groups serve one unit, and
their number follows from the placement.

The cells of a group are set in three short rows round the group's target,
legalized by detailed placement and then held in place. Fill cells are
placed after routing, around the spares.

11.6.2 Ties and marks
~~~~~~~~~~~~~~~~~~~~~

Every input of a spare is on its group's tie nets, and every output is
open. The flops have D, SCD, SCE and CLK tied low and RESET_B tied low, so
they are held in reset, and they stay out of the scan chains and the clock
trees. The gates, the diode and the tie cells, and the tie nets, are marked
so that no repair step sizes, buffers, moves or removes them. The flops are
only held in place (FIRM), because the tree builder stops on a marked
flop. A spare flop's clock pin has no clock, and the layout flow's check of
unclocked registers leaves out the clock pins of spare instances by name.

Spare instances are named ``spare_<group>_<name>`` (for example
``spare_r1c07_nand0``), and the tie nets ``spare_<group>_hi`` and
``spare_<group>_lo0`` to ``spare_<group>_lo3``. Checks and a later ECO find
the spares by these names, and the ECO finds its cone by the register names
of the synthesized netlist, which the flow keeps.

11.6.3 Spare check and table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan and scan check holds the routed layout to the rules below
(``make r2-own-checks``). An ECO that uses spares lists them in a file,
which the check reads from ``SPARE_USED``: one line a spare, with its
instance, cell and the place (lower left, in um) that the ECO's start
database gave it. The rules on unused spares leave the listed ones out.

=================  =============================================================
Check              Rule
=================  =============================================================
spare cell types   Every ``spare_`` instance has a name of the group table and
                   that name's cell.
spare groups       Every grid and gap group is present with its 21 cells, link
                   groups are named ``linka<n>`` or ``linkb<n>``, and there is
                   no other group.
spare places       The centre of every grid and gap group lies within 25 um of
                   its target. Legalization moves a centre by a few
                   micrometres, far below the 254 um pitch.
spare coverage     Every placed logic cell lies within 200 um of a group
                   centre. Fill, tap and antenna cells are left out.
spare reach        Within 200 um of the centre of each link unit's cells stand
                   at least 12 spare flops, 10 XOR or XNOR and 60 other gates,
                   used ones included, since the rule holds the pool as
                   placed.
spare ties         Every input of an unused spare is on a tie net of its own
                   group at the level of the group table, and a tie cell
                   drives cells of its own group only, 8 at most.
spare outputs      Every output of an unused spare is open.
spare chains       No unused spare flop is on a scan chain.
spare clock trees  No input of an unused spare is on a net of a clock tree.
spare used list    Every line of the ``SPARE_USED`` file names a spare of the
                   layout once, with its cell and place.
spare used places  Every listed spare keeps the cell and the place of the
                   list.
spare used wiring  Every input of a listed gate is on a driven net that no
                   tie cell holds, and its output drives a load. A listed
                   flop is on a ``core_clk`` leaf of the register tree (a
                   tree net whose loads are flops), the core reset, the
                   ``scan_en`` tree and a scan chain, and its output feeds
                   more than the next scan data pin.
=================  =============================================================

A spare that an ECO used keeps its cell type and place. The type, group
and place rules above still apply to it, and the base-layers check of that
ECO's sign-off holds it too. ``make spare-table`` writes the spare table,
one row for each spare with its instance, group, cell, place, orientation,
input and output nets and whether an ECO used it, and a summary of the
spares by cell and within 200 um of each link unit. The summary also lists
every cell of the layout whose outputs drive no load, apart from unused
spares and fill, tap, tie and antenna cells, so that a gate that an ECO
left without a load is shown. The table goes out with the hand-off views
and is the list from which an ECO picks its cells.

``make test-spare-used`` shows the check failing on a used spare left out
of the list, a listed spare whose cell or place changed, a line that it
cannot read and a listed spare still on its ties. Without ``SPARE_USED``
it builds a stand-in layout with one gate and one flop of group r1c07
wired in; with it, it takes the ECO's layout and list.

11.6.4 What a metal-only ECO can take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO maps its patch onto the cell types of the group table
only, because the cones that synthesis maps onto the whole library use
types of which no spare exists. It can take a change of ECO 1's size in
each link, a 10-bit count with its clear and compare, which needs 10 flops
and about 9 XOR-type cells in each ``lane_align``. A change of ECO 2's size
(about 30 flops and over 150 gates across both links, and 3,045 copied
gates as ECO 2 was made) exceeds the spares within reach and stays a
base-layer ECO.

11.6.5 Spares near the configuration registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new logic of ECO 3 in the configuration unit is anchored at
``reg_rdata[0]`` and ``reg_rdata[1]`` of ``u_cfg``, and the two ``LINK_HOLD``
flops are the spare flops of group r0c08, the group nearest to them. The
write value, next value and read-back of each bit take a 2:1 mux, six in
all, and every group holds one mux and one buffer, so these two types ran
short there. Group r0c08 gave its only mux to the read-back of bit 0 and its
only buffer to the clock leaf of the two flops, and the other five muxes
came from groups 220 to 379 um away. Two nets between these muxes and the
flops then ran longer than 450 um (the next value of bit 0 to its flop, the
write value of bit 1 to its next-value mux), and the two buffers that they
took came from farther groups again. Every other type came from group
r0c08, whose two inverters, two NAND2 and two flops were all used. The
table below gives the spares taken, with distances as the ECO's planner
measures them, the sum of the x and y distances from the spare's place to
its anchor register (for a buffer, to the point on its net where the buffer
was wanted).

====================  ======  ========  =========================================
Cell                  Needed  In r0c08  Groups taken, distance (um)
====================  ======  ========  =========================================
2:1 mux               6       1         r0c08 126.6, linkb9 219.8, r0c07 232.1,
                                        r1c08 244.3, r0c09 374.0, r1c07 379.1
buffer of drive 4     3       1         r0c08 31.3 (clock leaf), linkb9 245.5,
                                        r0c10 333.2
scan flop with reset  2       2         r0c08 94.4 and 103.7
inverter              2       2         r0c08 111.2 and 112.7
NAND2                 2       2         r0c08 114.1 and 116.0
NOR2                  1       2         r0c08 118.0
====================  ======  ========  =========================================

The farthest mux, 379.1 um by that measure, stands 268.2 um from its anchor
in a straight line, against the reach of 200 um centre to centre of section
11.6.1. The timing of these paths allows the distance. In the ECO stage's
extracted timing every path through a spare of ECO 3 keeps at least 2.05 ns
of setup slack at the slow corner (``reg_wdata[1]`` of ``u_local`` through
the mux of group linkb9 to ``reg_rdata[1]``), where the worst of the whole
layout is 1.38 ns.

Release 3.0 keeps this spare-cell plan, with the same groups and the same
cells in each. In its new layout ``LINK_HOLD`` is ordinary logic and every
spare is unused again. A later ECO of ECO 3's size near the configuration
registers will therefore find one mux and one buffer in the nearest group
and take the others from groups 200 to 400 um away, as ECO 3 did, and the
slack of these register paths covers that. A change of more register bits,
at three muxes a bit, reaches farther. In release 2.0 the seventh and eighth
nearest muxes stand 391 and 393 um from ``reg_rdata[0]``, and each net that
such a mux drives over 450 um takes a spare buffer.

11.7 Metal-only ECO 3 (release 2.1)
-----------------------------------

Release 2.1 adds the link hold register of section 3.11 to the routed
layout of release 2.0 with its spare cells and wires only, so that it
changes metal and via masks only. ``make eco3`` rebuilds nothing of release
2.0 and runs four steps.

=========  ======================================================================
Step       Action
=========  ======================================================================
change     The release 2.0 layout netlist is proved against the synthesized
           netlist of the release 2.1 sources at every register, clock-gate
           and macro input. 14 inputs differ: ``aligned``, ``align_lost`` and
           ``word_valid`` of both lane alignments, ``wr_request``,
           ``wr_carries`` and ``wr_align`` of both transmitters and bits 0
           and 1 of ``reg_rdata``. The two bits of ``link_hold`` are new.
mapping    Each changed input takes its old net with the hold forced in (an
           inverter and a NOR2, or a mux), and the register reads back over
           a mux on its old read path. The decode of a command at 8'h53
           reuses two layout nets that carry the address nibbles, found
           equal on random patterns and proved by the last step. Every new
           gate takes the nearest unused spare of its type, those that drive
           a changed input first.
wiring     Inputs of used spares leave their tie nets. A new net whose
           driver lies more than 450 um from a cluster of its loads is
           buffered with spare buffers at that spacing. The two spare flops
           take the core reset, ``scan_en`` and a place in a ``core_clk``
           segment of a chain next to the registers of the configuration
           unit and the local port. Every leaf of the ``core_clk`` register
           tree already drives 8 flops, the fanout limit, so a spare buffer
           beside the flops drives a leaf of their own from the tree level
           above, as the tree's own leaf buffers do.
routing    The wires of every touched net are removed, global routing runs
           incrementally and the detailed router routes those nets. The
           grid, the fill and every other wire stay. The stage ends with an
           error if any cell was added, removed, moved or changed.
=========  ======================================================================

The routed netlist, with the two spare flops renamed to the registers that
they hold, is then proved equal to the synthesized netlist at all 12,954
register, clock-gate and macro inputs. The ECO writes the list of the
spares that it used (``build/release21/flow/spare_used.txt``), and the
floorplan and scan check of section 11.6.3 runs on the ECO layout with it.

The ECO used 49 spares in 20 groups, as the table below gives.

==========================  =====  ==============================================
Spare cell                  Used   For
==========================  =====  ==============================================
scan flop with reset        2      ``link_hold`` bits 0 and 1
buffer of drive 4           14     13 on the hold nets and their inputs, 1 as
                                   the clock leaf of the two flops
2:1 mux                     8      write value, next value and read-back of
                                   each bit, ``align_lost`` of each link
inverter                    12     the old value of the 10 gated inputs and the
                                   decode
NOR2, NAND2                 11, 2  the 10 gated inputs and the decode
==========================  =====  ==============================================

That is 33 logic gates and 14 buffers, against about 15 to 30 gates
planned. Each of the 10 inputs that the hold clears costs two gates, since
no spare type gives an AND with an inverted input in one cell. The hold
nets run from the configuration unit to the lane alignment and transmitter
of each link, up to 1.5 mm for link A, which takes 7 buffers.

12 Verification notes
=====================

The testbench checks the figures below, each in the run named and with the
limits given.

==========  =====================================================  ========  ============
Run         Check                                                  Figure    Limits
==========  =====================================================  ========  ============
local       Local egress words per cycle while both links write    0.78      0.73 to 0.83
            queue L at line rate, one VC at a time, over 8 us
single_vc   Share of line rate of one VC alone, 6 us round trip,   54%       49% to 63%
            reverse line busy
directed    First frame of a time-out replay from an odd base      ``base``  exact
            (section 5.4)
directed    Frames replayed after an INIT_ACK whose ack covers     0         exact
            every outstanding frame (section 5.5, rule 3)
directed    Time from an alignment loss to the delivery of three   5.0 us    at most 8 us
            frames that far end B lost before it, replayed after
            the INIT_ACK (section 5.5, rule 3), against 17.8 us
            for a time-out replay
directed    Replays for NACKs at every word position of a          1 each    0.8 to 1.2
            full-rate frame toward far end B (sections 5.4, 10)
directed    Counters that no other run moves: link B time-outs,    counts    exact
            link A duplicates, link B control words dropped
directed    Credit violations on both links, with queue L's        --        at least 1
            region full and the local egress held (section 5.3)
directed    Frames sent toward far end A on a VC that a CREDIT     0         exact
            word right behind a trailer closed, while that
            frame's header still gave credit (section 6.4)
reset       Frame words that a far end receives from the release   0         exact
            of tx_rst_n to the next ALIGN word (sections 5.5,
            9.2)
reset       Damaged words at each far end per tx_rst_n pulse       0 or 1    at most 1
            (section 9.2)
==========  =====================================================  ========  ============

The checks of release 1.1 (section 3.6) are listed below. The figures were
measured on commit 0f68201, and those of the exact read gaps on commit
a6b83d8. In every run of the release 1.1 testbench both far ends send IDLE words
exactly as section 4.4 states and no other filler, except at most one ALIGN
word in answer to each ALIGN word of the switch, which lets a link that is
down align again.

==========  =====================================================  =========  ============
Run         Check                                                  Figure     Limits
==========  =====================================================  =========  ============
every       Longest gap between link words of a healthy far end    256.7 to   at most 341
            at the receive pins, in core cycles, over the whole    258.5
            run (``FIGURE healthy_gap_cycles``)
every       Alignment losses (offset 11) of each link at the end   counts     exact
            of the run, against the losses that the run caused
every       Far-end receivers with the loss rule of section 3.6    0          exact
            that lose alignment on the switch's words
ingress     The gap above with both far ends 100 ppm slow, on an   256.7      at most 341
            idle line for 25 us and with frames 5 us apart
ingress,    Far end A (ingress) or B (timeout) silent in           1,024.7,   1,022.5 to
timeout     mid-traffic: cycles from the last link word read to    1,024.5    1,025.8
            the loss, bounded from above at the pins
            (``FIGURE silent_detect_bound_cycles``)
ingress,    Alignment losses of the silent link, of the other      1, 0       exact
timeout     link
ingress,    Replay time-outs and replays of the silent link over   0          exact
timeout     ``TIMEOUT`` + 200 cycles down, with 3 frames of the
            switch unacknowledged at the loss
ingress,    Local frames for the silent link while it is down:     2, 1       exact
timeout     taken and held, then discarded (8'hA5)
ingress,    Local frames accepted (8'hA0) and discarded (8'hA5,    counts     exact
timeout     8'hA6) over the run, with the ingress at rest
ingress,    Configuration response while the link is down,         96, 128    at most 160
timeout     cycles (section 7.3)
ingress,    Other link's input and output rate over 30 us while    1.0 to     at least 0.9
timeout     the link is down, against the 15 us before             1.1
ingress,    Held local frames delivered and every frame delivered  --         exact
timeout     once after the far end resumes (section 5.5)
handshake   Far end A silent on lane 1 of an idle link: cycles     1,023.6    1,022.5 to
            from the last link word read to the loss                          1,025.8
handshake   Single link words out of a silence of link A, read     kept at    exact
            1,022 or 1,023 cycles after the last read, with the    1,022,
            read cycle found from the clock and lane pins and the  lost at
            loss from offset 11                                    1,023
handshake   Cycles from the last pair read until the link is       1,024      at most 1,024
            down, one more than the shortest read gap that lost
            it, exact (``FIGURE silent_detect_cycles``)
handshake   Far end B silent while the switch initializes, the     1,045.4    1,022.5 to
            first ALIGN at the next 32-cycle mark                             1,056.8
==========  =====================================================  =========  ============

The detection figures subtract only the least latencies of section 3.6 from
the interval at the pins, so each bounds the internal time from above. The
internal time is 1,023 cycles from the last pair read to the cycle of the loss,
and the figure exceeds it by the clock phases that the pins cannot place, up to
2.8 cycles, and while initializing by up to 31 more cycles to the ALIGN mark.
The limits are these bounds. Seeds 2 to 6 of the three runs gave 1,023.5 to
1,025.3 cycles for a link that was up. A change of the terminal count by one
cycle is seen by the detection figure only when those phases happen to fall
near one end of their range, so run handshake also checks the terminal count
exactly. A link word's read cycle follows from the pins: its entry is written
two lane clock edges after its last lane word is captured, passes the two
synchronizer stages at the next two core clock edges, and is read in the
cycle after them. Four words are sent out of a silence so that their reads
fall 1,022 or 1,023 cycles after the last one. Seeds 1 to 8 met both gaps in
six of eight runs, seed 1 twice each, and every read at 1,022 cycles kept the
link while every read at 1,023 lost it. The figure ``silent_detect_cycles``
is printed only when the longest gap that kept the link and the shortest that
lost it are one cycle apart, so it is exact, and the sign-off configuration of
release 1.1 holds it to 1,024 cycles.

On the release 1.0 RTL the same testbench fails runs ingress, timeout and
handshake at these checks only, and the other nine runs pass. Neither far end
that falls silent in mid-traffic is seen down within 4,096 cycles, its link
stays up, replay time-outs and replays follow while it is silent, and the
local frames for it are not treated as for a link that is down. The silent
lane is found only after 3,081 cycles, by the 12-entry rule of section 3.5,
and the link that initializes never loses alignment.

The testbench of release 1.2 replaces that filler by the transmitter rules
themselves. Each far end writes ALIGN, IDLE and answers by the rules of the
release under test (section 3.7 for release 1.2, with the doubled words of
section 3.10 for release 1.1), and writes its ABORT ahead of its INIT_ACK
with the replayed header right behind. A monitor at the switch's transmit
pins checks every run against the transmitter rules: an IDLE word only after
256 cycles with no other word, an ALIGN word at least every 4,096 link
words, and no two ALIGN words of a side that is up less than ``ALIGN_GUARD``
apart. At the pins a word can appear early against the one before by one
link word time for each word that stood ahead of the earlier one in the
transmit FIFO, at most 16, so the monitor allows 1.84 cycles for each. The
switch counts as up from its first frame word, ACK, CREDIT or IDLE, and as
down from an INIT or a loss of alignment that the run caused. The checks of
release 1.2 are listed below, measured on the patch of commit b24529c.

==========  =====================================================  =========  ============
Run         Check                                                  Figure     Limits
==========  =====================================================  =========  ============
every       Transmitter rule violations at the switch's pins       0          0
            (``FIGURE tx_rule_violations``)
every       ALIGN words of the switch that answer a pair written   0          0
            while the far end was up (``FIGURE
            answers_to_up_pairs``)
handshake   Cycles from the switch's loss of alignment to aligned  749.5 to   at most 902
            again with far end A up, by a lane reset, an overrun   797.7
            and the silent-far-end count, idle and loaded, R =
            690 (``FIGURE realign_cycles``)
handshake   First frame after those realignments toward and away   751 to     810, 1,500
            from the switch (section 5.6)                          767,
                                                                   1,436 to
                                                                   1,452
handshake   Far end A's receiver loses alignment with the switch   742.5      at most 902
            up: answers drawn, idle and loaded, and cycles to
            aligned again (``FIGURE far_realign_cycles``)
directed    Far end B of release 1.1 rules: answers to its         0
            doubled ALIGN words, and the switch's realignment      1,024
            wait for its next periodic ALIGN, at the testbench's
            shortened spacing of 8 link words
workload    Cycles per frame (``FIGURE frame_cycles``)             58.97      at most 59
==========  =====================================================  =========  ============

The realignment figures take the loss at its earliest and the alignment at
its latest time that the pins allow, so each bounds the internal time from
above. On the release 1.1 RTL the same testbench counts 24 to 369 transmitter
rule violations in each run, nearly all doubled IDLE words, and fails the two
far-end-down cases, where the switch never answers.

Two switches of release 1.2 joined link to link (``make two-switch``) check
what one switch against a model cannot: west link A to east link B through
line models with 12 lane words of skew, clocks 100 ppm apart, the two line
delays together 624 cycles nearly all on one line, or one lane word on each.
Each side loses alignment by each cause, loaded and idle. Every frame is
delivered once and in order, both sides stay up longer than three periodic
ALIGN intervals, and both come up together after core resets. Every ALIGN
word at the pins is counted and every answer is recorded with the far end's
state when it wrote the pair. The same runs on the release 1.1 sources
(``make two-switch-before``) give the figures of that release.

The checks of release 2.1 (section 3.11) are listed below. The bench
allows twelve runs, so the hold cases are added to the runs named, as the
checks of releases 1.1 and 1.2 were. Each run writes ``LINK_HOLD`` in
configuration packets with ``loc_out_ready`` high, so that each command's
cycle lies three cycles before its response word is taken at the egress,
and R is 690 cycles. Far end A follows the transmitter rules of release
1.2, or those of release 1.1 with the doubled words of section 3.10, as
each check states. The transmitter-rule monitor counts the switch as down
from each set command, and it does not take the single IDLE word after a
release as a sign that the switch is up. Link state 2 is taken at the
latest time that the pins allow, as for the realignment figures. The
figures are those of seed 1.

==========  =====================================================  =========  ============
Run         Check                                                  Figure     Limits
==========  =====================================================  =========  ============
all         Lane words other than SKIP at the held link's          0          0
            transmit pins later than 36 cycles after the set
            command, over every hold (``hold_drain_words``)
all         Cycles from the set command to the last such word      21.41      at most 36
            (``hold_drain_cycles``)
all         Alignment losses (offset 11), one for each hold of an  counts     exact
            aligned link
handshake   Cycles from the release command to link state 2, far   1,452      at most
            end of release 1.2 rules, after holds of 42, 600,                 1,775
            1,100 and 3,000 cycles loaded and 42 and 1,100 idle,
            and a hold during initialization (``hold_up_cycles``)
directed    The same after holds of 1,101 and 3,001 cycles,        1,320      at most
            far end of release 1.1 rules                                      1,545
            (``hold_up_cycles_r11``)
directed    Far end of release 1.1 rules after a hold of 601       8,989.7    at most
            cycles: the far end stays up and the switch aligns                399,360
            on its next periodic ALIGN word, at its stated
            spacing under traffic
            (``hold_periodic_wait_cycles``), then up within
            R + 185 cycles
all         Frames lost or delivered twice over every hold and     0          0
            release: link B held in mid-traffic (errors), link A
            during a NACK replay (errors), during initialization
            (handshake), each lane reset, ``tx_rst_n`` and a core
            reset during a hold, in the guard after a core reset
            and with 8'h53 read and written in the first ready
            cycle after each reset (reset)
            (``hold_frames_lost``)
single_vc   Cycles a frame of link B on every VC while link A is   58.94      at most 59
            held in the order of section 3.11.1, both VCs
            loaded, over 40 us from 10 us after the set packet
            (``hold_frame_cycles``)
single_vc   The same from 5 us after the set packet, which can     58.96      at most
            take in the stall of section 3.11.1                               60.5
            (``hold_frame_cycles_first``)
single_vc   Bit set first, link B loaded on both VCs toward link   14, 0      14, 0
            A: frames of link B in queue A region 0 when its
            credit for VC 0 reads 0, and frames of VC 0 that
            link B's far end sends after that
            (``hold_blocked_vc_frames``); local frames to link A
            held (2 a region) and discarded (8'hA5)
==========  =====================================================  =========  ============

The first window of ``single_vc`` shows the stall on seeds 2 and 5 (59.71
cycles a frame), and seed 3 shows it in the other simulator, while the
window from 10 us stays at 58.97 or less on seeds 1 to 5. The drain was
measured with at most about 11 words in the transmit FIFO, so the full
FIFO of the 36-cycle bound was not reached. Two switches of release 2.1
joined link to link (``make two-switch-hold``) hold one side for 6, 300
and 2,000 cycles and during initialization, loaded, in both line-delay
cases, and check the drain, the release to up, the far end's detection of
the silence and that every frame is delivered once.

The checks of release 3.1 are listed below. Each is a run of its own name
(``+test=NAME``), which the bench of release 3.1 adds to the run of its kind
(``+then=NAME``) or calls inside it, since the bench allows twelve runs. Each
fails on the RTL of release 3.0 and passes on that of release 3.1 in the
simulator (``make r31-before r31-runs``); ``align_release`` fails there on
its loss count, and on offset 3 with the pairing of release 3.0 on the
release 3.1 sources (``make r31-pairing-before``). The figures are those of
seed 1.

==========  =====================================================  =========  ============
Run         Check                                                  Figure     Limits
==========  =====================================================  =========  ============
errors      NACK(n) while frame n - 1 of a replay is sent, and     0 errors   exact
            NACK(next), over 24 trials of damaged first copies
            and duplicates (``nack_in_replay``): every frame
            once with its payload, headers in order, assertions
            on (section 5.4)
timeout     ``TIMEOUT`` of 20 to 90 cycles on lines of 5 cycles:   83, 83     equal
            offset 7 against offset 6 and the ABORT words at
            far end A (``timeout_count``, sections 5.4, 8)
timeout     Transmitter rule violations at the pins with an IDLE   0          0
            due as a time-out replay cuts, over ``TIMEOUT`` of
            286 to 316 (``idle_cut``, sections 4.4, 10)
reset       Acks of words without ``restart`` after a core reset   0          0
            with the far end initializing near the end of the
            guard, outside the adopted number to the far end's
            ``next`` (``restart_ack``, section 5.5)
directed    INITs not right behind the ALIGN of their 32-cycle     0          0
            mark, over 20 lane resets of an initializing link
            (``init_mark``, section 5.5)
directed    First ALIGN after the silent-far-end loss of an up     38.90      at least
            link, in cycles, over 8 phases (``silent_align``,                 37.76
            section 3.6)
directed    ``LINK_HOLD`` set from 20 cycles before to 40 after a  0          0
            NACK at the receive pins, 162 trials: frames lost or
            doubled, assertions on (``hold_at_nack``, section 10)
config      32 resets of one lane of 1 to 1,000 cycles on a quiet  1, 152,    1, 292,
            line (R = 80): losses per reset, cycles to aligned     251        492
            and to up (``lane_reset``, section 3.5)
config      20 slips of one lane word on a quiet line: losses per  1, 156,    1, 292,
            slip, cycles to aligned and to up (``lane_slip``)      255        492
config      16 lane resets released in the word time before the    0, 1,      0, 1,
            first ALIGN word of an ALIGN link word on a quiet      248.2      492
            line: control words dropped (offset 3), losses per
            release, cycles to up (``align_release``, 3.4)
==========  =====================================================  =========  ============

A zero-delay simulation cannot show the fault of section 9.2 in releases 1.0
to 3.0, since every register samples the reset at the same edge there. The
crossing check of sign-off fails on their reset synchronizers, and
``make reset-edge`` asserts and releases each lane and transmit reset at eight
offsets from a ``core_clk`` edge and checks that the core side changes only on
the edge (80 changes, release 3.0 as the bad input with 40 off the edge).

A far end that loses its acknowledgments on the line (runs timeout and
directed) sends them with a failing CRC-8, which the switch drops and counts
(offset 3). In release 1.1 a line that delivers no link word at all is a
silent far end.

Every run reads all counters and compares them with its own counts, but
no run reaches a counter's upper half. That needs 65,536 events, and most
counters count frames, one per 59 cycles at line rate, so about 34 ms of
traffic. The testbench drives the design only at its ports and does not
preload a counter. The carry into bits 31:16 and their read-back are
therefore not simulated.

No run checks the time-out counter in the cycle in which an INIT or INIT_ACK
that starts a replay arrives just as the replay timer expires. The design
counts no time-out then, because the word's replay restarts the timer. Section
5.4 does not order the two events, and the replay from ``base`` is the same
either way, so a time-out counted in that cycle would also meet it.

13 Clock gating (release 3.0)
=============================

Release 3.0 is the function of release 2.1 at lower power, on a new layout
with the outline, pins, pin order, SRAM places, grid, supply feeds,
constraints and spare cells of release 2.0. Release 2.1 takes 100.2 mW on
the workload at the typical corner, and 12,794 of its flops stand on a
free-running clock while only 2,688 stand behind the 42 clock gates of the
queue, replay and local-port data registers. Release 3.0 adds 228 clock
gates through the ``clk_gate`` wrapper. Its target is the sign-off power on
the workload of at most 80 mW, 20% below release 2.1. Nothing seen at the
ports or in the registers changes, and the testbench, workload and bench
figures are those of release 2.1.

13.1 Register census
--------------------

The census sorts the 12,848 flops of the release 2.1 netlist into register
groups, a group being the flops of one register that share a clock and a
load enable. The share of each enable is taken from the workload run
(``+test=workload``, 141.4 us, 16,267 ``core_clk`` cycles), with the release
2.1 RTL read flat and a counter bound to each enable in the unchanged
testbench, and every flop of the census is paired by name with a flop of
the netlist. ``make census`` makes it, and the register census document
lists every group of 8 flops or more by unit with its enable, its share and
its power. The groups fall into the classes below.

================================  ======  ======
Class                             Groups  Flops
================================  ======  ======
Picked for a gate by the rule     235     7,314
Behind a gate of release 2.1      42      2,688
Loaded every cycle                41      1,129
Enable high in 90% or more        4       48
Receive capture, ungated          8       72
Under 8 flops                     770     1,597
All                               1,100   12,848
================================  ======  ======

The shares cover the whole run, bring-up and drain included, as the sign-off
power does. The link data stages then load in 32% to 37% of the cycles, and
at full line rate in about 54%.

13.2 Gated groups
-----------------

Every group of at least 8 flops whose load enable is high in less than 90%
of its clock's cycles gets a gate, with the load enable as the gate's enable,
in the clock domain of its flops. The census fixes the list, so that a group
near the threshold does not move in or out between runs. The route table's
2-bit entries and ``LINK_HOLD`` are below the minimum, ``timer`` and
``idle_count`` of each link load in 90% of the cycles or more, and the
receive capture registers at the pins stay on their short branch
(section 11.5). Registers of one unit that load on the same enable share a
gate. The gates are listed below by unit.

============  ==============================================  ========  =====  =============
Unit          Registers                                       Clock     Gates  Enable high
============  ==============================================  ========  =====  =============
lane_rx       16 elastic-buffer entries of 37 bits            rx_clkN   16     2.0%
lane_rx       ``half_word``, ``entry``                        rx_clkN   2      32.5%
lane_align    ``stage0`` and ``stage1``, ``word_data`` and    core_clk  2      35%
              ``word_k``
link_rx       ``stage1_data``, ``crc_state``, ``wr_data``     core_clk  3      33% to 34%
link_rx       ``frame_ack`` and ``frame_credit``,             core_clk  5      0.7% to 1.8%
              ``expected``, ``expected_next``, ``peer_ack``
              and ``peer_credit``, ``peer_seq``
link_retry    ``base_seq``, ``credit``, ``send_seq``,         core_clk  5      0.01% to 13%
              ``next_seq``, ``guard_count``
link_tx       ``crc_reg``, ``align_count``, ``bw_credit``,    core_clk  4      1.1% to 37%
              ``last_ack`` and ``last_credit``
tx_fifo       16 entries of 72 bits                           core_clk  16     2.2% to 2.3%
tx_fifo       ``rd_word``, ``entry_count``                    tx_clk    2      33% to 50%
out_queue     ``entry_tag`` of each source                    core_clk  2      not measured
local_port    command (``reg_addr``, ``reg_wdata``,           core_clk  2      2.6%
              ``command_high``), response
cfg_regs      33 counters, low half with its carry flag and   core_clk  66     0% to 1.1%
              high half
cfg_regs      VC settings of each link and VC, ``TIMEOUT``,   core_clk  6      0% to 1%
              ``reg_rdata``
============  ==============================================  ========  =====  =============

Each lane has 18 gates, each transmit FIFO 18, each link 19 and each queue
2, which with the 72 of ``cfg_regs`` and the local port's 2 makes 226. Release
3.0 had 228, with one more in each link for ``load_value``, the register that
delayed the load of ``expected`` by a cycle, which release 3.1 removes (section
5.5). The
census could not read the enable of ``entry_tag``, which is written in two
halves and by a flag, and its gate opens on ``enqueue | mark_newest``, the
union of its writes.

A counter takes two gates, because its halves load on different enables: the
low half and its carry flag on the count pulse, the high half on the count
pulse with the carry. One gate on the count pulse would load the high half at
the first count (review case J2).

13.3 Gate enables and load enables
----------------------------------

The RTL keeps every load-enable block as release 2.1 writes it, and the gate
is added beside it on the same enable signal, so each group keeps its hold
multiplexer (review case J3). A gate held open therefore changes no output,
and the mutants drawn from the existing expressions are those of release
2.1. The elastic-buffer and FIFO entries each take their write with the
decode of their own address (``write & (wr_ptr[3:0] == n)``) as both the
gate's enable and the entry's load enable. They stand in a block named
``mem_entry``, so the constraints' ``mem*`` patterns of the crossings take
them in as before.

The gate of a register with an asynchronous reset also opens while that
reset is asserted (``enable | ~rst_n``). In silicon the reset acts without a
clock, but a simulation models the reset by its edge, and a reset that is
low from the first instant gives no edge. The register then takes its reset
value at the first clock edge in reset, as a free-running register does.

The high and low halves of a counter are one vector written on two gated
clocks. The simulator takes the halves as separate variables (a
``split_var`` attribute), since it misorders a vector written on two clocks.

Each mode and reset leaves the gates as below.

===================  ============================================================
Condition            Gate
===================  ============================================================
func, out of reset   Open in the cycles in which its load enable is high
Core or lane reset   Open while the reset of its flops is asserted
shift, capture       Open while ``scan_en`` is high, so the eight chains shift as
                     before; in capture the enable acts as in func
===================  ============================================================

13.4 Enable timing
------------------

A gate's clock pin is reached earlier than its flops, by the sub-tree behind
it, so its enable is timed against an earlier edge than the flops' data. The
enables come from a pointer decode, a registered pulse or a control decode
in the same unit, with most of a cycle to spare. The worst clock-gate setup
slack of each release is in the run record. Each gate is placed beside the
flops it drives, and the clock-tree stage balances through it, so the
insertion and skew targets of section 11.5 include every gated sink. In each
lane tree the capture branch is sized from the mean insertion of the lane's
registers, and the gated entries lengthen that mean, so the capture branch
and its hold repair grow with it. The data at the pins has about 4 ns of
setup slack for that.

13.5 Power budget
-----------------

The budget is taken from the per-instance power of the release 2.1
sign-off run at the typical corner. A gated group keeps the power of its
data and scales the power of its clock pins and of the leaf buffers that
drive it by its enable share. In that run a scan flop whose data holds takes
0.043 pJ a cycle at its clock pin, so almost all of the 52.2 mW of
sequential power is clock-pin power. Each gate adds about 0.013 pJ a cycle.

==============  ===========  ====================
Power (mW)      Release 2.1  Release 3.0 estimate
==============  ===========  ====================
Sequential      52.21        22.17
Clock tree      22.85        14.69
SRAMs           18.46        18.46
Combinational   6.65         6.65
Total           100.17       61.96
==============  ===========  ====================

If the leaf buffers saved only what the buffers that drive one group alone
take today, the total would be 70.2 mW. The largest savings are the transmit
FIFO entries (12.0 mW), the elastic-buffer entries (12.5 mW) and the
counters (6.4 mW). The groups loaded every cycle take 6.8 mW with their leaf
buffers and the SRAMs 18.5 mW, and these are the next places to look.
