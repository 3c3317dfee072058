// ------------------------------------------------------------------
// scan_shift_tb.sv  Pattern shift through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam EXTRA  = 96;

    // ==================================================================
    // Ports
    // ==================================================================

    logic        scan_clk = 1'b0;
    logic        scan_en  = 1'b1;
    logic        test_mode = 1'b1;
    logic [7:0]  scan_in  = 8'd0;
    wire  [7:0]  scan_out;

    wire  [15:0] tx_data0;
    wire  [15:0] tx_data1;
    wire  [15:0] tx_data2;
    wire  [15:0] tx_data3;
    wire  [1:0]  tx_k0;
    wire  [1:0]  tx_k1;
    wire  [1:0]  tx_k2;
    wire  [1:0]  tx_k3;
    wire         loc_in_ready;
    wire         loc_out_valid;
    wire  [63:0] loc_out_data;
    wire         loc_out_last;

    // Functional clocks stay low, because test_mode routes scan_clk onto
    // all six roots.
    fsw dut (
        .rx_clk0       (1'b0),
        .rx_rst_n0     (1'b1),
        .rx_data0      (16'd0),
        .rx_k0         (2'd0),
        .rx_clk1       (1'b0),
        .rx_rst_n1     (1'b1),
        .rx_data1      (16'd0),
        .rx_k1         (2'd0),
        .rx_clk2       (1'b0),
        .rx_rst_n2     (1'b1),
        .rx_data2      (16'd0),
        .rx_k2         (2'd0),
        .rx_clk3       (1'b0),
        .rx_rst_n3     (1'b1),
        .rx_data3      (16'd0),
        .rx_k3         (2'd0),
        .tx_clk        (1'b0),
        .tx_rst_n      (1'b1),
        .tx_data0      (tx_data0),
        .tx_k0         (tx_k0),
        .tx_data1      (tx_data1),
        .tx_k1         (tx_k1),
        .tx_data2      (tx_data2),
        .tx_k2         (tx_k2),
        .tx_data3      (tx_data3),
        .tx_k3         (tx_k3),
        .core_clk      (1'b0),
        .core_rst_n    (1'b1),
        .loc_in_valid  (1'b0),
        .loc_in_data   (64'd0),
        .loc_in_last   (1'b0),
        .loc_in_ready  (loc_in_ready),
        .loc_out_valid (loc_out_valid),
        .loc_out_data  (loc_out_data),
        .loc_out_last  (loc_out_last),
        .loc_out_ready (1'b0),
        .scan_clk      (scan_clk),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ==================================================================
    // Chain lengths from the netlist trace
    // ==================================================================

    // The traced length sets how long to shift. The length reported is
    // the delay at which scan_out repeats scan_in, found independently.
    int length [CHAINS];
    int longest;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
                length[chain] = 0;
            if (length[chain] > longest)
                longest = length[chain];
        end
    end

    // ==================================================================
    // Shift
    // ==================================================================

    // Every chain gets its own pseudo-random stream. A bit applied before
    // rising edge t appears at scan_out after edge t + length - 1.
    localparam MAX_CYCLES = 4096;

    bit [MAX_CYCLES:0] applied [CHAINS];
    bit [MAX_CYCLES:0] seen [CHAINS];
    bit [MAX_CYCLES:0] unknown [CHAINS];
    logic [31:0] state = 32'h1;

    function automatic logic [31:0] step(input logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    // Shortest delay, and its polarity, at which the output repeats the
    // input over at least EXTRA cycles; 0 when none does. An unknown
    // output matches nothing.
    function automatic int delay_of(int chain, int cycles, output bit inverted);
        for (int delay = 1; delay <= cycles - EXTRA + 1; delay++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                bit match = 1'b1;
                for (int cycle = delay; cycle <= cycles && match; cycle++) begin
                    if (unknown[chain][cycle] || seen[chain][cycle] != (applied[chain][cycle - delay + 1] ^ polarity[0]))
                        match = 1'b0;
                end
                if (match) begin
                    inverted = polarity[0];
                    return delay;
                end
            end
        end
        inverted = 1'b0;
        return 0;
    endfunction

    initial begin
        int cycles;
        int measured;
        bit inverted;

        #1;
        cycles = longest + longest / 4 + EXTRA;
        if (longest == 0 || cycles > MAX_CYCLES) begin
            $display("FAIL  scan shift: traced lengths unusable (longest %0d)", longest);
            $finish;
        end

        for (int cycle = 1; cycle <= cycles; cycle++) begin
            // apply the bit for rising edge number cycle
            for (int chain = 0; chain < CHAINS; chain++) begin
                state = step(state);
                applied[chain][cycle] = state[0];
                scan_in[chain] = state[0];
            end
            #10 scan_clk = 1'b1;
            #20 scan_clk = 1'b0;
            #10;

            for (int chain = 0; chain < CHAINS; chain++) begin
                unknown[chain][cycle] = $isunknown(scan_out[chain]);
                seen[chain][cycle]    = scan_out[chain];
            end
        end

        // ==============================================================
        // Lengths
        // ==============================================================

        for (int chain = 0; chain < CHAINS; chain++) begin
            measured = delay_of(chain, cycles, inverted);
            $display("CHAIN %0d traced %0d shifted %0d inverted %0d", chain, length[chain], measured, inverted);
        end
        $display("SHIFT DONE %0d cycles", cycles);
        $finish;
    end

endmodule
