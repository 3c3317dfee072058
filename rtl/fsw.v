// ------------------------------------------------------------------
// fsw.v  Frame switch top level
// ------------------------------------------------------------------

module fsw #(
    parameter NUM_VC = 2
) (
    // receive lanes
    input  wire        rx_clk0,
    input  wire        rx_rst_n0,
    input  wire [15:0] rx_data0,
    input  wire [1:0]  rx_k0,
    input  wire        rx_clk1,
    input  wire        rx_rst_n1,
    input  wire [15:0] rx_data1,
    input  wire [1:0]  rx_k1,
    input  wire        rx_clk2,
    input  wire        rx_rst_n2,
    input  wire [15:0] rx_data2,
    input  wire [1:0]  rx_k2,
    input  wire        rx_clk3,
    input  wire        rx_rst_n3,
    input  wire [15:0] rx_data3,
    input  wire [1:0]  rx_k3,

    // transmit lanes
    input  wire        tx_clk,
    input  wire        tx_rst_n,
    output wire [15:0] tx_data0,
    output wire [1:0]  tx_k0,
    output wire [15:0] tx_data1,
    output wire [1:0]  tx_k1,
    output wire [15:0] tx_data2,
    output wire [1:0]  tx_k2,
    output wire [15:0] tx_data3,
    output wire [1:0]  tx_k3,

    // core clock and local port
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        loc_in_valid,
    input  wire [63:0] loc_in_data,
    input  wire        loc_in_last,
    output wire        loc_in_ready,
    output wire        loc_out_valid,
    output wire [63:0] loc_out_data,
    output wire        loc_out_last,
    input  wire        loc_out_ready,

    // test
    input  wire        scan_clk,
    input  wire        scan_en,
    input  wire        test_mode,
    // scan_in joins the chains when they are stitched in the layout
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    // ==================================================================
    // Clock roots
    // ==================================================================

    wire core_root_clk;
    wire rx_root_clk0;
    wire rx_root_clk1;
    wire rx_root_clk2;
    wire rx_root_clk3;
    wire tx_root_clk;

    clk_mux u_clk_mux_core (
        .clk_func (core_clk),
        .clk_test (scan_clk),
        .select   (test_mode),
        .clk_out  (core_root_clk)
    );

    clk_mux u_clk_mux_rx0 (
        .clk_func (rx_clk0),
        .clk_test (scan_clk),
        .select   (test_mode),
        .clk_out  (rx_root_clk0)
    );

    clk_mux u_clk_mux_rx1 (
        .clk_func (rx_clk1),
        .clk_test (scan_clk),
        .select   (test_mode),
        .clk_out  (rx_root_clk1)
    );

    clk_mux u_clk_mux_rx2 (
        .clk_func (rx_clk2),
        .clk_test (scan_clk),
        .select   (test_mode),
        .clk_out  (rx_root_clk2)
    );

    clk_mux u_clk_mux_rx3 (
        .clk_func (rx_clk3),
        .clk_test (scan_clk),
        .select   (test_mode),
        .clk_out  (rx_root_clk3)
    );

    clk_mux u_clk_mux_tx (
        .clk_func (tx_clk),
        .clk_test (scan_clk),
        .select   (test_mode),
        .clk_out  (tx_root_clk)
    );

    // ==================================================================
    // Resets
    // ==================================================================

    // Each crossing side is cleared by the reset of either domain, so the
    // lane and transmit resets include core_rst_n.
    wire       core_rst_sync_n;
    wire [3:0] lane_raw_rst_n;
    wire [3:0] lane_rx_rst_n;
    wire [3:0] lane_core_rst_n;
    wire       tx_raw_rst_n;
    wire       tx_rst_sync_n;
    wire       tx_core_rst_n;

    assign lane_raw_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0} & {4{core_rst_n}};
    assign tx_raw_rst_n   = tx_rst_n & core_rst_n;

    rst_sync u_rst_core (
        .clk       (core_root_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    rst_sync u_rst_lane_rx0 (
        .clk       (rx_root_clk0),
        .rst_in_n  (lane_raw_rst_n[0]),
        .test_mode (test_mode),
        .rst_out_n (lane_rx_rst_n[0])
    );

    rst_sync u_rst_lane_core0 (
        .clk       (core_root_clk),
        .rst_in_n  (lane_raw_rst_n[0]),
        .test_mode (test_mode),
        .rst_out_n (lane_core_rst_n[0])
    );

    rst_sync u_rst_lane_rx1 (
        .clk       (rx_root_clk1),
        .rst_in_n  (lane_raw_rst_n[1]),
        .test_mode (test_mode),
        .rst_out_n (lane_rx_rst_n[1])
    );

    rst_sync u_rst_lane_core1 (
        .clk       (core_root_clk),
        .rst_in_n  (lane_raw_rst_n[1]),
        .test_mode (test_mode),
        .rst_out_n (lane_core_rst_n[1])
    );

    rst_sync u_rst_lane_rx2 (
        .clk       (rx_root_clk2),
        .rst_in_n  (lane_raw_rst_n[2]),
        .test_mode (test_mode),
        .rst_out_n (lane_rx_rst_n[2])
    );

    rst_sync u_rst_lane_core2 (
        .clk       (core_root_clk),
        .rst_in_n  (lane_raw_rst_n[2]),
        .test_mode (test_mode),
        .rst_out_n (lane_core_rst_n[2])
    );

    rst_sync u_rst_lane_rx3 (
        .clk       (rx_root_clk3),
        .rst_in_n  (lane_raw_rst_n[3]),
        .test_mode (test_mode),
        .rst_out_n (lane_rx_rst_n[3])
    );

    rst_sync u_rst_lane_core3 (
        .clk       (core_root_clk),
        .rst_in_n  (lane_raw_rst_n[3]),
        .test_mode (test_mode),
        .rst_out_n (lane_core_rst_n[3])
    );

    rst_sync u_rst_tx (
        .clk       (tx_root_clk),
        .rst_in_n  (tx_raw_rst_n),
        .test_mode (test_mode),
        .rst_out_n (tx_rst_sync_n)
    );

    rst_sync u_rst_tx_core (
        .clk       (core_root_clk),
        .rst_in_n  (tx_raw_rst_n),
        .test_mode (test_mode),
        .rst_out_n (tx_core_rst_n)
    );

    // ==================================================================
    // Nets
    // ==================================================================

    // lanes
    wire [35:0] lane_entry0;
    wire [35:0] lane_entry1;
    wire [35:0] lane_entry2;
    wire [35:0] lane_entry3;
    wire [4:0]  lane_count0;
    wire [4:0]  lane_count1;
    wire [4:0]  lane_count2;
    wire [4:0]  lane_count3;
    wire [3:0]  lane_align;
    wire [3:0]  lane_read;
    wire [3:0]  lane_ready;
    wire [3:0]  lane_overrun;

    // link A
    wire                a_word_valid;
    wire [63:0]         a_word_data;
    wire [7:0]          a_word_k;
    wire                a_aligned;
    wire                a_align_lost;
    wire                a_eb_read;

    wire [5:0]          a_route_vcid;
    wire [1:0]          a_route_port;
    wire [4*NUM_VC-1:0] a_promise_cross;
    wire [4*NUM_VC-1:0] a_promise_local;
    wire                a_wr_valid;
    wire                a_wr_first;
    wire [1:0]          a_wr_port;
    wire [2:0]          a_wr_vc;
    wire [63:0]         a_wr_data;
    wire                a_wr_commit;
    wire                a_wr_rewind;

    wire [7:0]          a_expected;
    wire [4*NUM_VC-1:0] a_credit_out;
    wire                a_send_nack;
    wire                a_send_ack;
    wire                a_peer_ack_valid;
    wire [7:0]          a_peer_ack;
    wire [4*NUM_VC-1:0] a_peer_credit;
    wire                a_peer_nack_valid;
    wire [7:0]          a_peer_nack;
    wire                a_peer_init_valid;
    wire                a_peer_init_ack_valid;
    wire [16:0]         a_peer_init_fields;
    wire                a_link_up;
    wire                a_load_expected;
    wire [7:0]          a_load_value;
    wire [12:0]         a_rx_count;

    wire                a_frame_cut;
    wire                a_new_start;
    wire [2:0]          a_new_vc;
    wire                a_new_open;
    wire                a_frame_done;
    wire                a_store_valid;
    wire [4:0]          a_store_index;
    wire                a_replay_take;
    wire                a_replay_start;
    wire                a_replay_valid;
    wire [63:0]         a_replay_data;
    wire                a_replay_first;
    wire                a_replay_last;
    wire                a_replay_pending;
    wire                a_window_full;
    wire [NUM_VC-1:0]   a_credit_ok;
    wire [7:0]          a_next_seq;
    wire [7:0]          a_base_seq;
    wire                a_restart;
    wire                a_count_nack;
    wire                a_count_replay;
    wire                a_count_timeout;

    wire [1:0]          a_state;
    wire [12:0]         a_tx_count;
    wire [3*NUM_VC-1:0] a_priority;
    wire [8*NUM_VC-1:0] a_weight;

    wire [NUM_VC-1:0]   a_frame_ready;
    wire                a_rd_start;
    wire [2:0]          a_rd_vc;
    wire                a_rd_ready;
    wire                a_rd_valid;
    wire [63:0]         a_rd_data;
    wire                a_rd_last;
    wire                a_rd_release;
    wire                a_rd_abort;

    wire                a_fifo_wr_en;
    wire [63:0]         a_fifo_wr_data;
    wire [7:0]          a_fifo_wr_k;
    wire [4:0]          a_free_count;
    wire                a_fifo_ready;

    // link B
    wire                b_word_valid;
    wire [63:0]         b_word_data;
    wire [7:0]          b_word_k;
    wire                b_aligned;
    wire                b_align_lost;
    wire                b_eb_read;

    wire [5:0]          b_route_vcid;
    wire [1:0]          b_route_port;
    wire [4*NUM_VC-1:0] b_promise_cross;
    wire [4*NUM_VC-1:0] b_promise_local;
    wire                b_wr_valid;
    wire                b_wr_first;
    wire [1:0]          b_wr_port;
    wire [2:0]          b_wr_vc;
    wire [63:0]         b_wr_data;
    wire                b_wr_commit;
    wire                b_wr_rewind;

    wire [7:0]          b_expected;
    wire [4*NUM_VC-1:0] b_credit_out;
    wire                b_send_nack;
    wire                b_send_ack;
    wire                b_peer_ack_valid;
    wire [7:0]          b_peer_ack;
    wire [4*NUM_VC-1:0] b_peer_credit;
    wire                b_peer_nack_valid;
    wire [7:0]          b_peer_nack;
    wire                b_peer_init_valid;
    wire                b_peer_init_ack_valid;
    wire [16:0]         b_peer_init_fields;
    wire                b_link_up;
    wire                b_load_expected;
    wire [7:0]          b_load_value;
    wire [12:0]         b_rx_count;

    wire                b_frame_cut;
    wire                b_new_start;
    wire [2:0]          b_new_vc;
    wire                b_new_open;
    wire                b_frame_done;
    wire                b_store_valid;
    wire [4:0]          b_store_index;
    wire                b_replay_take;
    wire                b_replay_start;
    wire                b_replay_valid;
    wire [63:0]         b_replay_data;
    wire                b_replay_first;
    wire                b_replay_last;
    wire                b_replay_pending;
    wire                b_window_full;
    wire [NUM_VC-1:0]   b_credit_ok;
    wire [7:0]          b_next_seq;
    wire [7:0]          b_base_seq;
    wire                b_restart;
    wire                b_count_nack;
    wire                b_count_replay;
    wire                b_count_timeout;

    wire [1:0]          b_state;
    wire [12:0]         b_tx_count;
    wire [3*NUM_VC-1:0] b_priority;
    wire [8*NUM_VC-1:0] b_weight;

    wire [NUM_VC-1:0]   b_frame_ready;
    wire                b_rd_start;
    wire [2:0]          b_rd_vc;
    wire                b_rd_ready;
    wire                b_rd_valid;
    wire [63:0]         b_rd_data;
    wire                b_rd_last;
    wire                b_rd_release;
    wire                b_rd_abort;

    wire                b_fifo_wr_en;
    wire [63:0]         b_fifo_wr_data;
    wire [7:0]          b_fifo_wr_k;
    wire [4:0]          b_free_count;
    wire                b_fifo_ready;

    // local port
    wire [5:0]          local_route_vcid;
    wire [1:0]          local_route_port;
    wire                local_wr_valid;
    wire                local_wr_first;
    wire [1:0]          local_wr_port;
    wire [2:0]          local_wr_vc;
    wire [63:0]         local_wr_data;
    wire                local_wr_commit;
    wire                local_wr_rewind;
    wire                local_wr_ready;
    wire [4*NUM_VC-1:0] local_promise_a;
    wire [4*NUM_VC-1:0] local_promise_b;
    wire [NUM_VC-1:0]   local_frame_ready;
    wire                local_rd_start;
    wire [2:0]          local_rd_vc;
    wire                local_rd_ready;
    wire                local_rd_valid;
    wire [63:0]         local_rd_data;
    wire                local_rd_last;
    wire                local_rd_release;
    wire [6:0]          local_count;

    // queue sources
    wire                qa_src0_valid;
    wire                qa_src0_first;
    wire [2:0]          qa_src0_vc;
    wire [63:0]         qa_src0_data;
    wire                qa_src0_commit;
    wire                qa_src0_rewind;
    wire                qa_src1_valid;
    wire                qa_src1_first;
    wire [2:0]          qa_src1_vc;
    wire [63:0]         qa_src1_data;
    wire                qa_src1_commit;
    wire                qa_src1_rewind;
    wire                qa_src1_ready;
    wire [4*NUM_VC-1:0] qa_promise0;
    wire [4*NUM_VC-1:0] qa_promise1;

    wire                qb_src0_valid;
    wire                qb_src0_first;
    wire [2:0]          qb_src0_vc;
    wire [63:0]         qb_src0_data;
    wire                qb_src0_commit;
    wire                qb_src0_rewind;
    wire                qb_src1_valid;
    wire                qb_src1_first;
    wire [2:0]          qb_src1_vc;
    wire [63:0]         qb_src1_data;
    wire                qb_src1_commit;
    wire                qb_src1_rewind;
    wire                qb_src1_ready;
    wire [4*NUM_VC-1:0] qb_promise0;
    wire [4*NUM_VC-1:0] qb_promise1;

    wire                ql_src0_valid;
    wire                ql_src0_first;
    wire [2:0]          ql_src0_vc;
    wire [63:0]         ql_src0_data;
    wire                ql_src0_commit;
    wire                ql_src0_rewind;
    wire                ql_src1_valid;
    wire                ql_src1_first;
    wire [2:0]          ql_src1_vc;
    wire [63:0]         ql_src1_data;
    wire                ql_src1_commit;
    wire                ql_src1_rewind;
    wire [4*NUM_VC-1:0] ql_promise0;
    wire [4*NUM_VC-1:0] ql_promise1;

    // Outputs that no reader needs: the readers count words themselves,
    // and queue L takes every word of its two link sources.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]          qa_rd_index;
    wire [4:0]          qb_rd_index;
    wire [4:0]          ql_rd_index;
    wire                ql_src1_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    // settings and registers
    wire [15:0] replay_timeout;
    wire        reg_valid;
    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;
    wire        route_wr_en;
    wire [5:0]  route_wr_vcid;
    wire [1:0]  route_wr_port;
    wire [5:0]  route_rd_vcid;
    wire [1:0]  route_rd_port;

    // ==================================================================
    // Lanes
    // ==================================================================

    lane_rx u_lane_rx0 (
        .rx_clk     (rx_root_clk0),
        .rx_rst_n   (lane_rx_rst_n[0]),
        .rx_data    (rx_data0),
        .rx_k       (rx_k0),
        .core_clk   (core_root_clk),
        .core_rst_n (lane_core_rst_n[0]),
        .rd_entry   (lane_entry0),
        .rd_align   (lane_align[0]),
        .rd_count   (lane_count0),
        .rd_en      (lane_read[0]),
        .lane_ready (lane_ready[0]),
        .overrun    (lane_overrun[0])
    );

    lane_rx u_lane_rx1 (
        .rx_clk     (rx_root_clk1),
        .rx_rst_n   (lane_rx_rst_n[1]),
        .rx_data    (rx_data1),
        .rx_k       (rx_k1),
        .core_clk   (core_root_clk),
        .core_rst_n (lane_core_rst_n[1]),
        .rd_entry   (lane_entry1),
        .rd_align   (lane_align[1]),
        .rd_count   (lane_count1),
        .rd_en      (lane_read[1]),
        .lane_ready (lane_ready[1]),
        .overrun    (lane_overrun[1])
    );

    lane_rx u_lane_rx2 (
        .rx_clk     (rx_root_clk2),
        .rx_rst_n   (lane_rx_rst_n[2]),
        .rx_data    (rx_data2),
        .rx_k       (rx_k2),
        .core_clk   (core_root_clk),
        .core_rst_n (lane_core_rst_n[2]),
        .rd_entry   (lane_entry2),
        .rd_align   (lane_align[2]),
        .rd_count   (lane_count2),
        .rd_en      (lane_read[2]),
        .lane_ready (lane_ready[2]),
        .overrun    (lane_overrun[2])
    );

    lane_rx u_lane_rx3 (
        .rx_clk     (rx_root_clk3),
        .rx_rst_n   (lane_rx_rst_n[3]),
        .rx_data    (rx_data3),
        .rx_k       (rx_k3),
        .core_clk   (core_root_clk),
        .core_rst_n (lane_core_rst_n[3]),
        .rd_entry   (lane_entry3),
        .rd_align   (lane_align[3]),
        .rd_count   (lane_count3),
        .rd_en      (lane_read[3]),
        .lane_ready (lane_ready[3]),
        .overrun    (lane_overrun[3])
    );

    lane_align u_align_a (
        .clk         (core_root_clk),
        .rst_n       (core_rst_sync_n),
        .rd_entry0   (lane_entry0),
        .rd_align0   (lane_align[0]),
        .rd_count0   (lane_count0),
        .rd_en0      (lane_read[0]),
        .lane_ready0 (lane_ready[0]),
        .overrun0    (lane_overrun[0]),
        .rd_entry1   (lane_entry1),
        .rd_align1   (lane_align[1]),
        .rd_count1   (lane_count1),
        .rd_en1      (lane_read[1]),
        .lane_ready1 (lane_ready[1]),
        .overrun1    (lane_overrun[1]),
        .word_valid  (a_word_valid),
        .word_data   (a_word_data),
        .word_k      (a_word_k),
        .aligned     (a_aligned),
        .align_lost  (a_align_lost),
        .eb_read     (a_eb_read)
    );

    lane_align u_align_b (
        .clk         (core_root_clk),
        .rst_n       (core_rst_sync_n),
        .rd_entry0   (lane_entry2),
        .rd_align0   (lane_align[2]),
        .rd_count0   (lane_count2),
        .rd_en0      (lane_read[2]),
        .lane_ready0 (lane_ready[2]),
        .overrun0    (lane_overrun[2]),
        .rd_entry1   (lane_entry3),
        .rd_align1   (lane_align[3]),
        .rd_count1   (lane_count3),
        .rd_en1      (lane_read[3]),
        .lane_ready1 (lane_ready[3]),
        .overrun1    (lane_overrun[3]),
        .word_valid  (b_word_valid),
        .word_data   (b_word_data),
        .word_k      (b_word_k),
        .aligned     (b_aligned),
        .align_lost  (b_align_lost),
        .eb_read     (b_eb_read)
    );

    // ==================================================================
    // Links
    // ==================================================================

    // ------------------------------------------------------------------
    // Link A
    // ------------------------------------------------------------------

    link_rx #(
        .NUM_VC (NUM_VC),
        .LINK   (0)
    ) u_rx_a (
        .clk                 (core_root_clk),
        .rst_n               (core_rst_sync_n),
        .word_valid          (a_word_valid),
        .word_data           (a_word_data),
        .word_k              (a_word_k),
        .aligned             (a_aligned),
        .align_lost          (a_align_lost),
        .route_vcid          (a_route_vcid),
        .route_port          (a_route_port),
        .promise_cross       (a_promise_cross),
        .promise_local       (a_promise_local),
        .wr_valid            (a_wr_valid),
        .wr_first            (a_wr_first),
        .wr_port             (a_wr_port),
        .wr_vc               (a_wr_vc),
        .wr_data             (a_wr_data),
        .wr_commit           (a_wr_commit),
        .wr_rewind           (a_wr_rewind),
        .expected            (a_expected),
        .credit_out          (a_credit_out),
        .send_nack           (a_send_nack),
        .send_ack            (a_send_ack),
        .peer_ack_valid      (a_peer_ack_valid),
        .peer_ack            (a_peer_ack),
        .peer_credit         (a_peer_credit),
        .peer_nack_valid     (a_peer_nack_valid),
        .peer_nack           (a_peer_nack),
        .peer_init_valid     (a_peer_init_valid),
        .peer_init_ack_valid (a_peer_init_ack_valid),
        .peer_init_fields    (a_peer_init_fields),
        .link_up             (a_link_up),
        .load_expected       (a_load_expected),
        .load_value          (a_load_value),
        .count               (a_rx_count)
    );

    link_retry #(
        .NUM_VC (NUM_VC)
    ) u_link_a (
        .clk                 (core_root_clk),
        .rst_n               (core_rst_sync_n),
        .scan_en             (scan_en),
        .peer_ack_valid      (a_peer_ack_valid),
        .peer_ack            (a_peer_ack),
        .peer_credit         (a_peer_credit),
        .peer_nack_valid     (a_peer_nack_valid),
        .peer_nack           (a_peer_nack),
        .peer_init_valid     (a_peer_init_valid),
        .peer_init_ack_valid (a_peer_init_ack_valid),
        .peer_init_fields    (a_peer_init_fields),
        .load_expected       (a_load_expected),
        .load_value          (a_load_value),
        .replay_timeout      (replay_timeout),
        .link_up             (a_link_up),
        .frame_cut           (a_frame_cut),
        .new_start           (a_new_start),
        .new_vc              (a_new_vc),
        .new_open            (a_new_open),
        .frame_done          (a_frame_done),
        .store_valid         (a_store_valid),
        .store_index         (a_store_index),
        .store_data          (a_fifo_wr_data),
        .replay_take         (a_replay_take),
        .replay_start        (a_replay_start),
        .replay_valid        (a_replay_valid),
        .replay_data         (a_replay_data),
        .replay_first        (a_replay_first),
        .replay_last         (a_replay_last),
        .replay_pending      (a_replay_pending),
        .window_full         (a_window_full),
        .credit_ok           (a_credit_ok),
        .next_seq            (a_next_seq),
        .base_seq            (a_base_seq),
        .restart             (a_restart),
        .count_nack          (a_count_nack),
        .count_replay        (a_count_replay),
        .count_timeout       (a_count_timeout)
    );

    link_tx #(
        .NUM_VC (NUM_VC)
    ) u_tx_a (
        .clk                 (core_root_clk),
        .rst_n               (core_rst_sync_n),
        .aligned             (a_aligned),
        .fifo_ready          (a_fifo_ready),
        .state               (a_state),
        .link_up             (a_link_up),
        .expected            (a_expected),
        .credit_out          (a_credit_out),
        .send_nack           (a_send_nack),
        .send_ack            (a_send_ack),
        .peer_nack_valid     (a_peer_nack_valid),
        .peer_init_valid     (a_peer_init_valid),
        .peer_init_ack_valid (a_peer_init_ack_valid),
        .frame_ready         (a_frame_ready),
        .rd_start            (a_rd_start),
        .rd_vc               (a_rd_vc),
        .rd_ready            (a_rd_ready),
        .rd_valid            (a_rd_valid),
        .rd_data             (a_rd_data),
        .rd_last             (a_rd_last),
        .rd_release          (a_rd_release),
        .rd_abort            (a_rd_abort),
        .wr_en               (a_fifo_wr_en),
        .wr_data             (a_fifo_wr_data),
        .wr_k                (a_fifo_wr_k),
        .free_count          (a_free_count),
        .replay_start        (a_replay_start),
        .replay_valid        (a_replay_valid),
        .replay_data         (a_replay_data),
        .replay_first        (a_replay_first),
        .replay_last         (a_replay_last),
        .replay_pending      (a_replay_pending),
        .window_full         (a_window_full),
        .credit_ok           (a_credit_ok),
        .next_seq            (a_next_seq),
        .base_seq            (a_base_seq),
        .restart             (a_restart),
        .count_nack          (a_count_nack),
        .count_replay        (a_count_replay),
        .count_timeout       (a_count_timeout),
        .replay_take         (a_replay_take),
        .frame_cut           (a_frame_cut),
        .new_start           (a_new_start),
        .new_vc              (a_new_vc),
        .new_open            (a_new_open),
        .frame_done          (a_frame_done),
        .store_valid         (a_store_valid),
        .store_index         (a_store_index),
        .vc_priority         (a_priority),
        .vc_weight           (a_weight),
        .count               (a_tx_count)
    );

    tx_fifo u_tx_fifo_a (
        .core_clk   (core_root_clk),
        .core_rst_n (tx_core_rst_n),
        .wr_en      (a_fifo_wr_en),
        .wr_data    (a_fifo_wr_data),
        .wr_k       (a_fifo_wr_k),
        .free_count (a_free_count),
        .fifo_ready (a_fifo_ready),
        .tx_clk     (tx_root_clk),
        .tx_rst_n   (tx_rst_sync_n),
        .tx_data0   (tx_data0),
        .tx_k0      (tx_k0),
        .tx_data1   (tx_data1),
        .tx_k1      (tx_k1)
    );

    // ------------------------------------------------------------------
    // Link B
    // ------------------------------------------------------------------

    link_rx #(
        .NUM_VC (NUM_VC),
        .LINK   (1)
    ) u_rx_b (
        .clk                 (core_root_clk),
        .rst_n               (core_rst_sync_n),
        .word_valid          (b_word_valid),
        .word_data           (b_word_data),
        .word_k              (b_word_k),
        .aligned             (b_aligned),
        .align_lost          (b_align_lost),
        .route_vcid          (b_route_vcid),
        .route_port          (b_route_port),
        .promise_cross       (b_promise_cross),
        .promise_local       (b_promise_local),
        .wr_valid            (b_wr_valid),
        .wr_first            (b_wr_first),
        .wr_port             (b_wr_port),
        .wr_vc               (b_wr_vc),
        .wr_data             (b_wr_data),
        .wr_commit           (b_wr_commit),
        .wr_rewind           (b_wr_rewind),
        .expected            (b_expected),
        .credit_out          (b_credit_out),
        .send_nack           (b_send_nack),
        .send_ack            (b_send_ack),
        .peer_ack_valid      (b_peer_ack_valid),
        .peer_ack            (b_peer_ack),
        .peer_credit         (b_peer_credit),
        .peer_nack_valid     (b_peer_nack_valid),
        .peer_nack           (b_peer_nack),
        .peer_init_valid     (b_peer_init_valid),
        .peer_init_ack_valid (b_peer_init_ack_valid),
        .peer_init_fields    (b_peer_init_fields),
        .link_up             (b_link_up),
        .load_expected       (b_load_expected),
        .load_value          (b_load_value),
        .count               (b_rx_count)
    );

    link_retry #(
        .NUM_VC (NUM_VC)
    ) u_link_b (
        .clk                 (core_root_clk),
        .rst_n               (core_rst_sync_n),
        .scan_en             (scan_en),
        .peer_ack_valid      (b_peer_ack_valid),
        .peer_ack            (b_peer_ack),
        .peer_credit         (b_peer_credit),
        .peer_nack_valid     (b_peer_nack_valid),
        .peer_nack           (b_peer_nack),
        .peer_init_valid     (b_peer_init_valid),
        .peer_init_ack_valid (b_peer_init_ack_valid),
        .peer_init_fields    (b_peer_init_fields),
        .load_expected       (b_load_expected),
        .load_value          (b_load_value),
        .replay_timeout      (replay_timeout),
        .link_up             (b_link_up),
        .frame_cut           (b_frame_cut),
        .new_start           (b_new_start),
        .new_vc              (b_new_vc),
        .new_open            (b_new_open),
        .frame_done          (b_frame_done),
        .store_valid         (b_store_valid),
        .store_index         (b_store_index),
        .store_data          (b_fifo_wr_data),
        .replay_take         (b_replay_take),
        .replay_start        (b_replay_start),
        .replay_valid        (b_replay_valid),
        .replay_data         (b_replay_data),
        .replay_first        (b_replay_first),
        .replay_last         (b_replay_last),
        .replay_pending      (b_replay_pending),
        .window_full         (b_window_full),
        .credit_ok           (b_credit_ok),
        .next_seq            (b_next_seq),
        .base_seq            (b_base_seq),
        .restart             (b_restart),
        .count_nack          (b_count_nack),
        .count_replay        (b_count_replay),
        .count_timeout       (b_count_timeout)
    );

    link_tx #(
        .NUM_VC (NUM_VC)
    ) u_tx_b (
        .clk                 (core_root_clk),
        .rst_n               (core_rst_sync_n),
        .aligned             (b_aligned),
        .fifo_ready          (b_fifo_ready),
        .state               (b_state),
        .link_up             (b_link_up),
        .expected            (b_expected),
        .credit_out          (b_credit_out),
        .send_nack           (b_send_nack),
        .send_ack            (b_send_ack),
        .peer_nack_valid     (b_peer_nack_valid),
        .peer_init_valid     (b_peer_init_valid),
        .peer_init_ack_valid (b_peer_init_ack_valid),
        .frame_ready         (b_frame_ready),
        .rd_start            (b_rd_start),
        .rd_vc               (b_rd_vc),
        .rd_ready            (b_rd_ready),
        .rd_valid            (b_rd_valid),
        .rd_data             (b_rd_data),
        .rd_last             (b_rd_last),
        .rd_release          (b_rd_release),
        .rd_abort            (b_rd_abort),
        .wr_en               (b_fifo_wr_en),
        .wr_data             (b_fifo_wr_data),
        .wr_k                (b_fifo_wr_k),
        .free_count          (b_free_count),
        .replay_start        (b_replay_start),
        .replay_valid        (b_replay_valid),
        .replay_data         (b_replay_data),
        .replay_first        (b_replay_first),
        .replay_last         (b_replay_last),
        .replay_pending      (b_replay_pending),
        .window_full         (b_window_full),
        .credit_ok           (b_credit_ok),
        .next_seq            (b_next_seq),
        .base_seq            (b_base_seq),
        .restart             (b_restart),
        .count_nack          (b_count_nack),
        .count_replay        (b_count_replay),
        .count_timeout       (b_count_timeout),
        .replay_take         (b_replay_take),
        .frame_cut           (b_frame_cut),
        .new_start           (b_new_start),
        .new_vc              (b_new_vc),
        .new_open            (b_new_open),
        .frame_done          (b_frame_done),
        .store_valid         (b_store_valid),
        .store_index         (b_store_index),
        .vc_priority         (b_priority),
        .vc_weight           (b_weight),
        .count               (b_tx_count)
    );

    tx_fifo u_tx_fifo_b (
        .core_clk   (core_root_clk),
        .core_rst_n (tx_core_rst_n),
        .wr_en      (b_fifo_wr_en),
        .wr_data    (b_fifo_wr_data),
        .wr_k       (b_fifo_wr_k),
        .free_count (b_free_count),
        .fifo_ready (b_fifo_ready),
        .tx_clk     (tx_root_clk),
        .tx_rst_n   (tx_rst_sync_n),
        .tx_data0   (tx_data2),
        .tx_k0      (tx_k2),
        .tx_data1   (tx_data3),
        .tx_k1      (tx_k3)
    );

    // ==================================================================
    // Switch
    // ==================================================================

    route_table u_route (
        .clk        (core_root_clk),
        .rst_n      (core_rst_sync_n),
        .vcid_a     (a_route_vcid),
        .port_a     (a_route_port),
        .vcid_b     (b_route_vcid),
        .port_b     (b_route_port),
        .vcid_local (local_route_vcid),
        .port_local (local_route_port),
        .write_en   (route_wr_en),
        .write_vcid (route_wr_vcid),
        .write_port (route_wr_port),
        .read_vcid  (route_rd_vcid),
        .read_port  (route_rd_port)
    );

    xbar #(
        .NUM_VC (NUM_VC)
    ) u_xbar (
        .a_wr_valid      (a_wr_valid),
        .a_wr_first      (a_wr_first),
        .a_wr_port       (a_wr_port),
        .a_wr_vc         (a_wr_vc),
        .a_wr_data       (a_wr_data),
        .a_wr_commit     (a_wr_commit),
        .a_wr_rewind     (a_wr_rewind),
        .a_promise_cross (a_promise_cross),
        .a_promise_local (a_promise_local),
        .b_wr_valid      (b_wr_valid),
        .b_wr_first      (b_wr_first),
        .b_wr_port       (b_wr_port),
        .b_wr_vc         (b_wr_vc),
        .b_wr_data       (b_wr_data),
        .b_wr_commit     (b_wr_commit),
        .b_wr_rewind     (b_wr_rewind),
        .b_promise_cross (b_promise_cross),
        .b_promise_local (b_promise_local),
        .local_wr_valid  (local_wr_valid),
        .local_wr_first  (local_wr_first),
        .local_wr_port   (local_wr_port),
        .local_wr_vc     (local_wr_vc),
        .local_wr_data   (local_wr_data),
        .local_wr_commit (local_wr_commit),
        .local_wr_rewind (local_wr_rewind),
        .local_wr_ready  (local_wr_ready),
        .local_promise_a (local_promise_a),
        .local_promise_b (local_promise_b),
        .qa_src0_valid   (qa_src0_valid),
        .qa_src0_first   (qa_src0_first),
        .qa_src0_vc      (qa_src0_vc),
        .qa_src0_data    (qa_src0_data),
        .qa_src0_commit  (qa_src0_commit),
        .qa_src0_rewind  (qa_src0_rewind),
        .qa_src1_valid   (qa_src1_valid),
        .qa_src1_first   (qa_src1_first),
        .qa_src1_vc      (qa_src1_vc),
        .qa_src1_data    (qa_src1_data),
        .qa_src1_commit  (qa_src1_commit),
        .qa_src1_rewind  (qa_src1_rewind),
        .qa_src1_ready   (qa_src1_ready),
        .qa_promise0     (qa_promise0),
        .qa_promise1     (qa_promise1),
        .qb_src0_valid   (qb_src0_valid),
        .qb_src0_first   (qb_src0_first),
        .qb_src0_vc      (qb_src0_vc),
        .qb_src0_data    (qb_src0_data),
        .qb_src0_commit  (qb_src0_commit),
        .qb_src0_rewind  (qb_src0_rewind),
        .qb_src1_valid   (qb_src1_valid),
        .qb_src1_first   (qb_src1_first),
        .qb_src1_vc      (qb_src1_vc),
        .qb_src1_data    (qb_src1_data),
        .qb_src1_commit  (qb_src1_commit),
        .qb_src1_rewind  (qb_src1_rewind),
        .qb_src1_ready   (qb_src1_ready),
        .qb_promise0     (qb_promise0),
        .qb_promise1     (qb_promise1),
        .ql_src0_valid   (ql_src0_valid),
        .ql_src0_first   (ql_src0_first),
        .ql_src0_vc      (ql_src0_vc),
        .ql_src0_data    (ql_src0_data),
        .ql_src0_commit  (ql_src0_commit),
        .ql_src0_rewind  (ql_src0_rewind),
        .ql_src1_valid   (ql_src1_valid),
        .ql_src1_first   (ql_src1_first),
        .ql_src1_vc      (ql_src1_vc),
        .ql_src1_data    (ql_src1_data),
        .ql_src1_commit  (ql_src1_commit),
        .ql_src1_rewind  (ql_src1_rewind),
        .ql_promise0     (ql_promise0),
        .ql_promise1     (ql_promise1)
    );

    out_queue #(
        .NUM_VC       (NUM_VC),
        .SOURCE1_LINK (0),
        .READER_LINK  (1)
    ) u_queue_a (
        .clk         (core_root_clk),
        .rst_n       (core_rst_sync_n),
        .scan_en     (scan_en),
        .src0_valid  (qa_src0_valid),
        .src0_first  (qa_src0_first),
        .src0_vc     (qa_src0_vc),
        .src0_data   (qa_src0_data),
        .src0_commit (qa_src0_commit),
        .src0_rewind (qa_src0_rewind),
        .src1_valid  (qa_src1_valid),
        .src1_first  (qa_src1_first),
        .src1_vc     (qa_src1_vc),
        .src1_data   (qa_src1_data),
        .src1_commit (qa_src1_commit),
        .src1_rewind (qa_src1_rewind),
        .src1_ready  (qa_src1_ready),
        .promise0    (qa_promise0),
        .promise1    (qa_promise1),
        .frame_ready (a_frame_ready),
        .rd_start    (a_rd_start),
        .rd_vc       (a_rd_vc),
        .rd_ready    (a_rd_ready),
        .rd_valid    (a_rd_valid),
        .rd_data     (a_rd_data),
        .rd_last     (a_rd_last),
        .rd_index    (qa_rd_index),
        .rd_release  (a_rd_release),
        .rd_abort    (a_rd_abort)
    );

    out_queue #(
        .NUM_VC       (NUM_VC),
        .SOURCE1_LINK (0),
        .READER_LINK  (1)
    ) u_queue_b (
        .clk         (core_root_clk),
        .rst_n       (core_rst_sync_n),
        .scan_en     (scan_en),
        .src0_valid  (qb_src0_valid),
        .src0_first  (qb_src0_first),
        .src0_vc     (qb_src0_vc),
        .src0_data   (qb_src0_data),
        .src0_commit (qb_src0_commit),
        .src0_rewind (qb_src0_rewind),
        .src1_valid  (qb_src1_valid),
        .src1_first  (qb_src1_first),
        .src1_vc     (qb_src1_vc),
        .src1_data   (qb_src1_data),
        .src1_commit (qb_src1_commit),
        .src1_rewind (qb_src1_rewind),
        .src1_ready  (qb_src1_ready),
        .promise0    (qb_promise0),
        .promise1    (qb_promise1),
        .frame_ready (b_frame_ready),
        .rd_start    (b_rd_start),
        .rd_vc       (b_rd_vc),
        .rd_ready    (b_rd_ready),
        .rd_valid    (b_rd_valid),
        .rd_data     (b_rd_data),
        .rd_last     (b_rd_last),
        .rd_index    (qb_rd_index),
        .rd_release  (b_rd_release),
        .rd_abort    (b_rd_abort)
    );

    out_queue #(
        .NUM_VC       (NUM_VC),
        .SOURCE1_LINK (1),
        .READER_LINK  (0)
    ) u_queue_l (
        .clk         (core_root_clk),
        .rst_n       (core_rst_sync_n),
        .scan_en     (scan_en),
        .src0_valid  (ql_src0_valid),
        .src0_first  (ql_src0_first),
        .src0_vc     (ql_src0_vc),
        .src0_data   (ql_src0_data),
        .src0_commit (ql_src0_commit),
        .src0_rewind (ql_src0_rewind),
        .src1_valid  (ql_src1_valid),
        .src1_first  (ql_src1_first),
        .src1_vc     (ql_src1_vc),
        .src1_data   (ql_src1_data),
        .src1_commit (ql_src1_commit),
        .src1_rewind (ql_src1_rewind),
        .src1_ready  (ql_src1_ready),
        .promise0    (ql_promise0),
        .promise1    (ql_promise1),
        .frame_ready (local_frame_ready),
        .rd_start    (local_rd_start),
        .rd_vc       (local_rd_vc),
        .rd_ready    (local_rd_ready),
        .rd_valid    (local_rd_valid),
        .rd_data     (local_rd_data),
        .rd_last     (local_rd_last),
        .rd_index    (ql_rd_index),
        .rd_release  (local_rd_release),
        .rd_abort    (1'b0)
    );

    // ==================================================================
    // Local port and registers
    // ==================================================================

    local_port #(
        .NUM_VC (NUM_VC)
    ) u_local (
        .clk           (core_root_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .loc_in_valid  (loc_in_valid),
        .loc_in_data   (loc_in_data),
        .loc_in_last   (loc_in_last),
        .loc_in_ready  (loc_in_ready),
        .loc_out_valid (loc_out_valid),
        .loc_out_data  (loc_out_data),
        .loc_out_last  (loc_out_last),
        .loc_out_ready (loc_out_ready),
        .route_vcid    (local_route_vcid),
        .route_port    (local_route_port),
        .wr_valid      (local_wr_valid),
        .wr_first      (local_wr_first),
        .wr_port       (local_wr_port),
        .wr_vc         (local_wr_vc),
        .wr_data       (local_wr_data),
        .wr_commit     (local_wr_commit),
        .wr_rewind     (local_wr_rewind),
        .wr_ready      (local_wr_ready),
        .promise_a     (local_promise_a),
        .promise_b     (local_promise_b),
        .link_up_a     (a_link_up),
        .link_up_b     (b_link_up),
        .wait_limit    (replay_timeout),
        .frame_ready   (local_frame_ready),
        .rd_start      (local_rd_start),
        .rd_vc         (local_rd_vc),
        .rd_ready      (local_rd_ready),
        .rd_valid      (local_rd_valid),
        .rd_data       (local_rd_data),
        .rd_last       (local_rd_last),
        .rd_release    (local_rd_release),
        .reg_valid     (reg_valid),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .count         (local_count)
    );

    // The receive and transmit sides of a link drive separate counter bits.
    wire [12:0] a_count;
    wire [12:0] b_count;

    assign a_count = a_rx_count | a_tx_count;
    assign b_count = b_rx_count | b_tx_count;

    cfg_regs #(
        .NUM_VC (NUM_VC)
    ) u_cfg (
        .clk            (core_root_clk),
        .rst_n          (core_rst_sync_n),
        .count_a        (a_count),
        .count_b        (b_count),
        .count_local    (local_count),
        .state_a        (a_state),
        .state_b        (b_state),
        .priority_a     (a_priority),
        .weight_a       (a_weight),
        .priority_b     (b_priority),
        .weight_b       (b_weight),
        .replay_timeout (replay_timeout),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .route_wr_en    (route_wr_en),
        .route_wr_vcid  (route_wr_vcid),
        .route_wr_port  (route_wr_port),
        .route_rd_vcid  (route_rd_vcid),
        .route_rd_port  (route_rd_port)
    );

    // ==================================================================
    // Test
    // ==================================================================

    // The scan chains are stitched in the layout, which connects scan_in
    // and drives scan_out.
    assign scan_out = 8'd0;

    // ==================================================================
    // Assertions
    // ==================================================================

    // Replay loop, first part: a NACK that link_rx reports (loop cycle 4)
    // left its elastic buffers three cycles before (loop cycle 1). link_tx
    // checks the rest, the first replayed word on its wr_en by loop cycle
    // 8. The reset only disables the checks.
    /* verilator lint_off SYNCASYNCNET */
    a_nack_from_buffer : assert property (
        @(posedge core_root_clk) disable iff (!core_rst_sync_n)
        !a_peer_nack_valid || $past(a_eb_read, 3)
    );

    b_nack_from_buffer : assert property (
        @(posedge core_root_clk) disable iff (!core_rst_sync_n)
        !b_peer_nack_valid || $past(b_eb_read, 3)
    );
    /* verilator lint_on SYNCASYNCNET */

endmodule
