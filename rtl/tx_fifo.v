// ------------------------------------------------------------------
// tx_fifo.v  Transmit FIFO and lane word output
// ------------------------------------------------------------------

module tx_fifo (
    // core side
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        wr_en,
    input  wire [63:0] wr_data,
    input  wire [7:0]  wr_k,
    output reg  [4:0]  free_count,
    output reg         fifo_ready,

    // transmit side
    input  wire        tx_clk,
    input  wire        tx_rst_n,
    output reg  [15:0] tx_data0,
    output reg  [1:0]  tx_k0,
    output reg  [15:0] tx_data1,
    output reg  [1:0]  tx_k1
);

    localparam [17:0] SKIP_WORD  = {2'b11, 16'h1C1C};
    localparam [9:0]  SKIP_EVERY = 10'd1000;

    // Pointers crossing between the clocks
    reg  [4:0] wr_gray;
    reg  [4:0] rd_gray;
    wire [4:0] wr_gray_sync;
    wire [4:0] rd_gray_sync;

    // ==================================================================
    // Core clock side
    // ==================================================================

    // Synchronized read pointer
    wire [4:0] rd_bin_sync;

    sync_2ff #(.WIDTH(5)) u_sync_rd (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_sync)
    );

    assign rd_bin_sync[4] = rd_gray_sync[4];
    assign rd_bin_sync[3] = rd_bin_sync[4] ^ rd_gray_sync[3];
    assign rd_bin_sync[2] = rd_bin_sync[3] ^ rd_gray_sync[2];
    assign rd_bin_sync[1] = rd_bin_sync[2] ^ rd_gray_sync[1];
    assign rd_bin_sync[0] = rd_bin_sync[1] ^ rd_gray_sync[0];

    // Write pointer and free entries
    // free_count is 0 in reset, so no entry is written then.
    reg  [71:0] mem [0:15];
    reg  [4:0]  wr_ptr;
    wire        write;
    wire [4:0]  wr_ptr_next;

    assign write       = wr_en & (free_count != 5'd0);
    assign wr_ptr_next = wr_ptr + {4'd0, write};

    always @(posedge core_clk) begin
        if (write)
            mem[wr_ptr[3:0]] <= {wr_k, wr_data};
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            wr_ptr     <= 5'd0;
            wr_gray    <= 5'd0;
            free_count <= 5'd0;
            fifo_ready <= 1'b0;
        end else begin
            wr_ptr     <= wr_ptr_next;
            wr_gray    <= wr_ptr_next ^ {1'b0, wr_ptr_next[4:1]};
            free_count <= 5'd16 - (wr_ptr_next - rd_bin_sync);
            fifo_ready <= 1'b1;
        end
    end

    // ==================================================================
    // Transmit clock side
    // ==================================================================

    sync_2ff #(.WIDTH(5)) u_sync_wr (
        .clk   (tx_clk),
        .rst_n (tx_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_sync)
    );

    // Entry fetch
    // An entry is taken on the first lane-word time of a pair and sent
    // over the next two, low halves first. A SKIP pair goes out instead
    // when the FIFO is empty or 1,000 entries have passed since the last.
    reg  [4:0]  rd_ptr;
    reg  [71:0] rd_word;
    reg         rd_full;
    reg         second;
    reg  [9:0]  entry_count;
    wire [4:0]  rd_ptr_next;
    wire        empty;
    wire        skip_due;
    wire        fetch;

    assign empty       = rd_gray == wr_gray_sync;
    assign skip_due    = entry_count == SKIP_EVERY;
    assign fetch       = ~second & ~empty & ~skip_due;
    assign rd_ptr_next = rd_ptr + 5'd1;

    always @(posedge tx_clk) begin
        if (fetch)
            rd_word <= mem[rd_ptr[3:0]];
    end

    always @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            rd_ptr      <= 5'd0;
            rd_gray     <= 5'd0;
            rd_full     <= 1'b0;
            second      <= 1'b0;
            entry_count <= 10'd0;
        end else begin
            second <= ~second;
            if (fetch) begin
                rd_ptr  <= rd_ptr_next;
                rd_gray <= rd_ptr_next ^ {1'b0, rd_ptr_next[4:1]};
            end
            if (!second) begin
                rd_full <= fetch;
                if (fetch)
                    entry_count <= entry_count + 10'd1;
                else
                    entry_count <= 10'd0;
            end
        end
    end

    // Lane words
    // The low halves leave on the second time of a fetch pair and the
    // high halves on the first time of the next, while the next entry
    // is fetched. rd_word holds {k[7:0], data[63:0]}.
    wire [17:0] lane0_word;
    wire [17:0] lane1_word;

    assign lane0_word = second ? {rd_word[65:64], rd_word[15:0]}  : {rd_word[67:66], rd_word[31:16]};
    assign lane1_word = second ? {rd_word[69:68], rd_word[47:32]} : {rd_word[71:70], rd_word[63:48]};

    always @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            {tx_k0, tx_data0} <= SKIP_WORD;
            {tx_k1, tx_data1} <= SKIP_WORD;
        end else if (rd_full) begin
            {tx_k0, tx_data0} <= lane0_word;
            {tx_k1, tx_data1} <= lane1_word;
        end else begin
            {tx_k0, tx_data0} <= SKIP_WORD;
            {tx_k1, tx_data1} <= SKIP_WORD;
        end
    end

    // ==================================================================
    // Assertions
    // ==================================================================

    // The reset only disables the checks here, it is not a data input.
    /* verilator lint_off SYNCASYNCNET */
    no_write_when_full : assert property (
        @(posedge core_clk) disable iff (!core_rst_n)
        !wr_en || (free_count != 5'd0)
    );

    free_within_depth : assert property (
        @(posedge core_clk) disable iff (!core_rst_n)
        free_count <= 5'd16
    );
    /* verilator lint_on SYNCASYNCNET */

endmodule
