// ------------------------------------------------------------------
// reset_tb.sv  Four-state reset of every domain, outputs checked
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_tb;

    // ==================================================================
    // Clocks
    // ==================================================================

    // The lane clocks sit at the +/-100 ppm extremes, so no two edges
    // stay in step.
    logic core_clk = 1'b0;
    logic tx_clk   = 1'b0;
    logic scan_clk = 1'b0;
    logic [3:0] rx_clk = 4'd0;

    always #4.3475 core_clk = ~core_clk;
    always #4.0    tx_clk   = ~tx_clk;
    always #20.0   scan_clk = ~scan_clk;
    always #3.9996 rx_clk[0] = ~rx_clk[0];
    always #4.0004 rx_clk[1] = ~rx_clk[1];
    always #4.0004 rx_clk[2] = ~rx_clk[2];
    always #3.9996 rx_clk[3] = ~rx_clk[3];

    // ==================================================================
    // Inputs
    // ==================================================================

    localparam [15:0] SKIP = 16'h1C1C;

    logic        core_rst_n = 1'b0;
    logic        tx_rst_n   = 1'b0;
    logic [3:0]  rx_rst_n   = 4'd0;
    logic [15:0] rx_data [4];
    logic [1:0]  rx_k [4];
    logic        loc_out_ready = 1'b0;

    // idle lanes carry SKIP words, launched after each lane clock edge
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        always @(posedge rx_clk[lane]) begin
            rx_data[lane] <= #0.8 SKIP;
            rx_k[lane]    <= #0.8 2'b11;
        end
    end

    // ==================================================================
    // Design
    // ==================================================================

    wire [15:0] tx_data [4];
    wire [1:0]  tx_k [4];
    wire        loc_in_ready;
    wire        loc_out_valid;
    wire [63:0] loc_out_data;
    wire        loc_out_last;
    wire [7:0]  scan_out;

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
        .loc_in_valid  (1'b0),
        .loc_in_data   (64'd0),
        .loc_in_last   (1'b0),
        .loc_in_ready  (loc_in_ready),
        .loc_out_valid (loc_out_valid),
        .loc_out_data  (loc_out_data),
        .loc_out_last  (loc_out_last),
        .loc_out_ready (loc_out_ready),
        .scan_clk      (scan_clk),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // ==================================================================
    // Checks
    // ==================================================================

    // Outputs are sampled at the falling edge of their own clock, from
    // the time that every synchronized reset has first been released. A
    // later reset of one domain must leave them known too.
    localparam real RELEASE_NS = 200.0;
    localparam real SETTLE_NS  = 120.0;
    localparam real RUN_NS     = 3000.0;
    localparam real PULSE_NS   = 100.0;
    localparam real AFTER_NS   = 600.0;

    string level = "rtl";
    bit checking = 1'b0;
    int unknown  = 0;
    int samples  = 0;

    task automatic note(string name, logic [63:0] value);
        samples++;
        if ($isunknown(value)) begin
            unknown++;
            if (unknown <= 10)
                $display("UNKNOWN %s = %h at %0.1f ns", name, value, $realtime);
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            note("loc_in_ready", {63'd0, loc_in_ready});
            note("loc_out_valid", {63'd0, loc_out_valid});
            note("loc_out_last", {63'd0, loc_out_last});
        end
    end

    always @(negedge tx_clk) begin
        if (checking) begin
            for (int lane = 0; lane < 4; lane++) begin
                note($sformatf("tx_data%0d", lane), {48'd0, tx_data[lane]});
                note($sformatf("tx_k%0d", lane), {62'd0, tx_k[lane]});
            end
        end
    end

    // ==================================================================
    // Sequence
    // ==================================================================

    initial begin
        void'($value$plusargs("level=%s", level));
        #(RELEASE_NS);
        core_rst_n = 1'b1;
        tx_rst_n   = 1'b1;
        rx_rst_n   = 4'hF;
        #(SETTLE_NS);
        checking = 1'b1;

        // the fabric first holds the egress off, then takes everything
        #(RUN_NS / 2);
        @(posedge core_clk);
        loc_out_ready <= #1.0 1'b1;
        #(RUN_NS / 2);

        // each reset alone, while the other domains run on
        for (int lane = 0; lane < 4; lane++) begin
            rx_rst_n[lane] = 1'b0;
            #(PULSE_NS);
            rx_rst_n[lane] = 1'b1;
            #(AFTER_NS);
        end
        tx_rst_n = 1'b0;
        #(PULSE_NS);
        tx_rst_n = 1'b1;
        #(AFTER_NS);
        core_rst_n = 1'b0;
        #(PULSE_NS);
        core_rst_n = 1'b1;
        #(AFTER_NS);
        checking = 1'b0;

        $display("FIGURE reset_unknown_samples_%s %0d", level, unknown);
        if (samples == 0) begin
            $display("FAIL  reset (%s): no output sampled", level);
            $error("reset check failed");
        end else if (unknown != 0) begin
            $display("FAIL  reset (%s): %0d of %0d output samples unknown after reset", level, unknown, samples);
            $error("reset check failed");
        end else
            $display("PASS  reset (%s): %0d output samples after reset, none unknown", level, samples);
        $finish;
    end

endmodule
