.. ------------------------------------------------------------------
.. interface.rst  Ports, registers and ordering rules
.. ------------------------------------------------------------------

=================================
Funafuti-FSW: interface
=================================

1 Ports
=======

Funafuti-FSW has 309 signal pins in four interfaces. The tables below list
them with their clock and the edge of the outline where they stand. Lane
``L`` runs from 0 to 3; lanes 0 and 1 form link A and lanes 2 and 3 link B.

1.1 Receive lanes (north edge)
------------------------------

The receive lane ports are listed below. Data is valid from 0.4 to 3.6 ns after
the rising edge of the lane's clock at the pin.

==================  =====  ======  ==========  ======================================
Port                Dir    Width   Clock       Function
==================  =====  ======  ==========  ======================================
rx_clk{L}           in     1       (own)       recovered clock, 125 MHz +/-100 ppm
rx_rst_n{L}         in     1       async       lane reset, active low
rx_data{L}          in     16      rx_clk{L}   lane word, byte 0 in bits 7:0
rx_k{L}             in     2       rx_clk{L}   control-character flag per byte
==================  =====  ======  ==========  ======================================

1.2 Transmit lanes (north edge)
-------------------------------

The transmit lane ports are listed below. Outputs change after the rising edge
of ``tx_clk`` and are budgeted with a 3.2 ns output delay against ``tx_clk`` at the
pin.

==================  =====  ======  ==========  ======================================
Port                Dir    Width   Clock       Function
==================  =====  ======  ==========  ======================================
tx_clk              in     1       (own)       transmit clock of all four lanes, 125 MHz
tx_rst_n            in     1       async       transmit reset, active low
tx_data{L}          out    16      tx_clk      lane word
tx_k{L}             out    2       tx_clk      control-character flag per byte
==================  =====  ======  ==========  ======================================

1.3 Core clock and local port (south edge)
------------------------------------------

The local port is a pair of 64-bit valid/ready streams on ``core_clk``. Input
and output delays are 3.9 ns against the mean core clock arrival.

==================  =====  ======  ==========  ======================================
Port                Dir    Width   Clock       Function
==================  =====  ======  ==========  ======================================
core_clk            in     1       (own)       core clock, 115 MHz
core_rst_n          in     1       async       core reset, active low
loc_in_valid        in     1       core_clk    ingress word valid
loc_in_data         in     64      core_clk    ingress word
loc_in_last         in     1       core_clk    last word of a frame
loc_in_ready        out    1       core_clk    ingress word accepted
loc_out_valid       out    1       core_clk    egress word valid
loc_out_data        out    64      core_clk    egress word
loc_out_last        out    1       core_clk    last word of a frame
loc_out_ready       in     1       core_clk    egress word accepted
==================  =====  ======  ==========  ======================================

1.4 Test (south edge)
---------------------

The test ports are listed below. In functional use ``test_mode`` and ``scan_en``
are tied to 0.

==================  =====  ======  ==========  ======================================
Port                Dir    Width   Clock       Function
==================  =====  ======  ==========  ======================================
scan_clk            in     1       (own)       test clock, 25 MHz, onto all six roots
test_mode           in     1       static      selects scan_clk, holds resets inactive
scan_en             in     1       scan_clk    shift enable
scan_in             in     8       scan_clk    chain inputs
scan_out            out    8       scan_clk    chain outputs
==================  =====  ======  ==========  ======================================

2 Transfers
===========

2.1 Lanes
---------

A receive lane takes one lane word on every rising edge of its clock. Lane
words, link words, frames and control words are defined in the specification,
sections 3 and 4. A lane whose reset is asserted ignores its inputs, and the
first lane word after the release is captured on the first rising edge of its
clock after the reset synchronizer (two edges). A transmit lane gives one lane
word on every rising edge of ``tx_clk`` and gives SKIP words while ``tx_rst_n``
or ``core_rst_n`` is asserted.

2.2 Local ingress
-----------------

A word is transferred on a rising edge of ``core_clk`` where ``loc_in_valid`` and
``loc_in_ready`` are both 1. ``loc_in_valid`` must not depend on ``loc_in_ready``.
A frame is 31 words, the last with ``loc_in_last``. The header word uses only
bits 5:0 (VC-ID) and 26:24 (VC). ``loc_in_ready`` is 0 during a core reset and
until the cycle after its synchronizer releases, and it is 0 while a header
waits for a free slot of its destination region (specification section 7.1).
That wait ends after at most ``TIMEOUT`` cycles (register 8'h50), and at once
while the destination link is not up, when the frame is discarded and counted.

2.3 Local egress
----------------

A word is transferred on a rising edge where ``loc_out_valid`` and
``loc_out_ready`` are both 1. Once ``loc_out_valid`` is 1 it stays 1, and the word
and ``loc_out_last`` stay unchanged, until the transfer. ``loc_out_valid`` is 0
during a core reset. Frames are 31 words, the header with only VC-ID and VC.

3 Registers
===========

The registers are reached through configuration packets, frames of VC-ID 63
on the local ingress, and answered by a response frame on the local egress
(specification section 7.3). The register map is in the specification,
section 8, and its reset values are repeated in the table below.

=============  ======  ===============================  ============
Address        Access  Register                         Reset
=============  ======  ===============================  ============
8'h00 - 8'h3F  RW      route entry, bits 1:0            3 (none)
8'h40 - 8'h45  RW      link A VC priority and weight    0, 64
8'h48 - 8'h4D  RW      link B VC priority and weight    0, 64
8'h50          RW      TIMEOUT, core cycles             2,048
8'h51          RO      link states                      0
8'h52          RO      NUM_VC                           NUM_VC
8'h53          RW      LINK_HOLD, bit 0 link A, bit 1   0
                       link B (release 2.1)
8'h80 - 8'h8C  RO      link A counters                  0
8'h90 - 8'h9C  RO      link B counters                  0
8'hA0 - 8'hA6  RO      local port counters              0
=============  ======  ===============================  ============

In release 1.1 the alignment-loss counters (offset 11 of each link) also count
the loss of a far end that sends no link word for ``ALIGN_WATCH`` cycles
(specification, section 3.6). Release 1.0 keeps such a link up and does not
count it.

In release 2.1 a 1 in a bit of ``LINK_HOLD`` holds its link down until it
is cleared. The link's transmit lanes carry only SKIP words from 36 cycles
after the write, and register 8'h51 shows the link down. When the bit is
cleared, the link aligns and initializes again as after a loss of
alignment, and no frame is lost or delivered twice. Bits 31:2 read 0, a
write returns the value written, and a core reset clears the register.
Before the bit is set, every VC-ID routed to the link must be moved to
another port and the link's queue must be left to drain, and a far end of
release 1.1 needs a hold of at least 1,100 cycles (specification, section
3.11). In releases up to 2.0, 8'h53 reads 0 like any unlisted address.

4 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is stated
in the table below, or the order is stated to be free.

==========================================  ==============================================
Requests                                    Outcome
==========================================  ==============================================
Register write and a header lookup of the   The lookup sees the old entry; the write
same route entry in one cycle               applies from the next cycle
Counter read in the cycle of its event or   The read returns the value before the count
the cycle after
Two commands of one packet on one address   Executed in packet order
Two sources taking slots of one region      Both succeed within their shares; which
in one cycle                                slot each gets is free
Two sources committing into one region      Each source's frames are read in commit
within a few cycles                         order; the order between the two is free
Link writes and a reader on one bank        Link writes first, then a link reader,
                                            then local ingress, then local egress
Two link writes on one bank                 One waits in its skid buffer; order free
Configuration response and a queue frame    Response first, at a frame boundary
ready at the egress
Two VCs of queue L ready at the egress      Round robin from the VC after the last one
Two VCs ready at a link output              Priority, then bandwidth credit, then the
                                            lower VC
NACK and time-out in one cycle              One replay; whether it starts at the NACK's
                                            number or at base is free
INIT received while a frame is received     The frame is dropped as after an ABORT. When
                                            the INIT starts a replay (specification,
                                            section 5.5), the frame being sent is cut
                                            and INIT_ACK follows, else INIT_ACK follows
                                            that frame's trailer
Link word read in the cycle that ends an    Alignment is lost and the word is dropped
``ALIGN_WATCH`` wait (release 1.1)
Local header waiting at a full share and    Discarded in the first cycle in which the link
its output link leaving up                  is not up, counted at 8'hA5
Local header with a free slot while its     Takes the slot; the frame is sent once the
output link is not up                       link is up, ahead of later local frames of
                                            its VC
Local header waiting and a slot freed in    The header takes the slot
the cycle its wait reaches TIMEOUT
Local header waiting and a write to 8'h50   The wait is compared with the new value from
                                            the cycle after the write
Local frames behind a waiting header        They wait in order, configuration packets
                                            and frames to the other link included
LINK_HOLD set while the link sends a frame  The frame is cut with no ABORT; the far end
(release 2.1)                               drops it on the INIT after the release, and
                                            it is sent again once the link is up
LINK_HOLD set to 1 and cleared in one       The link is held for 3 cycles and realigns;
packet (release 2.1)                        a far end of release 1.0 or 1.1 stays up,
                                            and the link waits for its periodic ALIGN
==========================================  ==============================================
