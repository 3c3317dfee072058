// ------------------------------------------------------------------
// local_port.v  Local ingress, egress and configuration packets
// ------------------------------------------------------------------

module local_port #(
    parameter NUM_VC = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    // ingress pins
    input  wire                loc_in_valid,
    input  wire [63:0]         loc_in_data,
    input  wire                loc_in_last,
    output reg                 loc_in_ready,

    // egress pins
    output reg                 loc_out_valid,
    output reg  [63:0]         loc_out_data,
    output reg                 loc_out_last,
    input  wire                loc_out_ready,

    // route lookup
    output wire [5:0]          route_vcid,
    input  wire [1:0]          route_port,

    // queue writes
    output wire                wr_valid,
    output wire                wr_first,
    output wire [1:0]          wr_port,
    output wire [2:0]          wr_vc,
    output wire [63:0]         wr_data,
    output reg                 wr_commit,
    output reg                 wr_rewind,
    input  wire                wr_ready,
    input  wire [4*NUM_VC-1:0] promise_a,
    input  wire [4*NUM_VC-1:0] promise_b,

    // output link state and header time-out
    input  wire                link_up_a,
    input  wire                link_up_b,
    input  wire [15:0]         wait_limit,

    // queue L read port
    input  wire [NUM_VC-1:0]   frame_ready,
    output wire                rd_start,
    output wire [2:0]          rd_vc,
    output wire                rd_ready,
    input  wire                rd_valid,
    input  wire [63:0]         rd_data,
    input  wire                rd_last,
    output wire                rd_release,

    // register commands
    output reg                 reg_valid,
    output reg                 reg_write,
    output reg  [7:0]          reg_addr,
    output reg  [31:0]         reg_wdata,
    input  wire [31:0]         reg_rdata,

    // counter pulses, bit = offset from 8'hA0
    output wire [6:0]          count
);

    localparam integer VC_COUNT        = NUM_VC;
    localparam [2:0]   VC_LIMIT        = VC_COUNT[2:0];

    localparam [5:0]   CONFIG_VCID     = 6'd63;
    localparam [63:0]  HEADER_KEEP     = 64'h0000_0000_0700_003F;
    localparam [63:0]  RESPONSE_HEADER = 64'h0000_0000_0000_003F;

    localparam [2:0]   IN_HEADER       = 3'd0;
    localparam [2:0]   IN_BODY         = 3'd1;
    localparam [2:0]   IN_DISCARD      = 3'd2;
    localparam [2:0]   IN_CONFIG       = 3'd3;
    localparam [2:0]   IN_DRAIN        = 3'd4;

    localparam [1:0]   OUT_IDLE        = 2'd0;
    localparam [1:0]   OUT_QUEUE       = 2'd1;
    localparam [1:0]   OUT_CONFIG      = 2'd2;

    // ==================================================================
    // Ingress buffer
    // ==================================================================

    // Two entries, so that loc_in_ready can come from a flip-flop.
    reg         in_main_valid;
    reg         in_main_last;
    reg  [63:0] in_main_data;
    reg         in_spare_valid;
    reg         in_spare_last;
    reg  [63:0] in_spare_data;
    reg         expect_header;
    reg         header_wait;

    wire        accept        = loc_in_valid & loc_in_ready;
    wire        pop;
    wire        header_pop;
    wire        main_free     = ~in_main_valid | pop;
    wire        main_load     = main_free & (in_spare_valid | accept);
    wire        spare_load    = accept & (in_spare_valid | ~main_free);

    wire        spare_next    = main_free ? (in_spare_valid & accept) : (in_spare_valid | accept);
    wire        header_next   = (accept & expect_header) | (header_wait & ~header_pop);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_main_valid  <= 1'b0;
            in_main_last   <= 1'b0;
            in_spare_valid <= 1'b0;
            in_spare_last  <= 1'b0;
            expect_header  <= 1'b1;
            header_wait    <= 1'b0;
            loc_in_ready   <= 1'b0;
        end else begin
            if (main_free)
                in_main_valid <= in_spare_valid | accept;

            if (main_load)
                in_main_last <= in_spare_valid ? in_spare_last : loc_in_last;

            in_spare_valid <= spare_next;

            if (spare_load)
                in_spare_last <= loc_in_last;

            if (accept)
                expect_header <= loc_in_last;

            // a header waits alone until it is decided
            header_wait  <= header_next;
            loc_in_ready <= ~spare_next & ~header_next;
        end
    end

    wire gated_main_clk;
    wire gated_spare_clk;

    clk_gate u_gate_in_main (
        .clk         (clk),
        .enable      (main_load),
        .test_enable (scan_en),
        .gated_clk   (gated_main_clk)
    );

    clk_gate u_gate_in_spare (
        .clk         (clk),
        .enable      (spare_load),
        .test_enable (scan_en),
        .gated_clk   (gated_spare_clk)
    );

    always @(posedge gated_main_clk) begin
        in_main_data <= in_spare_valid ? in_spare_data : loc_in_data;
    end

    always @(posedge gated_spare_clk) begin
        in_spare_data <= loc_in_data;
    end

    // ==================================================================
    // Ingress frames
    // ==================================================================

    reg  [2:0] in_state;
    reg  [4:0] in_index;
    reg        route_known;
    reg  [1:0] route_value;
    reg  [2:0] vc_value;
    reg        command_valid;
    reg        cfg_busy;
    wire       cfg_issue_ok;

    // Header classification, with the route registered first. The lookup
    // waits for a configuration write still in flight, so that a frame
    // after a configuration packet sees the routes that it wrote.
    wire [2:0] header_vc      = in_main_data[26:24];
    wire       at_header      = (in_state == IN_HEADER) & in_main_valid;
    wire       header_lookup  = at_header & ~route_known & ~command_valid;
    wire       header_ready   = at_header & route_known;
    wire       is_config      = (in_main_data[5:0] == CONFIG_VCID);
    wire       is_queue       = ~is_config & ~route_value[1] & (vc_value < VC_LIMIT);
    wire       is_discard     = ~is_config & ~is_queue;

    // free local share of the destination region
    wire [31:0] promise_a_wide = {{(32 - 4*NUM_VC){1'b0}}, promise_a};
    wire [31:0] promise_b_wide = {{(32 - 4*NUM_VC){1'b0}}, promise_b};
    wire [3:0]  promise_dest   = route_value[0] ? promise_b_wide[4*vc_value +: 4] : promise_a_wide[4*vc_value +: 4];

    // The header waits out the end pulse of the frame before, so that
    // the queue shows that frame's commit in its promise.
    wire       settling       = wr_commit | wr_rewind;
    wire       share_free     = (promise_dest != 4'd0);
    wire       dest_up        = route_value[0] ? link_up_b : link_up_a;

    // A header held by a full share is discarded at once while its link
    // is not up, and after wait_limit cycles while it is, so that a
    // stalled link output cannot hold configuration packets and other
    // destinations behind it.
    reg  [15:0] wait_count;
    wire        wait_over   = (wait_count >= wait_limit);
    wire        header_held = header_ready & is_queue & ~share_free & ~settling;

    wire       header_send    = header_ready & is_queue & share_free & ~settling;
    wire       header_config  = header_ready & is_config & ~cfg_busy;
    wire       header_discard = header_ready & is_discard;
    wire       header_down    = header_held & ~dest_up;
    wire       header_expire  = header_held & dest_up & wait_over;
    wire       header_drop    = header_discard | header_down | header_expire;

    wire       body_valid     = (in_state == IN_BODY) & in_main_valid;
    wire       config_pop     = (in_state == IN_CONFIG) & in_main_valid & cfg_issue_ok;
    wire       drop_pop       = ((in_state == IN_DISCARD) | (in_state == IN_DRAIN)) & in_main_valid;

    assign wr_valid   = header_send | body_valid;
    assign wr_first   = (in_state == IN_HEADER);
    assign wr_port    = route_value;
    assign wr_vc      = vc_value;
    assign wr_data    = wr_first ? (in_main_data & HEADER_KEEP) : in_main_data;
    assign route_vcid = in_main_data[5:0];

    wire       queue_pop  = wr_valid & wr_ready;
    wire       body_pop   = queue_pop & ~wr_first;
    wire       send_pop   = queue_pop & wr_first;

    assign header_pop = send_pop | header_config | header_drop;
    assign pop        = header_pop | body_pop | config_pop | drop_pop;

    wire       full_length  = (in_index == 5'd30);
    wire       length_error = pop & in_main_last & (~full_length | (in_state == IN_DRAIN));
    wire       config_short = (header_config | config_pop) & in_main_last & ~full_length;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_state    <= IN_HEADER;
            in_index    <= 5'd0;
            route_known <= 1'b0;
            route_value <= 2'd3;
            vc_value    <= 3'd0;
            wr_commit   <= 1'b0;
            wr_rewind   <= 1'b0;
        end else begin
            if (header_lookup) begin
                route_known <= 1'b1;
                route_value <= route_port;
                vc_value    <= header_vc;
            end else if (header_pop) begin
                route_known <= 1'b0;
            end

            if (pop & in_main_last)
                in_index <= 5'd0;
            else if (pop & (in_index != 5'd31))
                in_index <= in_index + 5'd1;

            wr_commit <= body_pop & full_length;
            wr_rewind <= queue_pop & in_main_last & ~full_length;

            if (pop) begin
                if (in_main_last)
                    in_state <= IN_HEADER;
                else if (send_pop)
                    in_state <= IN_BODY;
                else if (header_config)
                    in_state <= IN_CONFIG;
                else if (header_drop)
                    in_state <= IN_DISCARD;
                else if (full_length & (in_state != IN_DISCARD))
                    in_state <= IN_DRAIN;
            end
        end
    end

    // header wait
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wait_count <= 16'd0;
        else if (~(header_ready & is_queue) | header_pop)
            wait_count <= 16'd0;
        else
            wait_count <= wait_count + 16'd1;
    end

    // ==================================================================
    // Configuration commands
    // ==================================================================

    // A command is issued only when the egress has room for its response
    // two cycles later, one command at a time.
    reg         cfg_request;
    reg         cfg_zero_fill;
    reg         command_none;
    reg  [31:0] command_high;
    reg         response_valid;
    reg         response_none;
    reg  [31:0] response_high;
    reg  [31:0] response_data;

    wire [1:0]  command_op   = in_main_data[63:62];
    wire        command_rw   = (command_op == 2'd1) | (command_op == 2'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_valid      <= 1'b0;
            reg_write      <= 1'b0;
            reg_addr       <= 8'd0;
            reg_wdata      <= 32'd0;
            command_valid  <= 1'b0;
            command_none   <= 1'b0;
            command_high   <= 32'd0;
            response_valid <= 1'b0;
            response_none  <= 1'b0;
            response_high  <= 32'd0;
            response_data  <= 32'd0;
        end else begin
            reg_valid      <= config_pop & command_rw;
            command_valid  <= config_pop;

            if (config_pop) begin
                reg_write    <= (command_op == 2'd1);
                reg_addr     <= in_main_data[39:32];
                reg_wdata    <= in_main_data[31:0];
                command_none <= ~command_rw;
                command_high <= in_main_data[63:32];
            end

            response_valid <= command_valid;

            if (command_valid) begin
                response_none <= command_none;
                response_high <= command_high;
                response_data <= reg_wdata;
            end
        end
    end

    // ==================================================================
    // Egress buffer
    // ==================================================================

    reg         out_spare_valid;
    reg         out_spare_last;
    reg         out_spare_queue;
    reg  [63:0] out_spare_data;
    reg         out_main_queue;

    wire        push;
    wire        push_last;
    wire        push_queue;
    wire [63:0] push_data;

    wire        out_free       = ~loc_out_valid | loc_out_ready;
    wire        out_main_load  = out_free & (out_spare_valid | push);
    wire        out_spare_load = push & (out_spare_valid | ~out_free);
    wire        upstream_ready = ~out_spare_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loc_out_valid   <= 1'b0;
            loc_out_last    <= 1'b0;
            out_main_queue  <= 1'b0;
            out_spare_valid <= 1'b0;
            out_spare_last  <= 1'b0;
            out_spare_queue <= 1'b0;
        end else begin
            if (out_free)
                loc_out_valid <= out_spare_valid | push;

            if (out_main_load) begin
                loc_out_last   <= out_spare_valid ? out_spare_last : push_last;
                out_main_queue <= out_spare_valid ? out_spare_queue : push_queue;
            end

            out_spare_valid <= out_free ? (out_spare_valid & push) : (out_spare_valid | push);

            if (out_spare_load) begin
                out_spare_last  <= push_last;
                out_spare_queue <= push_queue;
            end
        end
    end

    wire gated_out_main_clk;
    wire gated_out_spare_clk;

    clk_gate u_gate_out_main (
        .clk         (clk),
        .enable      (out_main_load),
        .test_enable (scan_en),
        .gated_clk   (gated_out_main_clk)
    );

    clk_gate u_gate_out_spare (
        .clk         (clk),
        .enable      (out_spare_load),
        .test_enable (scan_en),
        .gated_clk   (gated_out_spare_clk)
    );

    always @(posedge gated_out_main_clk) begin
        loc_out_data <= out_spare_valid ? out_spare_data : push_data;
    end

    always @(posedge gated_out_spare_clk) begin
        out_spare_data <= push_data;
    end

    // ==================================================================
    // Egress frames
    // ==================================================================

    reg  [1:0] out_state;
    reg  [4:0] response_count;
    reg  [2:0] last_vc;

    // round robin over the ready regions, starting after the last one served
    wire [7:0] ready_wide = {{(8 - NUM_VC){1'b0}}, frame_ready};
    reg        pick_found;
    reg  [2:0] pick_vc;
    reg  [3:0] candidate;
    integer    step;

    always @(*) begin
        pick_found = 1'b0;
        pick_vc    = 3'd0;
        for (step = NUM_VC; step >= 1; step = step - 1) begin
            candidate = {1'b0, last_vc} + step[3:0];
            if (candidate >= {1'b0, VC_LIMIT})
                candidate = candidate - {1'b0, VC_LIMIT};
            if (ready_wide[candidate[2:0]]) begin
                pick_found = 1'b1;
                pick_vc    = candidate[2:0];
            end
        end
    end

    wire       queue_push    = (out_state == OUT_QUEUE) & rd_valid & upstream_ready;
    wire       frame_done    = queue_push & rd_last;
    wire       choose        = (out_state == OUT_IDLE) | frame_done;
    wire       enter_config  = choose & cfg_request;

    assign rd_ready   = (out_state == OUT_QUEUE) & upstream_ready;
    assign rd_release = frame_done;
    assign rd_start   = choose & ~cfg_request & pick_found;
    assign rd_vc      = pick_vc;

    // response words: header, one per command, zero words after a short packet
    wire       in_config       = (out_state == OUT_CONFIG);
    wire       response_header = in_config & (response_count == 5'd0) & upstream_ready;
    wire       response_zero   = in_config & cfg_zero_fill & ~command_valid & ~response_valid & upstream_ready;
    wire       config_push     = response_header | response_valid | response_zero;
    wire       config_done     = config_push & (response_count == 5'd30);

    wire [63:0] response_word  = {response_high, (response_none ? response_data : reg_rdata)};

    assign push       = queue_push | config_push;
    assign push_last  = in_config ? (response_count == 5'd30) : rd_last;
    assign push_queue = ~in_config;
    assign push_data  = ~in_config ? rd_data : (response_valid ? response_word : (response_header ? RESPONSE_HEADER : 64'd0));

    assign cfg_issue_ok = in_config & (response_count != 5'd0) & ~command_valid & ~response_valid & upstream_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_state      <= OUT_IDLE;
            response_count <= 5'd0;
            last_vc        <= 3'd0;
            cfg_request    <= 1'b0;
            cfg_busy       <= 1'b0;
            cfg_zero_fill  <= 1'b0;
        end else begin
            if (enter_config)
                out_state <= OUT_CONFIG;
            else if (rd_start)
                out_state <= OUT_QUEUE;
            else if (frame_done | config_done)
                out_state <= OUT_IDLE;

            if (rd_start)
                last_vc <= pick_vc;

            if (enter_config)
                response_count <= 5'd0;
            else if (config_push)
                response_count <= response_count + 5'd1;

            if (header_config)
                cfg_request <= 1'b1;
            else if (enter_config)
                cfg_request <= 1'b0;

            if (header_config)
                cfg_busy <= 1'b1;
            else if (config_done)
                cfg_busy <= 1'b0;

            if (config_short)
                cfg_zero_fill <= 1'b1;
            else if (config_done)
                cfg_zero_fill <= 1'b0;
        end
    end

    // ==================================================================
    // Counters
    // ==================================================================

    wire delivered = loc_out_valid & loc_out_ready & loc_out_last & out_main_queue;

    assign count = {header_expire, header_down, header_config, delivered, length_error, header_discard, wr_commit};

    // ==================================================================
    // Assertions
    // ==================================================================

    /* verilator lint_off SYNCASYNCNET */

    ingress_room : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(accept && in_spare_valid && !main_free)
    );

    response_has_room : assert property (
        @(posedge clk) disable iff (!rst_n)
        !response_valid || upstream_ready
    );

    /* verilator lint_on SYNCASYNCNET */

endmodule
