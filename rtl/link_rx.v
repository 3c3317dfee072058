// ------------------------------------------------------------------
// link_rx.v  Link receive: frames, control words, acknowledgment
// ------------------------------------------------------------------

module link_rx #(
    parameter NUM_VC = 4,
    parameter LINK   = 0
) (
    input  wire                clk,
    input  wire                rst_n,

    // link words
    input  wire                word_valid,
    input  wire [63:0]         word_data,
    input  wire [7:0]          word_k,
    input  wire                aligned,
    input  wire                align_lost,

    // switch
    output wire [5:0]          route_vcid,
    input  wire [1:0]          route_port,
    input  wire [4*NUM_VC-1:0] promise_cross,
    input  wire [4*NUM_VC-1:0] promise_local,
    output reg                 wr_valid,
    output reg                 wr_first,
    output reg  [1:0]          wr_port,
    output reg  [2:0]          wr_vc,
    output reg  [63:0]         wr_data,
    output reg                 wr_commit,
    output reg                 wr_rewind,

    // transmit side
    output reg  [7:0]          expected,
    output reg  [4*NUM_VC-1:0] credit_out,
    output reg                 send_nack,
    output reg                 send_ack,
    output reg                 peer_ack_valid,
    output reg  [7:0]          peer_ack,
    output reg  [4*NUM_VC-1:0] peer_credit,
    output reg                 peer_nack_valid,
    output wire [7:0]          peer_nack,
    output reg                 peer_init_valid,
    output reg                 peer_init_ack_valid,
    output wire [16:0]         peer_init_fields,
    input  wire                link_up,
    input  wire                load_expected,
    input  wire [7:0]          load_value,

    // counter pulses, bit = counter offset
    output wire [12:0]         count
);

    // ==================================================================
    // Constants
    // ==================================================================

    localparam [7:0]  TYPE_IDLE     = 8'h3C;
    localparam [7:0]  TYPE_ACK      = 8'h5C;
    localparam [7:0]  TYPE_CREDIT   = 8'hF7;
    localparam [7:0]  TYPE_NACK     = 8'h7C;
    localparam [7:0]  TYPE_INIT     = 8'h9C;
    localparam [7:0]  TYPE_INIT_ACK = 8'hDC;
    localparam [7:0]  TYPE_ABORT    = 8'hFC;

    localparam [1:0]  PORT_OWN      = (LINK == 0) ? 2'd0 : 2'd1;
    localparam [1:0]  PORT_LOCAL    = 2'd2;
    localparam [1:0]  PORT_NONE     = 2'd3;

    localparam        CREDIT_BITS   = 4 * NUM_VC;

    // header bits kept in the queue (vc and vcid)
    localparam [63:0] HEADER_KEEP   = 64'h0000_0000_0700_003F;

    // ==================================================================
    // Word check (loop cycle 3)
    // ==================================================================

    wire [7:0] control_crc;

    crc8_word u_crc8 (
        .data (word_data[55:0]),
        .crc  (control_crc)
    );

    // word kinds
    wire [7:0] control_type  = word_data[7:0];
    wire       frame_word    = word_valid & (word_k == 8'h00);
    wire       control_word  = word_valid & (word_k == 8'h01);
    wire       crc8_good     = (control_crc == word_data[63:56]);

    // type decode
    wire       type_nack     = (control_type == TYPE_NACK);
    wire       type_init     = (control_type == TYPE_INIT);
    wire       type_init_ack = (control_type == TYPE_INIT_ACK);
    wire       type_abort    = (control_type == TYPE_ABORT);
    wire       type_other    = (control_type == TYPE_IDLE) | (control_type == TYPE_ACK) | (control_type == TYPE_CREDIT);
    wire       type_known    = type_nack | type_init | type_init_ack | type_abort | type_other;

    wire       control_good  = control_word & crc8_good & type_known;
    wire       word_dropped  = word_valid & ~frame_word & ~control_good;

    // ==================================================================
    // Frame delineation
    // ==================================================================

    reg  [4:0] frame_count;

    // INIT and INIT_ACK end a frame as ABORT does, because their sender
    // has lost its frame position.
    wire       receive_enable = link_up & aligned & ~align_lost;
    wire       end_word       = control_good & (type_abort | type_init | type_init_ack);
    wire       frame_open     = (frame_count != 5'd0);
    wire       frame_cut      = frame_open & (end_word | ~receive_enable);
    wire       frame_accept   = frame_word & receive_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_count <= 5'd0;
        else if (~receive_enable | end_word)
            frame_count <= 5'd0;
        else if (frame_word)
            frame_count <= frame_count + 5'd1;
    end

    // ==================================================================
    // Stage 1: CRC-32 and route lookup
    // ==================================================================

    reg         stage1_valid;
    reg         stage1_first;
    reg         stage1_last;
    reg         stage1_abort;
    reg  [63:0] stage1_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_first <= 1'b0;
            stage1_last  <= 1'b0;
            stage1_abort <= 1'b0;
        end else begin
            stage1_valid <= frame_accept;
            stage1_first <= frame_accept & (frame_count == 5'd0);
            stage1_last  <= frame_accept & (frame_count == 5'd31);
            stage1_abort <= frame_cut;
        end
    end

    always @(posedge clk) begin
        if (frame_accept)
            stage1_data <= word_data;
    end

    // running CRC over words 0 to 30
    reg  [31:0] crc_state;
    wire [31:0] crc_next;
    wire [31:0] crc_start = stage1_first ? 32'hFFFFFFFF : crc_state;

    crc32_word u_crc32 (
        .crc_in  (crc_start),
        .data    (stage1_data),
        .crc_out (crc_next)
    );

    always @(posedge clk) begin
        if (stage1_valid & ~stage1_last)
            crc_state <= crc_next;
    end

    assign route_vcid = stage1_data[5:0];

    reg         stage2_valid;
    reg         stage2_first;
    reg         stage2_last;
    reg         stage2_abort;
    reg         stage2_crc_good;
    reg         stage2_route_good;
    reg  [1:0]  stage2_port;
    reg  [63:0] stage2_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_first <= 1'b0;
            stage2_last  <= 1'b0;
            stage2_abort <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_first <= stage1_first;
            stage2_last  <= stage1_last;
            stage2_abort <= stage1_abort;
        end
    end

    always @(posedge clk) begin
        stage2_crc_good   <= (stage1_data[31:0] == crc_state);
        stage2_route_good <= (route_port != PORT_NONE) & (route_port != PORT_OWN) & ({29'd0, stage1_data[26:24]} < NUM_VC);
        stage2_port       <= route_port;
        stage2_data       <= stage1_data;
    end

    // ==================================================================
    // Stage 2: frame decision and outcome
    // ==================================================================

    reg  [7:0]             expected_next;
    reg                    nack_pending;
    reg                    frame_in_sequence;
    reg                    frame_behind;
    reg                    frame_stored;
    reg                    frame_violation;
    reg  [7:0]             frame_ack;
    reg  [CREDIT_BITS-1:0] frame_credit;

    // sequence position
    wire [7:0] header_seq     = stage2_data[23:16];
    wire [2:0] header_vc      = stage2_data[26:24];
    wire [7:0] seq_distance   = expected_next - header_seq;
    wire       in_sequence    = (seq_distance == 8'd0);
    wire       behind         = ~in_sequence & (~seq_distance[7] | (seq_distance[6:0] == 7'd0));

    // promise of the destination region
    wire [31:0] promise_cross_all = {{(32 - CREDIT_BITS){1'b0}}, promise_cross};
    wire [31:0] promise_local_all = {{(32 - CREDIT_BITS){1'b0}}, promise_local};
    wire [3:0]  promise_cross_vc  = promise_cross_all[4*header_vc +: 4];
    wire [3:0]  promise_local_vc  = promise_local_all[4*header_vc +: 4];
    wire [3:0]  promise_dest      = (stage2_port == PORT_LOCAL) ? promise_local_vc : promise_cross_vc;

    // The queue shows a commit in its promise one cycle after wr_commit, so a
    // header decided in the commit cycle of the frame before must see one slot less.
    wire        commit_in_flight  = wr_commit & (wr_port == stage2_port) & (wr_vc == header_vc);
    wire        promise_good      = commit_in_flight ? (promise_dest > 4'd1) : (promise_dest != 4'd0);

    // header decision
    wire header      = stage2_valid & stage2_first;
    wire route_use   = in_sequence & stage2_route_good;
    wire store_frame = route_use & promise_good;

    // trailer outcome
    wire trailer        = stage2_valid & stage2_last;
    wire frame_good     = stage2_crc_good & ~frame_violation;
    wire frame_accepted = trailer & frame_in_sequence & frame_good;
    wire frame_rejected = trailer & frame_in_sequence & ~frame_good;
    wire frame_repeat   = trailer & ~frame_in_sequence & frame_behind & stage2_crc_good;
    wire frame_skipped  = trailer & ~frame_in_sequence & ~(frame_behind & stage2_crc_good);
    wire nack_request   = frame_rejected | (frame_skipped & ~nack_pending);
    wire frame_release  = frame_stored & ((trailer & ~frame_accepted) | stage2_abort);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_in_sequence <= 1'b0;
            frame_behind      <= 1'b0;
            frame_stored      <= 1'b0;
            frame_violation   <= 1'b0;
        end else if (header) begin
            frame_in_sequence <= in_sequence;
            frame_behind      <= behind;
            frame_stored      <= store_frame;
            frame_violation   <= route_use & ~promise_good;
        end else if (trailer | stage2_abort) begin
            frame_stored      <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_ack    <= 8'd0;
            frame_credit <= {CREDIT_BITS{1'b0}};
        end else if (header) begin
            frame_ack    <= stage2_data[15:8];
            frame_credit <= stage2_data[32 +: CREDIT_BITS];
        end
    end

    // queue writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid  <= 1'b0;
            wr_first  <= 1'b0;
            wr_commit <= 1'b0;
            wr_rewind <= 1'b0;
            wr_port   <= 2'd0;
            wr_vc     <= 3'd0;
        end else begin
            wr_valid  <= stage2_valid & ~stage2_last & (stage2_first ? store_frame : frame_stored);
            wr_first  <= header & store_frame;
            wr_commit <= frame_accepted & frame_stored;
            wr_rewind <= frame_release;
            if (header & store_frame) begin
                wr_port <= stage2_port;
                wr_vc   <= header_vc;
            end
        end
    end

    always @(posedge clk) begin
        if (stage2_valid)
            wr_data <= stage2_first ? (stage2_data & HEADER_KEEP) : stage2_data;
    end

    // sequence state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            expected_next <= 8'd0;
        else if (load_expected)
            expected_next <= load_value;
        else if (frame_accepted)
            expected_next <= expected_next + 8'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            nack_pending <= 1'b0;
        else if (~link_up | load_expected | frame_accepted)
            nack_pending <= 1'b0;
        else if (nack_request)
            nack_pending <= 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_nack <= 1'b0;
            send_ack  <= 1'b0;
        end else begin
            send_nack <= nack_request;
            send_ack  <= frame_repeat;
        end
    end

    // ==================================================================
    // Sent ack and credit
    // ==================================================================

    // The sent ack follows expected_next two cycles late, so that it counts a
    // committed frame in the same cycle as credit_out does.
    reg  [1:0]             advance_delay;
    wire [CREDIT_BITS-1:0] credit_min;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            advance_delay <= 2'b00;
            expected      <= 8'd0;
        end else begin
            advance_delay <= {advance_delay[0], frame_accepted};
            if (load_expected)
                expected <= load_value;
            else if (advance_delay[1])
                expected <= expected_next;
        end
    end

    genvar vc_index;
    generate
        for (vc_index = 0; vc_index < NUM_VC; vc_index = vc_index + 1) begin : g_credit
            wire [3:0] cross_share = promise_cross[4*vc_index +: 4];
            wire [3:0] local_share = promise_local[4*vc_index +: 4];
            assign credit_min[4*vc_index +: 4] = (cross_share < local_share) ? cross_share : local_share;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credit_out <= {CREDIT_BITS{1'b0}};
        else
            credit_out <= credit_min;
    end

    // ==================================================================
    // Peer events
    // ==================================================================

    reg  [7:0] peer_seq;
    reg        peer_restart;
    reg        trailer_overtaken;

    // A control word that arrives within two cycles after a trailer is
    // newer than that frame's header. Its ack and credit win, and the
    // header's are dropped, so that peer credit never steps back.
    wire header_apply = frame_accepted & ~trailer_overtaken;

    // A sender whose numbers were cleared by a core reset sets restart in
    // every control word. Its ack and credit are not applied, because an
    // ack of 0 can lie inside our window and release frames never received.
    wire control_ack = control_good & ~word_data[24];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            trailer_overtaken <= 1'b0;
        else
            trailer_overtaken <= control_ack & stage1_valid & stage1_last;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peer_ack_valid      <= 1'b0;
            peer_nack_valid     <= 1'b0;
            peer_init_valid     <= 1'b0;
            peer_init_ack_valid <= 1'b0;
            peer_ack            <= 8'd0;
            peer_credit         <= {CREDIT_BITS{1'b0}};
            peer_seq            <= 8'd0;
            peer_restart        <= 1'b0;
        end else begin
            peer_ack_valid      <= control_ack | header_apply;
            peer_nack_valid     <= control_good & type_nack;
            peer_init_valid     <= control_good & type_init;
            peer_init_ack_valid <= control_good & type_init_ack;
            if (control_good) begin
                peer_ack     <= word_data[15:8];
                peer_credit  <= word_data[32 +: CREDIT_BITS];
                peer_seq     <= word_data[23:16];
                peer_restart <= word_data[24];
            end else if (header_apply) begin
                peer_ack     <= frame_ack;
                peer_credit  <= frame_credit;
            end
        end
    end

    assign peer_nack        = peer_ack;
    assign peer_init_fields = {peer_restart, peer_seq, peer_ack};

    // ==================================================================
    // Counter pulses
    // ==================================================================

    reg count_received;
    reg count_committed;
    reg count_crc_error;
    reg count_control_error;
    reg count_nack_sent;
    reg count_discarded;
    reg count_duplicate;
    reg count_align_lost;
    reg count_violation;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_received      <= 1'b0;
            count_committed     <= 1'b0;
            count_crc_error     <= 1'b0;
            count_control_error <= 1'b0;
            count_nack_sent     <= 1'b0;
            count_discarded     <= 1'b0;
            count_duplicate     <= 1'b0;
            count_align_lost    <= 1'b0;
            count_violation     <= 1'b0;
        end else begin
            count_received      <= frame_accepted;
            count_committed     <= frame_accepted & frame_stored;
            count_crc_error     <= trailer & ~stage2_crc_good;
            count_control_error <= word_dropped;
            count_nack_sent     <= nack_request;
            count_discarded     <= frame_accepted & ~frame_stored;
            count_duplicate     <= frame_repeat;
            count_align_lost    <= align_lost;
            count_violation     <= trailer & frame_in_sequence & stage2_crc_good & frame_violation;
        end
    end

    // offsets 5, 6, 7 and 10 belong to the transmit side
    assign count = {count_violation, count_align_lost, 1'b0, count_duplicate,
                    count_discarded, 3'b000, count_nack_sent, count_control_error,
                    count_crc_error, count_committed, count_received};

    // ==================================================================
    // Assertions
    // ==================================================================

    // The reset only disables the checks here, it is not a data input.
    /* verilator lint_off SYNCASYNCNET */

    commit_or_rewind : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(wr_commit && wr_rewind)
    );

    first_is_written : assert property (
        @(posedge clk) disable iff (!rst_n)
        !wr_first || wr_valid
    );

    end_after_last_word : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(wr_commit || wr_rewind) || !wr_valid
    );

    stored_within_promise : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(frame_stored && frame_violation)
    );
    /* verilator lint_on SYNCASYNCNET */

endmodule
