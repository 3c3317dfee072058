// ------------------------------------------------------------------
// link_tx.v  Link transmit: state, scheduler, framing, control words
// ------------------------------------------------------------------

module link_tx #(
    parameter NUM_VC = 4
) (
    input  wire                clk,
    input  wire                rst_n,

    // link state
    input  wire                aligned,
    input  wire                fifo_ready,
    output reg  [1:0]          state,
    output wire                link_up,

    // link_rx
    input  wire [7:0]          expected,
    input  wire [4*NUM_VC-1:0] credit_out,
    input  wire                send_nack,
    input  wire                send_ack,
    input  wire                peer_nack_valid,
    input  wire                peer_init_valid,
    input  wire                peer_init_ack_valid,

    // queue read port
    input  wire [NUM_VC-1:0]   frame_ready,
    output reg                 rd_start,
    output reg  [2:0]          rd_vc,
    output wire                rd_ready,
    input  wire                rd_valid,
    input  wire [63:0]         rd_data,
    input  wire                rd_last,
    output reg                 rd_release,
    output reg                 rd_abort,

    // tx_fifo
    output wire                wr_en,
    output reg  [63:0]         wr_data,
    output reg  [7:0]          wr_k,
    input  wire [4:0]          free_count,

    // link_retry
    input  wire                replay_start,
    input  wire                replay_valid,
    input  wire [63:0]         replay_data,
    input  wire                replay_first,
    input  wire                replay_last,
    input  wire                replay_pending,
    input  wire                window_full,
    input  wire [NUM_VC-1:0]   credit_ok,
    input  wire [7:0]          next_seq,
    input  wire [7:0]          base_seq,
    input  wire                restart,
    input  wire                count_nack,
    input  wire                count_replay,
    input  wire                count_timeout,
    output wire                replay_take,
    output wire                frame_cut,
    output wire                new_start,
    output wire [2:0]          new_vc,
    output wire                new_open,
    output wire                frame_done,
    output wire                store_valid,
    output wire [4:0]          store_index,

    // settings and counter pulses (bit = counter offset)
    input  wire [3*NUM_VC-1:0] vc_priority,
    input  wire [8*NUM_VC-1:0] vc_weight,
    output wire [12:0]         count
);

    // ==================================================================
    // Constants
    // ==================================================================

    localparam CREDIT_BITS = 4 * NUM_VC;

    localparam [1:0]  STATE_DOWN     = 2'd0;
    localparam [1:0]  STATE_INIT     = 2'd1;
    localparam [1:0]  STATE_UP       = 2'd2;

    localparam [7:0]  TYPE_IDLE      = 8'h3C;
    localparam [7:0]  TYPE_ACK       = 8'h5C;
    localparam [7:0]  TYPE_CREDIT    = 8'hF7;
    localparam [7:0]  TYPE_NACK      = 8'h7C;
    localparam [7:0]  TYPE_INIT      = 8'h9C;
    localparam [7:0]  TYPE_INIT_ACK  = 8'hDC;
    localparam [7:0]  TYPE_ABORT     = 8'hFC;
    localparam [63:0] ALIGN_WORD     = 64'hBCBC_BCBC_BCBC_BCBC;

    // ALIGN is due 1,024 words before the 4,096 limit and goes in the
    // next gap between frames. Repeated cuts can put a replayed header in
    // every gap, so at 256 words before the limit headers wait for it.
    localparam [11:0] ALIGN_DUE      = 12'd3072;
    localparam [11:0] ALIGN_OVERDUE  = 12'd3840;
    localparam [7:0]  IDLE_DUE       = 8'd255;

    // cycles after a frame ends before the next start, so that
    // frame_ready, credit_ok and the pick have followed the last frame
    localparam [2:0]  SETTLE         = 3'd5;

    // ==================================================================
    // Link state
    // ==================================================================

    wire up       = state == STATE_UP;
    wire leave_up = up & (~aligned | ~fifo_ready);

    assign link_up = up;

    // An INIT_ACK makes the link up only when link_retry applies it. With
    // the restart flag set it is applied by clearing the flag, which
    // happens only after the guard, so the fall of the flag stands for it.
    reg  restart_last;
    wire init_ack_applied = (peer_init_ack_valid & ~restart) | (restart_last & ~restart);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            restart_last <= 1'b1;
        else
            restart_last <= restart;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            state <= STATE_DOWN;
        else if (!aligned)
            state <= STATE_DOWN;
        else if (state == STATE_DOWN)
            state <= STATE_INIT;
        else if (state == STATE_INIT)
            state <= (init_ack_applied & fifo_ready) ? STATE_UP : STATE_INIT;
        else if (!fifo_ready)
            state <= STATE_INIT;
    end

    // A replay start or a link that leaves up cuts the frame in progress.
    wire cut_now = replay_start | leave_up;

    assign frame_cut = leave_up;

    // ==================================================================
    // Control word requests
    // ==================================================================

    reg                   frame_open;
    reg                   wr_payload;
    reg                   wr_header;
    reg                   wr_last_payload;
    reg                   wr_align;
    reg                   wr_carries;
    reg                   nack_request;
    reg                   init_ack_delay;
    reg                   init_ack_request;
    reg                   ack_request;
    reg                   align_request;
    reg                   init_request;
    reg  [4:0]            init_timer;
    reg  [11:0]           align_count;
    reg  [7:0]            idle_count;
    reg  [7:0]            last_ack;
    reg  [CREDIT_BITS-1:0] last_credit;

    // A peer that sent INIT takes frame words only after our INIT_ACK,
    // so no header leaves while one is owed.
    wire init_ack_owed = init_ack_delay | init_ack_request;

    wire align_due     = align_count >= ALIGN_DUE;
    wire align_overdue = align_count >= ALIGN_OVERDUE;
    wire init_wrap = ~up & (init_timer == 5'd31);

    // INIT only once the lanes are aligned, since the peer replays on
    // the first INIT of a run and only an aligned receiver can take
    // that replay. A link that is down sends ALIGN words alone.
    wire initializing = state == STATE_INIT;

    // A due ALIGN waits until the first word of a replay is written,
    // unless an INIT or INIT_ACK started the replay (see sel_urgent).
    reg  replay_urgent;
    reg  replay_init;
    wire align_hold = replay_urgent & ~replay_init;

    // ACK, CREDIT and IDLE words wait while a frame can start, because
    // its header carries the same ack and credit. A busy line then stays
    // at 32 words per frame.
    wire frame_can_start;
    wire line_free = ~(up & frame_can_start);

    // wanted words, highest priority first
    wire want_nack     = nack_request;
    wire want_init_ack = init_ack_request;
    wire want_align    = ~frame_open & ~align_hold & (align_request | align_due);
    wire want_init     = ~frame_open & initializing & init_request;
    wire want_ack      = ~frame_open & up & line_free & ~wr_carries & (ack_request | (expected != last_ack));
    wire want_credit   = ~frame_open & up & line_free & ~wr_carries & (credit_out != last_credit);
    wire want_idle     = line_free & (idle_count == IDLE_DUE);

    wire pick_nack     = want_nack;
    wire pick_init_ack = ~want_nack & want_init_ack;
    wire pick_align    = ~want_nack & ~want_init_ack & want_align;
    wire pick_init     = ~want_nack & ~want_init_ack & ~want_align & want_init;
    wire pick_ack      = ~want_nack & ~want_init_ack & ~want_align & ~want_init & want_ack;
    wire pick_credit   = ~want_nack & ~want_init_ack & ~want_align & ~want_init & ~want_ack & want_credit;
    wire pick_idle     = ~want_nack & ~want_init_ack & ~want_align & ~want_init & ~want_ack & ~want_credit & want_idle;
    wire pick_any      = want_nack | want_init_ack | want_align | want_init | want_ack | want_credit | want_idle;

    // ==================================================================
    // Control word build
    // ==================================================================

    // The next control word is built a cycle ahead, so the write select
    // only chooses between registers. ABORT has its own register, ready
    // in every cycle for a replay start.
    wire [23:0] credit_field;

    generate
        if (CREDIT_BITS < 24) begin : g_credit_pad
            assign credit_field = {{(24 - CREDIT_BITS){1'b0}}, credit_out};
        end else begin : g_credit_full
            assign credit_field = credit_out;
        end
    endgenerate

    wire [7:0] type_code = ({8{pick_nack}}     & TYPE_NACK)
                         | ({8{pick_init_ack}} & TYPE_INIT_ACK)
                         | ({8{pick_init}}     & TYPE_INIT)
                         | ({8{pick_ack}}      & TYPE_ACK)
                         | ({8{pick_credit}}   & TYPE_CREDIT)
                         | ({8{pick_idle}}     & TYPE_IDLE);

    // Every control word carries the restart flag, the ABORT after a
    // core reset included.
    wire        init_type   = pick_init | pick_init_ack;
    wire [55:0] ctl_body    = {credit_field, 7'd0, restart, init_type ? base_seq : 8'd0, expected, type_code};
    wire [55:0] abort_body  = {credit_field, 7'd0, restart, 8'd0, expected, TYPE_ABORT};
    wire [7:0]  ctl_crc;
    wire [7:0]  abort_crc;

    crc8_word u_ctl_crc (
        .data (ctl_body),
        .crc  (ctl_crc)
    );

    crc8_word u_abort_crc (
        .data (abort_body),
        .crc  (abort_crc)
    );

    reg         ctl_valid;
    reg  [63:0] ctl_word;
    reg  [7:0]  ctl_k;
    reg         ctl_is_nack;
    reg         ctl_is_init_ack;
    reg         ctl_is_align;
    reg         ctl_is_init;
    reg         ctl_is_ack;
    reg         ctl_is_credit;
    reg         ctl_is_idle;
    reg  [63:0] abort_word;
    wire        ctl_consume;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_valid       <= 1'b0;
            ctl_is_nack     <= 1'b0;
            ctl_is_init_ack <= 1'b0;
            ctl_is_align    <= 1'b0;
            ctl_is_init     <= 1'b0;
            ctl_is_ack      <= 1'b0;
            ctl_is_credit   <= 1'b0;
            ctl_is_idle     <= 1'b0;
        end else begin
            ctl_valid       <= pick_any & ~ctl_consume;
            ctl_is_nack     <= pick_nack;
            ctl_is_init_ack <= pick_init_ack;
            ctl_is_align    <= pick_align;
            ctl_is_init     <= pick_init;
            ctl_is_ack      <= pick_ack;
            ctl_is_credit   <= pick_credit;
            ctl_is_idle     <= pick_idle;
        end
    end

    always @(posedge clk) begin
        ctl_word   <= pick_align ? ALIGN_WORD : {ctl_crc, ctl_body};
        ctl_k      <= pick_align ? 8'hFF : 8'h01;
        abort_word <= {abort_crc, abort_body};
    end

    // ==================================================================
    // VC scheduler
    // ==================================================================

    // Every pair of VCs is compared at once on {priority, bandwidth
    // credit}, the lower number winning a tie.
    reg  [12*NUM_VC-1:0] bw_credit;
    reg               pick_valid;
    reg  [NUM_VC-1:0] pick_onehot;
    reg  [2:0]        pick_vc;

    wire [NUM_VC-1:0]        eligible = frame_ready & credit_ok;
    wire [15*NUM_VC-1:0]     sched_key;
    wire [NUM_VC*NUM_VC-1:0] beats;
    wire [NUM_VC-1:0]        winner;

    genvar vc;
    genvar other;
    generate
        for (vc = 0; vc < NUM_VC; vc = vc + 1) begin : g_key
            assign sched_key[15*vc +: 15] = {vc_priority[3*vc +: 3], ~bw_credit[12*vc + 11], bw_credit[12*vc +: 11]};
        end

        for (vc = 0; vc < NUM_VC; vc = vc + 1) begin : g_beats
            for (other = 0; other < NUM_VC; other = other + 1) begin : g_other
                if (other == vc) begin : g_self
                    assign beats[NUM_VC*vc + other] = 1'b1;
                end else if (vc < other) begin : g_lower
                    assign beats[NUM_VC*vc + other] = ~eligible[other] | (sched_key[15*vc +: 15] >= sched_key[15*other +: 15]);
                end else begin : g_higher
                    assign beats[NUM_VC*vc + other] = ~eligible[other] | (sched_key[15*vc +: 15] > sched_key[15*other +: 15]);
                end
            end
            assign winner[vc] = eligible[vc] & (&beats[NUM_VC*vc +: NUM_VC]);
        end
    endgenerate

    reg [2:0] winner_vc;
    integer   index;

    always @(*) begin
        winner_vc = 3'd0;
        for (index = 0; index < NUM_VC; index = index + 1)
            if (winner[index])
                winner_vc = index[2:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid  <= 1'b0;
            pick_onehot <= {NUM_VC{1'b0}};
            pick_vc     <= 3'd0;
        end else begin
            pick_valid  <= |eligible;
            pick_onehot <= winner;
            pick_vc     <= winner_vc;
        end
    end

    // ==================================================================
    // Frame start
    // ==================================================================

    reg       new_active;
    reg       new_reading;
    reg       abort_owed;
    reg [2:0] settle;

    wire start_go = up & (settle == 3'd0) & pick_valid & ~new_active & ~frame_open & ~replay_pending
                  & ~window_full & ~align_request & ~align_due & ~abort_owed & ~replay_urgent & ~cut_now
                  & ~peer_init_valid & ~init_ack_owed;

    // A replay to send, a new frame begun, or a VC with a frame and
    // credit while the window has room. The pick and credit_ok lag by a
    // cycle or two, so an ACK word can leave a little early or late.
    assign frame_can_start = replay_pending | new_active | (pick_valid & ~window_full);

    assign new_start = start_go;
    assign new_vc    = pick_vc;
    assign new_open  = new_active;

    // bandwidth credit, signed and saturating
    wire [12*NUM_VC-1:0] bw_credit_next;

    generate
        for (vc = 0; vc < NUM_VC; vc = vc + 1) begin : g_bandwidth
            wire [11:0] value  = bw_credit[12*vc +: 12];
            wire [12:0] added  = frame_ready[vc] ? {5'd0, vc_weight[8*vc +: 8]} : 13'd0;
            wire [12:0] charge = pick_onehot[vc] ? 13'd256 : 13'd0;
            wire [12:0] sum    = {value[11], value} + added - charge;
            wire        high   = ~sum[12] & sum[11];
            wire        low    = sum[12] & ~sum[11];

            assign bw_credit_next[12*vc +: 12] = high ? 12'h7FF : (low ? 12'h800 : sum[11:0]);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bw_credit <= {12*NUM_VC{1'b0}};
        else if (start_go)
            bw_credit <= bw_credit_next;
    end

    // ==================================================================
    // Write select
    // ==================================================================

    reg        wr_request;
    reg        wr_en_last;
    reg        rep_active;
    reg        payload_done;
    reg        trailer_ready;
    reg [31:0] crc_reg;
    reg [4:0]  queue_index;

    // Free entries not yet counted by tx_fifo: the write now standing and
    // the one before, in case free_count lags a further cycle.
    wire [5:0] room      = {1'b0, free_count} - {5'd0, wr_request} - {5'd0, wr_en_last};
    wire       room_any  = fifo_ready & ~room[5] & (room[4:0] != 5'd0);
    wire       room_safe = fifo_ready & ~room[5] & (room[4:0] >= 5'd4);

    // An INIT_ACK with no replay before it waits for the trailer,
    // because the peer ends its frame on it.
    wire ctl_high = ctl_valid & (ctl_is_nack | (ctl_is_init_ack & ~frame_open));
    wire ctl_gap  = ctl_valid & (ctl_is_align | (ctl_is_init & ~up));
    wire ctl_late = ctl_valid & (ctl_is_ack | ctl_is_credit);
    wire ctl_low  = ctl_valid & ctl_is_idle;

    // An owed ABORT and the first replayed word may use the three
    // entries that every other word leaves free. The first replayed word
    // goes ahead of every other control word, but a replay started by an
    // INIT or INIT_ACK lets its INIT_ACK and a due ALIGN go first. The
    // peer of an INIT then counts frame words only after the INIT_ACK,
    // and a peer that lost alignment sends INIT every 32 cycles, which
    // cuts each replayed frame before a gap comes for the ALIGN.
    wire init_wait    = replay_init & (align_request | align_due);
    wire sel_abort    = abort_owed & room_any;
    wire sel_urgent   = ~abort_owed & ~init_ack_owed & ~init_wait & replay_urgent & replay_valid & replay_first & ~frame_open & room_any;
    wire open_slot    = ~abort_owed & ~sel_urgent & room_safe;
    wire sel_ctl_high = open_slot & ctl_high;
    wire frame_slot   = open_slot & ~ctl_high;

    // inside a frame
    wire sel_trailer  = frame_slot & frame_open & trailer_ready;
    wire sel_rep_word = frame_slot & frame_open & rep_active & ~payload_done & replay_valid;
    wire sel_q_word   = frame_slot & frame_open & new_reading & rd_valid;

    // between frames: ALIGN and INIT, a header, then ACK and CREDIT
    wire gap_slot       = frame_slot & ~frame_open;
    wire sel_ctl_gap    = gap_slot & ctl_gap;
    wire head_slot      = gap_slot & ~ctl_gap;
    wire rep_head_ready = up & ~init_ack_owed & ~align_overdue & replay_valid & replay_first & ~new_active;
    wire q_head_ready   = ~init_ack_owed & new_reading & rd_valid;
    wire sel_rep_head   = head_slot & rep_head_ready;
    wire sel_q_head     = head_slot & q_head_ready;
    wire sel_ctl_late   = head_slot & ctl_late & ~rep_head_ready & ~q_head_ready;

    wire frame_word  = sel_trailer | sel_rep_word | sel_q_word | sel_rep_head | sel_q_head;
    wire sel_ctl_low = frame_slot & ctl_low & ~frame_word;

    wire sel_ctl        = sel_ctl_high | sel_ctl_gap | sel_ctl_late | sel_ctl_low;
    wire sel_rep_header = sel_urgent | sel_rep_head;
    wire write_normal   = sel_abort | sel_urgent | sel_ctl | frame_word;

    assign ctl_consume = sel_ctl & ~cut_now;
    assign rd_ready    = new_reading & (frame_open ? frame_slot : head_slot & ~init_ack_owed);
    assign replay_take = sel_rep_header | sel_rep_word;
    assign store_valid = sel_q_head | sel_q_word;
    assign store_index = queue_index;
    assign frame_done  = sel_trailer & ~leave_up;

    // refreshed headers
    wire [63:0] replay_header = {replay_data[63:56], credit_field, replay_data[31:16], expected, replay_data[7:0]};
    wire [63:0] queue_header  = {8'd0, credit_field, 5'd0, rd_data[26:24], next_seq, expected, 2'd0, rd_data[5:0]};

    wire [63:0] data_normal = ({64{sel_abort}}      & abort_word)
                            | ({64{sel_ctl}}        & ctl_word)
                            | ({64{sel_rep_header}} & replay_header)
                            | ({64{sel_rep_word}}   & replay_data)
                            | ({64{sel_q_head}}     & queue_header)
                            | ({64{sel_q_word}}     & rd_data)
                            | ({64{sel_trailer}}    & {32'd0, crc_reg});

    wire [7:0] k_normal = ({8{sel_abort}} & 8'h01)
                        | ({8{sel_ctl}}   & ctl_k);

    // A cut overrides the select late. A replay start always writes
    // ABORT, so that the receiver restarts its word count even between
    // frames. A link that leaves up writes it only if a frame was open.
    // replay_start, the late signal, drives only the last select.
    wire abort_leave = (frame_open | abort_owed) & room_any;
    wire cut_wr_en   = replay_start ? room_any : abort_leave;

    always @(posedge clk) begin
        wr_data <= cut_now ? abort_word : data_normal;
        wr_k    <= cut_now ? 8'h01 : k_normal;
    end

    // tx_rst_n clears fifo_ready without a clock edge, so a word already
    // registered for that cycle is dropped here rather than offered to a
    // FIFO whose core side is in reset. The link leaves up in the same
    // cycle, which cuts the frame, and the peer replays after INIT.
    assign wr_en = wr_request & fifo_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_request      <= 1'b0;
            wr_en_last      <= 1'b0;
            wr_payload      <= 1'b0;
            wr_header       <= 1'b0;
            wr_last_payload <= 1'b0;
            wr_align        <= 1'b0;
            wr_carries      <= 1'b0;
        end else begin
            wr_request      <= cut_now ? cut_wr_en : write_normal;
            wr_en_last      <= wr_request;
            wr_payload      <= ~cut_now & (sel_rep_header | sel_rep_word | sel_q_head | sel_q_word);
            wr_header       <= ~cut_now & (sel_rep_header | sel_q_head);
            wr_last_payload <= ~cut_now & ((sel_rep_word & replay_last) | (sel_q_word & rd_last));
            wr_align        <= ctl_consume & ctl_is_align;
            wr_carries      <= cut_now ? cut_wr_en : (sel_abort | (sel_ctl & ~ctl_is_align) | sel_rep_header | sel_q_head);
        end
    end

    // ==================================================================
    // CRC-32 and trailer
    // ==================================================================

    // The CRC steps from the written word, so the trailer leaves one
    // cycle after word 30 at the earliest.
    wire [31:0] crc_seed = wr_header ? 32'hFFFFFFFF : crc_reg;
    wire [31:0] crc_step;

    crc32_word u_crc32 (
        .crc_in  (crc_seed),
        .data    (wr_data),
        .crc_out (crc_step)
    );

    always @(posedge clk) begin
        if (wr_payload)
            crc_reg <= crc_step;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            trailer_ready <= 1'b0;
        else if (cut_now | sel_trailer)
            trailer_ready <= 1'b0;
        else if (wr_last_payload)
            trailer_ready <= 1'b1;
    end

    // ==================================================================
    // Frame state
    // ==================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open   <= 1'b0;
            rep_active   <= 1'b0;
            new_active   <= 1'b0;
            new_reading  <= 1'b0;
            payload_done <= 1'b0;
        end else if (cut_now) begin
            frame_open   <= 1'b0;
            rep_active   <= 1'b0;
            new_active   <= 1'b0;
            new_reading  <= 1'b0;
            payload_done <= 1'b0;
        end else if (sel_trailer) begin
            frame_open   <= 1'b0;
            rep_active   <= 1'b0;
            new_active   <= 1'b0;
            payload_done <= 1'b0;
        end else begin
            if (start_go) begin
                new_active  <= 1'b1;
                new_reading <= 1'b1;
            end
            if (sel_rep_header) begin
                frame_open <= 1'b1;
                rep_active <= 1'b1;
            end
            if (sel_q_head)
                frame_open <= 1'b1;
            if (sel_rep_word & replay_last)
                payload_done <= 1'b1;
            if (sel_q_word & rd_last) begin
                payload_done <= 1'b1;
                new_reading  <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            queue_index <= 5'd0;
        else if (start_go)
            queue_index <= 5'd0;
        else if (store_valid)
            queue_index <= queue_index + 5'd1;
    end

    // A core reset may have cut a frame on the line, so the first word
    // after it is an ABORT. A receiver with no open frame ignores it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_owed <= 1'b1;
        end else if (replay_start) begin
            abort_owed <= ~room_any;
        end else if (leave_up) begin
            abort_owed <= (frame_open | abort_owed) & ~room_any;
        end else if (sel_abort) begin
            abort_owed <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_urgent <= 1'b0;
            replay_init   <= 1'b0;
        end else if (replay_start) begin
            replay_urgent <= 1'b1;
            replay_init   <= peer_init_valid | peer_init_ack_valid;
        end else if (~up | sel_urgent | ~replay_pending) begin
            replay_urgent <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            settle <= SETTLE;
        else if (~up | start_go | sel_trailer | cut_now)
            settle <= SETTLE;
        else if (settle != 3'd0)
            settle <= settle - 3'd1;
    end

    // queue port pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_start   <= 1'b0;
            rd_vc      <= 3'd0;
            rd_release <= 1'b0;
            rd_abort   <= 1'b0;
        end else begin
            rd_start   <= start_go;
            rd_release <= sel_trailer & new_active & ~cut_now;
            rd_abort   <= cut_now & new_active;
            if (start_go)
                rd_vc <= pick_vc;
        end
    end

    // ==================================================================
    // Control word bookkeeping
    // ==================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nack_request     <= 1'b0;
            init_ack_delay   <= 1'b0;
            init_ack_request <= 1'b0;
            ack_request      <= 1'b0;
            align_request    <= 1'b0;
            init_request     <= 1'b0;
            init_timer       <= 5'd0;
        end else begin
            // INIT_ACK waits two cycles so that it carries the numbers
            // that the INIT has just set
            init_ack_delay <= peer_init_valid;

            if (send_nack)
                nack_request <= 1'b1;
            else if (ctl_consume & ctl_is_nack)
                nack_request <= 1'b0;

            if (init_ack_delay)
                init_ack_request <= 1'b1;
            else if (ctl_consume & ctl_is_init_ack)
                init_ack_request <= 1'b0;

            if (send_ack)
                ack_request <= 1'b1;
            else if (ctl_consume & ctl_is_ack)
                ack_request <= 1'b0;

            if (init_wrap)
                align_request <= 1'b1;
            else if (ctl_consume & ctl_is_align)
                align_request <= 1'b0;

            if (init_wrap & initializing)
                init_request <= 1'b1;
            else if (up | (ctl_consume & ctl_is_init))
                init_request <= 1'b0;

            if (up)
                init_timer <= 5'd0;
            else
                init_timer <= init_timer + 5'd1;
        end
    end

    // Ack and credit last sent, taken from the written word, where
    // headers and control words hold them in the same bits. A word with
    // restart set does not count, since the peer ignores its fields.
    wire wr_restart = wr_k[0] & wr_data[24];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_ack    <= 8'd0;
            last_credit <= {CREDIT_BITS{1'b0}};
        end else if (wr_carries & fifo_ready & ~wr_restart) begin
            last_ack    <= wr_data[15:8];
            last_credit <= wr_data[32 +: CREDIT_BITS];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count  <= 8'd0;
            align_count <= 12'd0;
        end else begin
            if (wr_en)
                idle_count <= 8'd0;
            else if (idle_count != IDLE_DUE)
                idle_count <= idle_count + 8'd1;

            if (wr_align)
                align_count <= 12'd0;
            else if (wr_en & (align_count != 12'hFFF))
                align_count <= align_count + 12'd1;
        end
    end

    // ==================================================================
    // Counter pulses
    // ==================================================================

    reg count_new;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count_new <= 1'b0;
        else
            count_new <= sel_trailer & new_active & ~cut_now;
    end

    assign count = {2'b00, count_new, 2'b00, count_timeout, count_replay, count_nack, 5'b00000};

    // ==================================================================
    // Replay bound check
    // ==================================================================

    // peer_nack_valid stands in loop cycle 4, three cycles after the
    // elastic buffer read (checked in fsw). replay_age is the loop cycle
    // less 4 after a NACK started a replay, and in loop cycle 8 (age 4)
    // the first replayed word must be on wr_en. A newer replay start takes
    // the count over, and a link that is not up or a FIFO in reset ends
    // it. These registers only feed assert_replay_bound.
    reg  [2:0] replay_age;
    reg        wr_replay_head;

    wire nack_start   = peer_nack_valid & replay_start;
    wire link_steady  = up & fifo_ready;
    wire head_written = wr_en & wr_replay_head;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wr_replay_head <= 1'b0;
        else
            wr_replay_head <= sel_rep_header & ~cut_now;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            replay_age <= 3'd0;
        else if (~link_steady | leave_up)
            replay_age <= 3'd0;
        else if (nack_start)
            replay_age <= 3'd1;
        else if (replay_start | head_written | (replay_age == 3'd4))
            replay_age <= 3'd0;
        else if (replay_age != 3'd0)
            replay_age <= replay_age + 3'd1;
    end

    wire [7:0] write_select = {sel_abort, sel_urgent, sel_ctl, sel_trailer, sel_rep_word, sel_q_word, sel_rep_head, sel_q_head};

    // ==================================================================
    // Assertions
    // ==================================================================

    // The reset and link state only disable the checks here.
    /* verilator lint_off SYNCASYNCNET */

    assert_replay_bound : assert property (
        @(posedge clk) disable iff (!rst_n)
        (replay_age != 3'd4) || head_written || !fifo_ready
    );

    one_write_source : assert property (
        @(posedge clk) disable iff (!rst_n)
        (write_select & (write_select - 8'd1)) == 8'd0
    );

    replay_words_in_order : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(sel_rep_word && replay_first) && !(sel_rep_head && !replay_first)
    );

    no_write_without_room : assert property (
        @(posedge clk) disable iff (!rst_n)
        !wr_en || (free_count != 5'd0)
    );

    align_in_time : assert property (
        @(posedge clk) disable iff (!rst_n)
        align_count < 12'd4095
    );
    /* verilator lint_on SYNCASYNCNET */

endmodule
