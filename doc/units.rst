.. ------------------------------------------------------------------
.. units.rst  Unit partitioning and internal interfaces
.. ------------------------------------------------------------------

==============================
Funafuti-FSW: unit interfaces
==============================

1 Hierarchy
===========

The top module ``fsw`` holds the clock muxes, the reset synchronizers and the
units below. Instance names are fixed, because the floorplan scripts and the
sign-off configuration find the SRAMs through them.

==================  ==============  ==========================================
Instance            Module          Function
==================  ==============  ==========================================
u_clk_mux_core      clk_mux         test-clock mux of core_clk (and one per
                                    root: u_clk_mux_rx0..3, u_clk_mux_tx)
u_rst_*             rst_sync        reset synchronizers
u_lane_rx0..3       lane_rx         capture, skip removal, elastic buffer
u_align_a, _b       lane_align      lane deskew, link words
u_rx_a, u_rx_b      link_rx         frame and control word receive
u_link_a, _b        link_retry      replay window (holds u_replay)
u_tx_a, u_tx_b      link_tx         scheduler, framing, control words
u_tx_fifo_a, _b     tx_fifo         core to tx_clk FIFO and lane output
u_route             route_table     VC-ID to port
u_xbar              xbar            receive and ingress writes to queues
u_queue_a, _b, _l   out_queue       two banks each (u_bank0, u_bank1)
u_local             local_port      ingress, egress, configuration packets
u_cfg               cfg_regs        settings and counters
==================  ==============  ==========================================

The wrappers hold every kit cell that the RTL instantiates.

==============  ==============================================================
Wrapper         Contents
==============  ==============================================================
sram_512x64     RM_IHPSG13_1P_512x64_c2_bm_bist as ``u_macro``, A_DLY 1, BIST
                inputs 0, A_BM all ones. Ports: clk, enable, write,
                addr[8:0], wdata[63:0], rdata[63:0]. A read (enable 1, write
                0) gives rdata after the next edge, held until the next read.
clk_gate        sg13g2_slgcp_1. Ports: clk, enable, test_enable, gated_clk
clk_mux         one kit mux cell. Ports: clk_func, clk_test, select, clk_out
sync_2ff        two flip-flops per bit, ``stage1`` and ``stage2``. Parameter
                WIDTH. Ports: clk, rst_n, d, q
rst_sync        two flip-flops, asynchronous assert, synchronous release, held
                inactive by test_mode. Ports: clk, rst_in_n, test_mode,
                rst_out_n
==============  ==============================================================

2 Resets
========

Every crossing side is cleared by the reset of either domain. The top forms
each reset as the AND of the raw resets concerned, synchronized in the domain
that uses it, as listed below.

==================  ===========  =========================================
Reset               Domain       Raw resets
==================  ===========  =========================================
core_rst_sync_n     core_clk     core_rst_n
lane_rx_rst_n[L]    rx_clk{L}    rx_rst_n{L}, core_rst_n
lane_core_rst_n[L]  core_clk     rx_rst_n{L}, core_rst_n
tx_rst_sync_n       tx_clk       tx_rst_n, core_rst_n
tx_core_rst_n       core_clk     tx_rst_n, core_rst_n
==================  ===========  =========================================

3 Interfaces
============

All signals below are on ``core_clk`` unless stated, and pulses last one cycle.
``NV`` stands for ``NUM_VC``, and credit and promise buses hold 4 bits per VC,
VC 0 lowest.

3.1 lane_rx to lane_align
-------------------------

========================  =====  ==============================================
Signal                    Dir    Meaning
========================  =====  ==============================================
rd_entry[35:0]            out    head entry {k[3:0], data[31:0]}, valid when
                                 rd_count is not 0
rd_align                  out    head entry is an ALIGN pair (flag written with
                                 the entry on the lane side)
rd_count[4:0]             out    entries held, from the synchronized pointer
rd_en                     in     pop the head entry this cycle
lane_ready                out    core side of the lane is out of reset
overrun                   out    level, a write was dropped since reset (core
                                 side, synchronized)
========================  =====  ==============================================

3.2 lane_align to link_rx
-------------------------

========================  =====  ==============================================
Signal                    Dir    Meaning
========================  =====  ==============================================
word_valid                out    a link word (never ALIGN or SKIP)
word_data[63:0]           out    first lane in bits 31:0
word_k[7:0]               out    control flags
aligned                   out    level
align_lost                out    pulse, alignment dropped
eb_read                   out    pulse, entries popped this cycle (replay-loop
                                 cycle 1 of the word that appears as word_valid
                                 two cycles later)
========================  =====  ==============================================

3.2.1 lane_align to link_tx
---------------------------

========================  =====  ==============================================
Signal                    Dir    Meaning
========================  =====  ==============================================
aligned                   out    level, as to link_rx
far_down                  out    pulse (release 1.2), an ALIGN word read while
                                 aligned 8 to 64 cycles after the one before
========================  =====  ==============================================

``far_down`` carries the pair rule of the specification, section 3.7.
lane_align marks a staged pair of entries that are both ALIGN pairs, an
ALIGN word, and ``pair_gap`` counts the cycles from the last one, from 1 up to 64, after which
it returns to 0. It is 0 while the link is not aligned, so the ALIGN word on
which the link aligns starts no count. ``far_down`` is registered, one cycle after
the staged pair.

link_tx keeps the answer in ``answer_owed``, set by ``far_down`` while up and
cleared when an ALIGN word is taken from the control word register or the
link leaves up. ``guard_left`` is loaded with 126 at every ALIGN taken, in any
state, and counts down to 0. A word chosen once it is 0 is taken a cycle later
at the earliest and written the cycle after that, so two ALIGN writes of a
side that is up are at least 128 cycles apart. While up, ``align_call`` is the
guard's end together with a due or owed ALIGN, and it takes the place of the
ALIGN request in the word choice, in the frame start and in the wait of a
replay started by INIT or INIT_ACK. While not up it is the 32-cycle request
or a due ALIGN, as in release 1.1. A chosen ALIGN or IDLE word is not chosen
again in the cycle of its own write (``wr_align``, ``wr_en``), so each is
written once.
An ALIGN word chosen while initializing is not taken in the first cycle up
unless the guard has ended, as an INIT word is not taken once up.

Release 1.2 also adds ``up_next`` from link_tx to link_rx. It is set in the
cycle in which an INIT_ACK is applied to a link that is initializing, aligned
and has its FIFO ready, so the state is up in the next cycle. link_rx takes
frame words while ``link_up`` or ``up_next`` is set, so that a replayed
header read right behind the INIT_ACK is not dropped.

3.3 link_rx to the switch
-------------------------

========================  =====  ==============================================
Signal                    Dir    Meaning
========================  =====  ==============================================
route_vcid[5:0]           out    VC-ID to look up
route_port[1:0]           in     entry, same cycle
promise_cross[4NV-1:0]    in     promise of this link in the other link's queue
promise_local[4NV-1:0]    in     promise of this link in queue L
wr_valid                  out    a frame word to store
wr_first                  out    with wr_valid, the header: take a slot
wr_port[1:0]              out    destination (0 A, 1 B, 2 L), held for the frame
wr_vc[2:0]                out    VC, held for the frame
wr_data[63:0]             out    the word (header already cleared, section 6.3)
wr_commit                 out    pulse, the frame is good
wr_rewind                 out    pulse, free the frame's slot
========================  =====  ==============================================

The commit or rewind pulse comes after the frame's last stored word and before
the next frame's first word.

3.4 Queue read port
-------------------

========================  =====  ==============================================
Signal                    Dir    Meaning
========================  =====  ==============================================
frame_ready[NV-1:0]       out    region holds a committed frame
rd_start                  in     pulse, start reading the oldest frame of rd_vc
rd_vc[2:0]                in     region
rd_ready                  in     reader can take a word this cycle
rd_valid                  out    rd_data is word rd_index of the frame
rd_data[63:0]             out    word
rd_last                   out    word 30
rd_release                in     pulse, frame done: slot freed
rd_abort                  in     pulse, stop; the frame stays at the head
========================  =====  ==============================================

The queue gives ``rd_index[4:0]`` with each word. ``frame_ready`` excludes the
frame being read, so ``rd_start`` may come in the same cycle as ``rd_release``
or ``rd_abort``. ``rd_start`` names only a region whose ``frame_ready`` is set.
The out_queue parameters ``SOURCE1_LINK`` and ``READER_LINK`` say whether source
1 is a link or the local ingress and whether the reader is a link or the
local egress. Queue L's ``rd_abort`` is tied to 0.

3.5 Queue write ports
---------------------

Each queue has two source ports with the signals of section 3.3 (valid, first,
vc, data, commit, rewind), and a ``src1_ready`` output on the local ingress
source of queues A and B (tied to 1 for a link source). The queue gives
``promise0[4NV-1:0]`` and ``promise1[4NV-1:0]``, the free share of each source
per region, where a frame in reception is not counted (section 6.4 of the
specification). A commit shows in the promise in the cycle after
``wr_commit``, and link_rx relies on this when a header follows a trailer
directly.

3.6 link_rx to link_tx and link_retry
-------------------------------------

========================  =====  ==============================================
Signal                    Dir    Meaning
========================  =====  ==============================================
expected[7:0]             out    receive side next expected sequence number
credit_out[4NV-1:0]       out    credit to send (smaller promise per VC)
send_nack                 out    pulse, send NACK(expected) now
send_ack                  out    pulse, send an ACK (duplicate received)
peer_ack_valid            out    pulse, ack and credit from a good header or
                                 a control word with restart clear
peer_ack[7:0]             out
peer_credit[4NV-1:0]      out
peer_nack_valid           out    pulse, NACK received (loop cycle 3)
peer_nack[7:0]            out
peer_init_valid           out    pulse, INIT received
peer_init_ack_valid       out    pulse, INIT_ACK received
peer_init_fields[16:0]    out    {restart, seq[7:0], ack[7:0]}
link_up                   in     from link_tx: frames accepted
load_expected             in     pulse, set expected (restart adoption)
load_value[7:0]           in
========================  =====  ==============================================

``peer_ack_valid`` pulses for every control word with a good CRC-8, a known
type and restart clear, and three cycles after the trailer of every
in-sequence good frame. A word with restart set still gives its INIT, INIT_ACK
or NACK pulse and its fields, but no ack pulse, so that its ack and credit are
never applied.
``peer_nack`` and the ack field of ``peer_init_fields`` are the same register
as ``peer_ack``. ``expected`` moves in the same cycle as ``credit_out``, so that
no header carries a new ack with an old credit. ``load_expected`` comes from
link_retry, which holds the initialization rules beside ``base``, ``next`` and
``send``. link_rx has a parameter ``LINK`` (0 for A, 1 for B).

3.6.1 link_tx and link_retry
----------------------------

link_tx holds the link state machine, the scheduler, header refresh, CRC
generation and control words. link_retry holds the replay SRAM, the window
numbers, the per-slot VC table and the replay time-out. Between them,
link_retry gives ``replay_start``, ``replay_valid``, ``replay_data``,
``replay_first``, ``replay_last``, ``replay_pending``, ``window_full``,
``credit_ok``, ``next_seq``, ``base_seq`` and ``restart``, and link_tx gives
``replay_take``, ``frame_cut``, ``new_start``, ``new_vc``, ``new_open``,
``frame_done``, ``store_valid`` and ``store_index``. link_tx's ``wr_data``
register also drives the replay SRAM's data pins.

The initialization rules of the specification, section 5.5, are split as
follows. link_retry keeps the run flag (``init_run``), set by an INIT with
restart clear while up and cleared by any other ``peer_ack_valid`` pulse but an
INIT_ACK, by an INIT with restart set and while the link is not up. It starts
a replay for an INIT while up only when the flag is clear or the INIT has
restart set, and for an INIT_ACK only while the link is not up. Any other INIT
or INIT_ACK reaches it as a plain ack. link_tx sends INIT only in the
initializing state, places restart in every control word from its
``restart`` input, and holds an INIT_ACK that no replay cut a frame for until
the trailer has been written. A written word with restart set does not update
the ack and credit last sent, so a CREDIT or ACK word follows once the link is
up.

3.7 link_tx to tx_fifo
----------------------

========================  =====  ==============================================
Signal                    Dir    Meaning
========================  =====  ==============================================
wr_en                     out    write an entry
wr_data[63:0], wr_k[7:0]  out    the link word
free_count[4:0]           in     free entries, from the synchronized pointer,
                                 0 while the FIFO is in reset
fifo_ready                in     core side of the FIFO is out of reset
========================  =====  ==============================================

tx_fifo sends each entry as two lane words on each of its two lanes
(specification section 3.2), a SKIP pair when empty, and a SKIP pair after
every 1,000 entries. Its lane outputs are registers on tx_clk, SKIP during reset.

3.8 Settings and counters
-------------------------

========================  =====  ==============================================
Signal                    Dir    Meaning
========================  =====  ==============================================
count_a[12:0]             in     link A counter pulses, bit = offset; link_rx
                                 drives offsets 0 to 4, 8, 9, 11 and 12,
                                 link_tx 5, 6, 7 and 10, and the top ORs them
count_b[12:0]             in     link B
count_local[6:0]          in     local port
state_a[1:0], state_b     in     link state
priority_a[3NV-1:0]       out    VC priorities, link A output (and _b)
weight_a[8NV-1:0]         out    VC weights (and _b)
replay_timeout[15:0]      out
reg_valid                 in     register command from local_port
reg_write                 in
reg_addr[7:0]             in
reg_wdata[31:0]           in
reg_rdata[31:0]           out    value after the command, next cycle
route_wr_en               out    route entry write
route_wr_vcid[5:0]        out
route_wr_port[1:0]        out
route_rd_vcid[5:0]        out    route entry read for a command
route_rd_port[1:0]        in
========================  =====  ==============================================

``replay_timeout`` also goes to local_port, which takes it as the limit of a
local header's wait, together with ``link_up`` of both link_tx units
(specification section 7.1).
