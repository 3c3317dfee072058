// ------------------------------------------------------------------
// idle_tb.sv  Both links up and idle, activity for power
// ------------------------------------------------------------------

`timescale 1ns/1ps

module idle_tb;

    import fsw_model::*;
    import link_peer_pkg::*;

    // ==================================================================
    // Run settings
    // ==================================================================

    real   window_us   = 40.0;
    real   up_limit_us = 200.0;
    real   settle_us   = 2.0;
    string vcd_file    = "idle.vcd";

    initial begin
        void'($value$plusargs("window_us=%f", window_us));
        void'($value$plusargs("up_limit_us=%f", up_limit_us));
        void'($value$plusargs("settle_us=%f", settle_us));
        void'($value$plusargs("vcd=%s", vcd_file));
    end

    // ==================================================================
    // Clocks and resets
    // ==================================================================

    // Design periods, each root from its own phase
    localparam real CORE_NS = 8.695;
    localparam real LANE_NS = 8.0;

    logic       core_clk = 1'b0;
    logic       tx_clk   = 1'b0;
    logic [3:0] rx_clk   = 4'd0;

    // A half period of 4.3475 ns would round to the picosecond, so the
    // core clock's edges follow an accumulated real phase.
    initial begin
        real edge_ns;
        edge_ns = 0.37;
        forever begin
            #(edge_ns - $realtime);
            core_clk = ~core_clk;
            edge_ns = edge_ns + CORE_NS / 2.0;
        end
    end

    initial begin
        #(1.91);
        forever #(LANE_NS / 2.0) tx_clk = ~tx_clk;
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
        initial begin
            #(0.83 + 0.71 * lane);
            forever #(LANE_NS / 2.0) rx_clk[lane] = ~rx_clk[lane];
        end
    end

    logic       core_rst_n = 1'b0;
    logic       tx_rst_n   = 1'b0;
    logic [3:0] rx_rst_n   = 4'd0;
    logic       listen     = 1'b0;

    // ==================================================================
    // Switch
    // ==================================================================

    wire  [15:0] rx_data [4];
    wire  [1:0]  rx_k [4];
    wire  [15:0] tx_data [4];
    wire  [1:0]  tx_k [4];

    logic        loc_in_valid  = 1'b0;
    logic [63:0] loc_in_data   = 64'd0;
    logic        loc_in_last   = 1'b0;
    wire         loc_in_ready;
    wire         loc_out_valid;
    wire  [63:0] loc_out_data;
    wire         loc_out_last;
    logic        loc_out_ready = 1'b0;
    wire  [7:0]  scan_out;

    fsw dut (
        .rx_clk0       (rx_clk[0]),
        .rx_rst_n0     (rx_rst_n[0]),
        .rx_data0      (rx_data[0]),
        .rx_k0         (rx_k[0]),
        .rx_clk1       (rx_clk[1]),
        .rx_rst_n1     (rx_rst_n[1]),
        .rx_data1      (rx_data[1]),
        .rx_k1         (rx_k[1]),
        .rx_clk2       (rx_clk[2]),
        .rx_rst_n2     (rx_rst_n[2]),
        .rx_data2      (rx_data[2]),
        .rx_k2         (rx_k[2]),
        .rx_clk3       (rx_clk[3]),
        .rx_rst_n3     (rx_rst_n[3]),
        .rx_data3      (rx_data[3]),
        .rx_k3         (rx_k[3]),
        .tx_clk        (tx_clk),
        .tx_rst_n      (tx_rst_n),
        .tx_data0      (tx_data[0]),
        .tx_k0         (tx_k[0]),
        .tx_data1      (tx_data[1]),
        .tx_k1         (tx_k[1]),
        .tx_data2      (tx_data[2]),
        .tx_k2         (tx_k[2]),
        .tx_data3      (tx_data[3]),
        .tx_k3         (tx_k[3]),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .loc_in_valid  (loc_in_valid),
        .loc_in_data   (loc_in_data),
        .loc_in_last   (loc_in_last),
        .loc_in_ready  (loc_in_ready),
        .loc_out_valid (loc_out_valid),
        .loc_out_data  (loc_out_data),
        .loc_out_last  (loc_out_last),
        .loc_out_ready (loc_out_ready),
        .scan_clk      (1'b0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // ==================================================================
    // Far ends
    // ==================================================================

    // The far ends get no frames to send, so their lanes carry only the
    // link layer's own words.
    far_end u_far_a (
        .lane_clk0  (rx_clk[0]),
        .lane_clk1  (rx_clk[1]),
        .lane_data0 (rx_data[0]),
        .lane_k0    (rx_k[0]),
        .lane_data1 (rx_data[1]),
        .lane_k1    (rx_k[1]),
        .tx_clk     (tx_clk),
        .tx_data0   (tx_data[0]),
        .tx_k0      (tx_k[0]),
        .tx_data1   (tx_data[1]),
        .tx_k1      (tx_k[1]),
        .listen     (listen)
    );

    far_end u_far_b (
        .lane_clk0  (rx_clk[2]),
        .lane_clk1  (rx_clk[3]),
        .lane_data0 (rx_data[2]),
        .lane_k0    (rx_k[2]),
        .lane_data1 (rx_data[3]),
        .lane_k1    (rx_k[3]),
        .tx_clk     (tx_clk),
        .tx_data0   (tx_data[2]),
        .tx_k0      (tx_k[2]),
        .tx_data1   (tx_data[3]),
        .tx_k1      (tx_k[3]),
        .listen     (listen)
    );

    scoreboard    board  = null;
    random_source rng    = null;
    link_peer     peer_a = null;
    link_peer     peer_b = null;

    // ==================================================================
    // Register reads through the local port
    // ==================================================================

    // The local port is driven 1 ns after the core edge, since the
    // netlist's registers see that edge only after its clock mux.
    logic [63:0] packet [$];
    int          packet_index = -1;
    logic [63:0] response [$];
    logic [63:0] egress [$];
    int          responses = 0;

    always @(posedge core_clk) begin
        if (packet_index >= 0 && loc_in_valid && loc_in_ready === 1'b1) begin
            packet_index++;
            if (packet_index == packet.size()) packet_index = -1;
        end
        if (loc_out_valid === 1'b1 && loc_out_ready) begin
            egress.push_back(loc_out_data);
            if (loc_out_last === 1'b1) begin
                if (egress[0][5:0] == 6'd63) begin
                    response = egress[1:$];
                    responses++;
                end
                egress.delete();
            end
        end
        #(1.0);
        loc_in_valid = packet_index >= 0;
        loc_in_data  = packet_index >= 0 ? packet[packet_index] : 64'd0;
        loc_in_last  = packet_index == packet.size() - 1;
    end

    // One configuration packet of reads (VC-ID 63, 30 commands)
    task automatic read_registers(int addresses [$], output logic [31:0] values [$]);
        int  answered;
        real start_ns;
        packet.delete();
        packet.push_back(64'd63);
        for (int word = 0; word < 30; word++) begin
            packet.push_back(word < addresses.size() ? {2'b10, 22'd0, 8'(addresses[word]), 32'd0} : 64'd0);
        end
        answered = responses;
        packet_index = 0;
        start_ns = $realtime;
        while (responses == answered && $realtime - start_ns < 100000.0) #(100.0);
        values.delete();
        foreach (addresses[index]) begin
            values.push_back(responses > answered && index < response.size() ? response[index][31:0] : 32'hDEAD_DEAD);
        end
    endtask

    // ==================================================================
    // Window checks
    // ==================================================================

    typedef struct {
        int unsigned losses;
        int unsigned inits;
        int unsigned idles;
        int unsigned pairs;
        int unsigned headers;
    } peer_counts_t;

    function automatic peer_counts_t counts_of(link_peer peer);
        peer_counts_t counts;
        counts.losses  = peer.alignment_losses;
        counts.inits   = peer.init_received;
        counts.idles   = peer.control_seen[0];
        counts.pairs   = peer.pairs_read;
        counts.headers = peer.headers_arrived;
        return counts;
    endfunction

    int failures = 0;

    function automatic void fail(string text);
        failures++;
        $display("FAIL  idle bench: %s", text);
    endfunction

    // A link that stayed up through the window lost no alignment, drew no
    // INIT from the switch and carried no frame.
    function automatic void window_check(string name, link_peer peer, peer_counts_t start);
        peer_counts_t now;
        now = counts_of(peer);
        $display("INFO  %s in the window: %0d IDLE and %0d ALIGN pairs from the switch, %0d INIT, %0d headers, %0d alignment losses",
                 name, now.idles - start.idles, now.pairs - start.pairs, now.inits - start.inits,
                 now.headers - start.headers, now.losses - start.losses);
        if (peer.state != STATE_UP) fail($sformatf("%s is not up at the end of the window", name));
        if (now.losses != start.losses) fail($sformatf("%s lost alignment in the window", name));
        if (now.inits != start.inits) fail($sformatf("%s received INIT in the window", name));
        if (now.headers != start.headers) fail($sformatf("%s received a frame in the window", name));
        if (now.idles == start.idles) fail($sformatf("%s received no IDLE word in the window", name));
    endfunction

    // ==================================================================
    // Sequence
    // ==================================================================

    initial begin
        int           addresses [$];
        logic [31:0]  values [$];
        peer_counts_t start_a;
        peer_counts_t start_b;
        real          up_ns;
        real          window_ns;

        rng = new(longint'(1));
        board = new();
        peer_a = new("far end A", SRC_FAR_A, board, rng);
        peer_b = new("far end B", SRC_FAR_B, board, rng);
        peer_a.core_ns = CORE_NS;
        peer_b.core_ns = CORE_NS;
        u_far_a.core_period_ns = CORE_NS;
        u_far_b.core_period_ns = CORE_NS;
        u_far_a.peer = peer_a;
        u_far_b.peer = peer_b;

        // resets, lanes and transmit first
        #(100.0);
        rx_rst_n = 4'hF;
        tx_rst_n = 1'b1;
        #(53.0);
        core_rst_n = 1'b1;
        #(150.0);
        loc_out_ready = 1'b1;
        listen = 1'b1;
        u_far_a.running = 1;
        u_far_b.running = 1;

        // Both links up, seen from the far ends and in register 8'h51. The
        // switch changes no state on INIT_ACK for 2,048 cycles after its
        // core reset, so its side comes up some 18 us after the far ends'.
        addresses.push_back(REG_STATE);
        values.push_back(32'd0);
        while ((peer_a.state != STATE_UP || peer_b.state != STATE_UP || values[0][3:0] != 4'hA) &&
               $realtime < up_limit_us * 1000.0) begin
            #(1000.0);
            if (peer_a.state == STATE_UP && peer_b.state == STATE_UP) read_registers(addresses, values);
        end
        if (peer_a.state != STATE_UP || peer_b.state != STATE_UP || values[0][3:0] != 4'hA) begin
            fail($sformatf("links not up after %0.1f us (far end A state %0d, B %0d, register 8'h51 %h)",
                           up_limit_us, peer_a.state, peer_b.state, values[0]));
            $error("idle bench failed");
            $finish;
        end
        up_ns = $realtime;
        $display("INFO  both links up at %0.2f us, register 8'h51 reads %h", up_ns / 1000.0, values[0]);
        $display("FIGURE idle_links_up_us %0.2f", up_ns / 1000.0);

        // The window starts once the response has left and the words of
        // the handshake are through.
        #(settle_us * 1000.0);
        start_a = counts_of(peer_a);
        start_b = counts_of(peer_b);
        window_ns = window_us * 1000.0;
        $display("INFO  window from %0.2f us, %0.1f us long, into %s", $realtime / 1000.0, window_us, vcd_file);
        // Two levels reach the pins of every cell, which is where the power
        // tool takes a VCD's activity. The nets alone annotate nothing.
        $dumpfile(vcd_file);
        $dumpvars(2, idle_tb.dut);
        #(window_ns);

        // The run ends with the window, so that the file's last time is
        // the window's end.
        $dumpflush;
        window_check("far end A", peer_a, start_a);
        window_check("far end B", peer_b, start_b);
        if (error_count != 0) fail($sformatf("%0d errors of the far-end model", error_count));
        $display("FIGURE idle_window_us %0.1f", window_us);
        if (failures == 0) begin
            $display("PASS  idle bench: both links up and idle for %0.1f us", window_us);
        end else begin
            $error("idle bench failed");
        end
        $finish;
    end

endmodule
