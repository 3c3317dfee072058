// ------------------------------------------------------------------
// link_retry.v  Replay window, acknowledgment and replay reader
// ------------------------------------------------------------------

module link_retry #(
    parameter NUM_VC = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    // link_rx
    input  wire                peer_ack_valid,
    input  wire [7:0]          peer_ack,
    input  wire [4*NUM_VC-1:0] peer_credit,
    input  wire                peer_nack_valid,
    input  wire [7:0]          peer_nack,
    input  wire                peer_init_valid,
    input  wire                peer_init_ack_valid,
    input  wire [16:0]         peer_init_fields,
    output reg                 load_expected,
    output reg  [7:0]          load_value,

    // settings
    input  wire [15:0]         replay_timeout,

    // link_tx
    input  wire                link_up,
    input  wire                frame_cut,
    input  wire                new_start,
    input  wire [2:0]          new_vc,
    input  wire                new_open,
    input  wire                frame_done,
    input  wire                store_valid,
    input  wire [4:0]          store_index,
    input  wire [63:0]         store_data,
    input  wire                replay_take,
    output wire                replay_start,
    output reg                 replay_valid,
    output reg  [63:0]         replay_data,
    output reg                 replay_first,
    output reg                 replay_last,
    output wire                replay_pending,
    output reg                 window_full,
    output reg  [NUM_VC-1:0]   credit_ok,
    output reg  [7:0]          next_seq,
    output reg  [7:0]          base_seq,
    output reg                 restart,

    // counter pulses
    output reg                 count_nack,
    output reg                 count_replay,
    output reg                 count_timeout
);

    localparam CREDIT_BITS = 4 * NUM_VC;
    localparam [4:0] LAST_WORD = 5'd30;

    // ==================================================================
    // Sequence state
    // ==================================================================

    reg  [7:0]             send_seq;
    reg  [CREDIT_BITS-1:0] credit;

    // Window distances from base, kept as registers so that no path
    // subtracts two registers before it compares. At most 16 frames are
    // outstanding, and send stays within 16 of base (below it after an
    // ack that overtakes a replay), so 5 bits and 6 signed bits hold them.
    reg  [4:0] outstanding;
    reg  [5:0] send_offset;

    wire [4:0] nack_offset = peer_nack[4:0] - base_seq[4:0];
    wire [7:0] ack_offset  = peer_ack - base_seq;

    wire       ack_in_window  = (ack_offset[7:5] == 3'd0) & (ack_offset[4:0] <= outstanding);
    wire       send_behind    = send_offset[5] | (send_offset[4:0] > outstanding);

    // Range checks on the replay path compare the number with base, next
    // and send side by side, which is shallower than subtracting first.
    // The window wraps past 255 when base is above next or send.
    wire       window_whole = base_seq <= next_seq;
    wire       sent_whole   = base_seq <= send_seq;

    wire       nack_at_base    = peer_nack >= base_seq;
    wire       nack_to_next    = peer_nack <= next_seq;
    wire       nack_below_send = peer_nack < send_seq;
    wire       nack_in_window  = window_whole ? (nack_at_base & nack_to_next) : (nack_at_base | nack_to_next);
    wire       nack_before_send = sent_whole ? (nack_at_base & nack_below_send) : (nack_at_base | nack_below_send);

    // INIT and INIT_ACK fields
    wire       init_word     = peer_init_valid | peer_init_ack_valid;
    wire       init_restart  = peer_init_fields[16];
    wire [7:0] init_seq      = peer_init_fields[15:8];
    wire [7:0] init_ack      = peer_init_fields[7:0];
    wire [4:0] init_offset   = init_ack[4:0] - base_seq[4:0];
    wire       init_at_base   = init_ack >= base_seq;
    wire       init_to_next   = init_ack <= next_seq;
    wire       init_in_window = window_whole ? (init_at_base & init_to_next) : (init_at_base | init_to_next);

    // Send is past a target when the frame being sent, or the next one,
    // lies beyond it in the window.
    wire send_past_nack = ~send_behind & nack_before_send;
    wire send_past_base = ~send_behind & (send_offset != 6'd0);

    // NACK: taken as an ack first, then a replay if send is past it
    wire nack_event  = peer_nack_valid & link_up;
    wire nack_accept = nack_event & nack_in_window;
    wire nack_replay = nack_accept & send_past_nack;

    // Initialization rules, in order: adopt, peer restarted, plain.
    // While the own restart flag is set only an INIT_ACK after the guard
    // is applied. The flag clears only then, so a clear flag also means
    // that the guard has run out.
    reg  guard_done;
    reg  init_run;

    // Replays after INIT and INIT_ACK
    // While up, an INIT from a restarted peer always replays, and any
    // other INIT only when it opens a run of INITs. The peer repeats INIT
    // every 32 cycles until our INIT_ACK reaches it, and each repeat would
    // cut the frame again for a whole round trip. An INIT_ACK replays
    // only as it brings the link up. Every other INIT and INIT_ACK is an
    // ack word.
    wire init_opens     = peer_init_valid & link_up & (init_restart | ~init_run);
    wire init_brings_up = peer_init_ack_valid & ~link_up;

    wire adopt          = peer_init_ack_valid & restart & guard_done;
    wire adopt_numbers  = adopt & ~init_restart;
    wire init_from_base = (init_opens | init_brings_up) & ~restart & init_restart;
    wire init_plain     = (init_opens | init_brings_up) & ~restart & ~init_restart;
    wire init_ack_apply = init_plain & init_in_window;

    // An INIT or INIT_ACK restarts from base even when the frame being
    // sent is base itself, because the peer receiver has lost its frame
    // position. With nothing outstanding the start only cuts the frame.
    wire init_replay    = init_from_base | init_plain;

    // plain ack and credit, from headers and the other control words
    wire ack_event  = peer_ack_valid & link_up & ~peer_nack_valid & ~init_replay;
    wire ack_accept = ack_event & ack_in_window;

    // replay time-out
    reg  [15:0] timer;
    reg         timer_expired;
    reg  [7:0]  base_last;

    wire timeout_fire   = timer_expired & ~nack_event & ~init_word & ~ack_event;
    wire timeout_replay = timeout_fire & send_past_base;

    // Every replay target becomes the new base. A NACK selects on its
    // valid alone, so that its window compare only gates replay_start.
    wire [7:0] replay_target = nack_event ? peer_nack : (init_ack_apply ? init_ack : base_seq);

    // An INIT start with nothing outstanding only cuts the frame in
    // progress, and the reader stays idle.
    wire replay_has_frames = nack_event ? (peer_nack != next_seq)
                           : (init_ack_apply ? (init_ack != next_seq) : (outstanding != 5'd0));

    assign replay_start   = nack_replay | init_replay | timeout_replay;
    assign replay_pending = send_offset != {1'b0, outstanding};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            base_seq <= 8'd0;
        else if (adopt_numbers)
            base_seq <= init_ack;
        else if (nack_accept)
            base_seq <= peer_nack;
        else if (init_ack_apply)
            base_seq <= init_ack;
        else if (ack_accept)
            base_seq <= peer_ack;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credit <= {CREDIT_BITS{1'b0}};
        else if (adopt_numbers | init_ack_apply | nack_accept | ack_accept)
            credit <= peer_credit;
    end

    // reader state, declared here for the send update
    reg read_started;

    // A frame cut by a replay start is not counted, because link_tx
    // writes ABORT in place of its trailer.
    wire new_done   = frame_done & ~replay_pending;
    wire send_clamp = send_behind & ~read_started & ~frame_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            send_seq <= 8'd0;
        else if (replay_start)
            send_seq <= replay_target;
        else if (adopt_numbers)
            send_seq <= init_ack;
        else if (frame_done)
            send_seq <= send_seq + 8'd1;
        else if (send_clamp)
            send_seq <= base_seq;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            next_seq <= 8'd0;
        else if (adopt_numbers)
            next_seq <= init_ack;
        else if (new_done & ~replay_start)
            next_seq <= next_seq + 8'd1;
    end

    // Offsets follow base, next and send. Each base move is subtracted
    // on its own, and replay_start only picks the result at the end.
    wire [4:0] outstanding_nack = outstanding - nack_offset;
    wire [4:0] outstanding_init = outstanding - init_offset;
    wire [4:0] outstanding_ack  = outstanding - ack_offset[4:0];
    wire [5:0] send_offset_ack  = send_offset - {1'b0, ack_offset[4:0]};
    wire [5:0] send_offset_init = send_offset - {1'b0, init_offset};

    wire [4:0] moved_outstanding = nack_accept    ? outstanding_nack
                                 : init_ack_apply ? outstanding_init
                                 : ack_accept     ? outstanding_ack
                                 : outstanding;
    wire [5:0] moved_send_offset = init_ack_apply ? send_offset_init
                                 : ack_accept     ? send_offset_ack
                                 : send_offset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 5'd0;
            send_offset <= 6'd0;
        end else begin
            if (adopt_numbers)
                outstanding <= 5'd0;
            else if (replay_start)
                outstanding <= moved_outstanding;
            else
                outstanding <= moved_outstanding + {4'd0, new_done};

            if (adopt_numbers | replay_start | send_clamp)
                send_offset <= 6'd0;
            else
                send_offset <= moved_send_offset + {5'd0, frame_done};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            restart <= 1'b1;
        else if (adopt)
            restart <= 1'b0;
    end

    // A run of INITs ends at any other word with an ack, and INIT_ACK
    // words within it are replies to our own INITs. The peer's first
    // word after it comes up is the ABORT of its own replay, so a
    // second loss of alignment after that opens a new run.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            init_run <= 1'b0;
        else if (~link_up)
            init_run <= 1'b0;
        else if (peer_init_valid)
            init_run <= ~init_restart;
        else if (peer_ack_valid & ~peer_init_ack_valid)
            init_run <= 1'b0;
    end

    // Guard after a core reset
    // INIT and INIT_ACK words still on the line from before the reset
    // are ignored for 2,048 cycles, which is more than a round trip.
    reg [10:0] guard_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard_count <= 11'd0;
            guard_done  <= 1'b0;
        end else if (!guard_done) begin
            guard_count <= guard_count + 11'd1;
            guard_done  <= guard_count == 11'h7FF;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_expected <= 1'b0;
            load_value    <= 8'd0;
        end else begin
            load_expected <= adopt_numbers;
            if (adopt_numbers)
                load_value <= init_seq;
        end
    end

    // ==================================================================
    // Replay time-out
    // ==================================================================

    // The timer restarts one cycle after base moves, which is well
    // inside any useful time-out.
    wire timer_run   = link_up & (outstanding != 5'd0);
    wire timer_clear = ~timer_run | (base_seq != base_last) | replay_start | timeout_fire;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_last     <= 8'd0;
            timer         <= 16'd0;
            timer_expired <= 1'b0;
        end else begin
            base_last <= base_seq;
            if (timer_clear) begin
                timer         <= 16'd0;
                timer_expired <= 1'b0;
            end else begin
                if (timer != 16'hFFFF)
                    timer <= timer + 16'd1;
                timer_expired <= timer >= replay_timeout;
            end
        end
    end

    // ==================================================================
    // Replay reader
    // ==================================================================

    // Words issued and not yet taken by link_tx stand on the macro's
    // outputs (held) and in the output register (replay_*), at most two.
    reg        read_active;
    reg  [4:0] read_word;
    reg  [1:0] in_flight;
    reg        sram_enable;
    reg        sram_write;
    reg  [8:0] sram_addr;
    reg        sram_read;
    reg        sram_first;
    reg        sram_last;
    reg        held_valid;
    reg        held_first;
    reg        held_last;

    wire flush        = replay_start | frame_cut | ~link_up | adopt;
    wire restart_read = replay_start & link_up & replay_has_frames;
    wire capture      = held_valid & (~replay_valid | replay_take);
    wire issue_ready  = read_active & ((in_flight != 2'd2) | replay_take);
    wire issue        = issue_ready & ~flush;
    wire begin_frame  = ~read_started & replay_pending & ~send_behind & ~flush & ~frame_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_started <= 1'b0;
            read_active  <= 1'b0;
            read_word    <= 5'd0;
        end else if (flush) begin
            read_started <= restart_read;
            read_active  <= restart_read;
            read_word    <= 5'd1;
        end else if (frame_done) begin
            read_started <= 1'b0;
            read_active  <= 1'b0;
        end else if (begin_frame) begin
            read_started <= 1'b1;
            read_active  <= 1'b1;
            read_word    <= 5'd0;
        end else if (issue) begin
            read_word <= read_word + 5'd1;
            if (read_word == LAST_WORD)
                read_active <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_flight <= 2'd0;
        else if (flush)
            in_flight <= {1'b0, restart_read};
        else
            in_flight <= in_flight + {1'b0, issue} - {1'b0, replay_take};
    end

    // ==================================================================
    // Replay SRAM port
    // ==================================================================

    // A replay read wins over a store. The two meet only when a replay
    // cuts a new frame, whose words are not needed. The address needs no
    // hold while the macro is idle, so replay_start, the late signal,
    // drives only the outer select.
    wire [8:0] read_addr   = {send_seq[3:0], read_word};
    wire [8:0] store_addr  = {next_seq[3:0], store_index};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write  <= 1'b0;
            sram_addr   <= 9'd0;
            sram_read   <= 1'b0;
            sram_first  <= 1'b0;
            sram_last   <= 1'b0;
        end else begin
            sram_enable <= restart_read | issue | store_valid;
            sram_write  <= ~restart_read & ~issue & store_valid;
            sram_read   <= restart_read | issue;
            sram_addr   <= restart_read ? {replay_target[3:0], 5'd0} : (issue_ready ? read_addr : store_addr);
            sram_first  <= restart_read | (read_word == 5'd0);
            sram_last   <= ~restart_read & (read_word == LAST_WORD);
        end
    end

    // store_data is link_tx's wr_data register, loaded in the same edge
    // as the address above.
    wire [63:0] sram_rdata;

    sram_512x64 u_replay (
        .clk    (clk),
        .enable (sram_enable),
        .write  (sram_write),
        .addr   (sram_addr),
        .wdata  (store_data),
        .rdata  (sram_rdata)
    );

    // word on the macro outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_first <= 1'b0;
            held_last  <= 1'b0;
        end else begin
            held_valid <= ~flush & (sram_read | (held_valid & ~capture));
            if (sram_read) begin
                held_first <= sram_first;
                held_last  <= sram_last;
            end
        end
    end

    // Output register at the macro pins
    // It has no logic in front, so its load enable is a clock gate.
    wire replay_clk;

    clk_gate u_replay_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (replay_clk)
    );

    always @(posedge replay_clk) begin
        replay_data <= sram_rdata;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_valid <= 1'b0;
            replay_first <= 1'b0;
            replay_last  <= 1'b0;
        end else begin
            replay_valid <= ~flush & (capture | (replay_valid & ~replay_take));
            if (capture) begin
                replay_first <= held_first;
                replay_last  <= held_last;
            end
        end
    end

    // ==================================================================
    // Outstanding frames per VC
    // ==================================================================

    // Window slots hold frames base to next, plus the new frame being
    // sent. Counts lag the window by two cycles, which only delays a
    // credit that a moving base frees.
    reg  [47:0]       vc_table;
    reg  [15:0]       window_mask;
    wire [15:0]       window_mask_next;
    wire [NUM_VC-1:0] credit_ok_next;
    wire [4:0]        window_size = outstanding + {4'd0, new_open};

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
            localparam [3:0] SLOT = slot;
            wire [3:0] slot_offset = SLOT - base_seq[3:0];
            assign window_mask_next[slot] = {1'b0, slot_offset} < window_size;
        end
    endgenerate

    // written per slot, as in route_table
    integer table_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            vc_table <= 48'd0;
        else
            for (table_slot = 0; table_slot < 16; table_slot = table_slot + 1)
                if (new_start && !replay_start && next_seq[3:0] == table_slot[3:0])
                    vc_table[3*table_slot +: 3] <= new_vc;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_mask <= 16'd0;
        else
            window_mask <= window_mask_next;
    end

    genvar vc;
    generate
        for (vc = 0; vc < NUM_VC; vc = vc + 1) begin : g_vc
            localparam [2:0] VC_ID = vc;
            reg [4:0] count_sum;
            reg [4:0] count_held;
            integer   index;

            always @(*) begin
                count_sum = 5'd0;
                for (index = 0; index < 16; index = index + 1)
                    count_sum = count_sum + {4'd0, window_mask[index] & (vc_table[3*index +: 3] == VC_ID)};
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count_held <= 5'd0;
                else
                    count_held <= count_sum;
            end

            assign credit_ok_next[vc] = {1'b0, credit[4*vc +: 4]} > count_held;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credit_ok <= {NUM_VC{1'b0}};
        else
            credit_ok <= credit_ok_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_full <= 1'b0;
        else
            window_full <= outstanding[4];
    end

    // ==================================================================
    // Counter pulses
    // ==================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_nack    <= 1'b0;
            count_replay  <= 1'b0;
            count_timeout <= 1'b0;
        end else begin
            count_nack    <= nack_accept;
            count_replay  <= replay_start & replay_has_frames;
            count_timeout <= timeout_fire;
        end
    end

    // ==================================================================
    // Assertions
    // ==================================================================

    // The reset only disables the checks here, it is not a data input.
    /* verilator lint_off SYNCASYNCNET */

    window_at_most_16 : assert property (
        @(posedge clk) disable iff (!rst_n)
        outstanding <= 5'd16
    );

    offsets_follow_numbers : assert property (
        @(posedge clk) disable iff (!rst_n)
        ({3'd0, outstanding} == next_seq - base_seq) && ({{2{send_offset[5]}}, send_offset} == send_seq - base_seq)
    );

    reader_within_two : assert property (
        @(posedge clk) disable iff (!rst_n)
        in_flight <= 2'd2
    );

    held_word_not_lost : assert property (
        @(posedge clk) disable iff (!rst_n)
        flush || !(sram_read && held_valid && !capture)
    );

    restart_until_guard_done : assert property (
        @(posedge clk) disable iff (!rst_n)
        restart || guard_done
    );

    take_only_valid : assert property (
        @(posedge clk) disable iff (!rst_n)
        !replay_take || replay_valid
    );
    /* verilator lint_on SYNCASYNCNET */

endmodule
