// ------------------------------------------------------------------
// lane_rx.v  Lane capture, skip removal and elastic buffer
// ------------------------------------------------------------------

module lane_rx (
    // receive side
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire [15:0] rx_data,
    input  wire [1:0]  rx_k,

    // core side
    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire [35:0] rd_entry,
    output wire        rd_align,
    output reg  [4:0]  rd_count,
    input  wire        rd_en,
    output reg         lane_ready,
    output wire        overrun
);

    localparam [17:0] SKIP_WORD  = {2'b11, 16'h1C1C};
    localparam [17:0] ALIGN_WORD = {2'b11, 16'hBCBC};
    localparam [35:0] ALIGN_ENTRY = {4'hF, 32'hBCBC_BCBC};

    // Pointers crossing between the clocks
    reg  [4:0] wr_gray;
    reg  [4:0] rd_gray;
    wire [4:0] wr_gray_sync;
    wire [4:0] rd_gray_sync;

    // ==================================================================
    // Receive clock side
    // ==================================================================

    // Pin capture
    // Nothing may stand before these flops: they sit at the pins on a
    // short clock branch, and hold is repaired on the data there.
    reg [15:0] capture_data;
    reg [1:0]  capture_k;

    always @(posedge rx_clk) begin
        capture_data <= rx_data;
        capture_k    <= rx_k;
    end

    // The first capture after reset may hold a word sampled in reset.
    reg capture_live;

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n)
            capture_live <= 1'b0;
        else
            capture_live <= 1'b1;
    end

    // Word classes
    wire [17:0] capture_word;
    wire        word_skip;
    wire        word_align;
    wire        word_take;

    assign capture_word = {capture_k, capture_data};
    assign word_skip    = capture_word == SKIP_WORD;
    assign word_align   = capture_word == ALIGN_WORD;
    assign word_take    = capture_live & ~word_skip;

    // Pairing
    // An ALIGN word after a held non-ALIGN word drops the held word and
    // starts a new pair, so the pair phase follows the transmitter's.
    reg  [17:0] half_word;
    reg         half_valid;
    reg         half_align;
    reg  [35:0] entry;
    reg         entry_align;
    reg         entry_valid;
    wire        pair_done;
    wire        pair_start;

    assign pair_done  = word_take & half_valid & (~word_align | half_align);
    assign pair_start = word_take & ~pair_done;

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            half_valid  <= 1'b0;
            half_align  <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= pair_done;
            if (pair_done)
                half_valid <= 1'b0;
            else if (pair_start)
                half_valid <= 1'b1;
            if (pair_start)
                half_align <= word_align;
        end
    end

    always @(posedge rx_clk) begin
        if (pair_start)
            half_word <= capture_word;
        if (pair_done) begin
            entry       <= {capture_k, half_word[17:16], capture_data, half_word[15:0]};
            entry_align <= half_align & word_align;
        end
    end

    // Buffer write
    // Each entry carries its ALIGN flag, so that lane_align needs no
    // compare on the head entry before it decides to pop.
    reg  [36:0] mem [0:15];
    reg  [4:0]  wr_ptr;
    reg         overrun_flag;
    wire [4:0]  wr_ptr_next;
    wire        full;
    wire        write;

    assign full        = wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
    assign write       = entry_valid & ~full;
    assign wr_ptr_next = wr_ptr + 5'd1;

    always @(posedge rx_clk) begin
        if (write)
            mem[wr_ptr[3:0]] <= {entry_align, entry};
    end

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            wr_ptr       <= 5'd0;
            wr_gray      <= 5'd0;
            overrun_flag <= 1'b0;
        end else begin
            if (write) begin
                wr_ptr  <= wr_ptr_next;
                wr_gray <= wr_ptr_next ^ {1'b0, wr_ptr_next[4:1]};
            end
            if (entry_valid & full)
                overrun_flag <= 1'b1;
        end
    end

    sync_2ff #(.WIDTH(5)) u_sync_rd (
        .clk   (rx_clk),
        .rst_n (rx_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_sync)
    );

    // ==================================================================
    // Core clock side
    // ==================================================================

    // Synchronized write pointer
    wire [4:0] wr_bin_sync;

    sync_2ff #(.WIDTH(5)) u_sync_wr (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_sync)
    );

    assign wr_bin_sync[4] = wr_gray_sync[4];
    assign wr_bin_sync[3] = wr_bin_sync[4] ^ wr_gray_sync[3];
    assign wr_bin_sync[2] = wr_bin_sync[3] ^ wr_gray_sync[2];
    assign wr_bin_sync[1] = wr_bin_sync[2] ^ wr_gray_sync[1];
    assign wr_bin_sync[0] = wr_bin_sync[1] ^ wr_gray_sync[0];

    // Read pointer and count
    // Both outcomes of a pop are prepared from registers, and rd_en only
    // picks between them at the end, because rd_en arrives late from
    // lane_align's head compare.
    reg  [4:0] rd_ptr;
    reg  [4:0] rd_ptr_ahead;
    wire [4:0] rd_gray_ahead;
    wire [4:0] count_stay;
    wire [4:0] count_pop;

    assign rd_gray_ahead = rd_ptr_ahead ^ {1'b0, rd_ptr_ahead[4:1]};
    assign count_stay    = wr_bin_sync - rd_ptr;
    assign count_pop     = wr_bin_sync - rd_ptr_ahead;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rd_ptr       <= 5'd0;
            rd_ptr_ahead <= 5'd1;
            rd_gray      <= 5'd0;
            rd_count     <= 5'd0;
            lane_ready   <= 1'b0;
        end else begin
            if (rd_en) begin
                rd_ptr       <= rd_ptr_ahead;
                rd_ptr_ahead <= rd_ptr_ahead + 5'd1;
                rd_gray      <= rd_gray_ahead;
            end
            rd_count   <= rd_en ? count_pop : count_stay;
            lane_ready <= 1'b1;
        end
    end

    // Head entry
    // Loaded every cycle from the next read address. An entry that the
    // synchronized pointer shows as written has been stable for at least
    // two core cycles, so rd_word is valid whenever rd_count is not 0.
    reg  [36:0] rd_word;
    wire [36:0] head_stay;
    wire [36:0] head_pop;

    assign head_stay = mem[rd_ptr[3:0]];
    assign head_pop  = mem[rd_ptr_ahead[3:0]];

    always @(posedge core_clk) begin
        rd_word <= rd_en ? head_pop : head_stay;
    end

    assign rd_entry = rd_word[35:0];
    assign rd_align = rd_word[36];

    // Overrun flag
    sync_2ff #(.WIDTH(1)) u_sync_overrun (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (overrun_flag),
        .q     (overrun)
    );

    // ==================================================================
    // Assertions
    // ==================================================================

    // The reset only disables the checks here, it is not a data input.
    /* verilator lint_off SYNCASYNCNET */

    read_within_count : assert property (
        @(posedge core_clk) disable iff (!core_rst_n)
        !rd_en || (rd_count != 5'd0)
    );

    count_within_depth : assert property (
        @(posedge core_clk) disable iff (!core_rst_n)
        rd_count <= 5'd16
    );

    align_flag : assert property (
        @(posedge core_clk) disable iff (!core_rst_n)
        (rd_count == 5'd0) || (rd_align == (rd_entry == ALIGN_ENTRY))
    );

    pointer_ahead : assert property (
        @(posedge core_clk) disable iff (!core_rst_n)
        rd_ptr_ahead == rd_ptr + 5'd1
    );
    /* verilator lint_on SYNCASYNCNET */

endmodule
