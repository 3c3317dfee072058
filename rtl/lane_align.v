// ------------------------------------------------------------------
// lane_align.v  Deskew of a link's two lanes into link words
// ------------------------------------------------------------------

module lane_align (
    input  wire        clk,
    input  wire        rst_n,

    // first lane
    input  wire [35:0] rd_entry0,
    input  wire        rd_align0,
    input  wire [4:0]  rd_count0,
    output wire        rd_en0,
    input  wire        lane_ready0,
    input  wire        overrun0,

    // second lane
    input  wire [35:0] rd_entry1,
    input  wire        rd_align1,
    input  wire [4:0]  rd_count1,
    output wire        rd_en1,
    input  wire        lane_ready1,
    input  wire        overrun1,

    // link words
    output reg         word_valid,
    output reg  [63:0] word_data,
    output reg  [7:0]  word_k,
    output reg         aligned,
    output reg         align_lost,
    output wire        eb_read
);

    localparam [35:0] ALIGN_ENTRY = {4'hF, 32'hBCBC_BCBC};

    // ==================================================================
    // Buffer reads
    // ==================================================================

    // Head entries
    wire head_valid0;
    wire head_valid1;
    wire head_align0;
    wire head_align1;

    assign head_valid0 = lane_ready0 & (rd_count0 != 5'd0);
    assign head_valid1 = lane_ready1 & (rd_count1 != 5'd0);
    assign head_align0 = rd_align0;
    assign head_align1 = rd_align1;

    // Searching
    // Each lane drops entries until an ALIGN pair is at its head, then
    // waits for the other lane. Both ALIGN pairs are read together. A
    // lane that has waited until 12 entries stand behind its ALIGN pair
    // drops it too, because the other lane's partner would have come
    // within the skew limit. Otherwise a lane whose partner ALIGN was
    // lost in a reset waits until it overruns, and stays stale.
    wire stale0;
    wire stale1;
    wire search_drop0;
    wire search_drop1;
    wire found;

    assign stale0       = rd_count0 >= 5'd12;
    assign stale1       = rd_count1 >= 5'd12;
    assign search_drop0 = ~aligned & head_valid0 & (~head_align0 | stale0);
    assign search_drop1 = ~aligned & head_valid1 & (~head_align1 | stale1);
    assign found        = ~aligned & head_valid0 & head_align0 & head_valid1 & head_align1;

    // Aligned
    wire pair_read;

    assign pair_read = aligned & head_valid0 & head_valid1;

    assign rd_en0  = search_drop0 | found | pair_read;
    assign rd_en1  = search_drop1 | found | pair_read;
    assign eb_read = pair_read;

    // ==================================================================
    // Merge
    // ==================================================================

    // Entries read as a pair
    reg  [35:0] stage0;
    reg  [35:0] stage1;
    reg         stage_valid;
    wire        stage_align0;
    wire        stage_align1;
    wire        stage_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else
            stage_valid <= pair_read;
    end

    always @(posedge clk) begin
        if (pair_read) begin
            stage0 <= rd_entry0;
            stage1 <= rd_entry1;
        end
    end

    assign stage_align0 = stage0 == ALIGN_ENTRY;
    assign stage_align1 = stage1 == ALIGN_ENTRY;
    assign stage_word   = stage_valid & ~stage_align0 & ~stage_align1;

    // Loss of alignment
    reg  overrun_seen0;
    reg  overrun_seen1;
    wire align_split;
    wire overrun_new;
    wire lane_down;
    wire lane_drift;
    wire loss;

    assign align_split = stage_valid & (stage_align0 ^ stage_align1);
    assign overrun_new = (overrun0 & ~overrun_seen0) | (overrun1 & ~overrun_seen1);
    assign lane_down   = ~lane_ready0 | ~lane_ready1;
    assign lane_drift  = (stale0 & (rd_count1 == 5'd0))
                       | (stale1 & (rd_count0 == 5'd0));
    assign loss        = aligned & (align_split | overrun_new | lane_down | lane_drift);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned       <= 1'b0;
            align_lost    <= 1'b0;
            overrun_seen0 <= 1'b0;
            overrun_seen1 <= 1'b0;
        end else begin
            if (found)
                aligned <= 1'b1;
            else if (loss)
                aligned <= 1'b0;
            align_lost    <= loss;
            overrun_seen0 <= overrun0;
            overrun_seen1 <= overrun1;
        end
    end

    // Link word
    // A pair read in the cycle that alignment is lost is dropped with the
    // rest. The first lane carries bits 31:0 and flags 3:0.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_data  <= 64'd0;
            word_k     <= 8'd0;
        end else begin
            word_valid <= stage_word & aligned & ~loss;
            if (stage_word) begin
                word_data <= {stage1[31:0], stage0[31:0]};
                word_k    <= {stage1[35:32], stage0[35:32]};
            end
        end
    end

    // ==================================================================
    // Assertions
    // ==================================================================

    // The reset only disables the checks here, it is not a data input.
    /* verilator lint_off SYNCASYNCNET */
    read_needs_entry0 : assert property (
        @(posedge clk) disable iff (!rst_n)
        !rd_en0 || (rd_count0 != 5'd0)
    );

    read_needs_entry1 : assert property (
        @(posedge clk) disable iff (!rst_n)
        !rd_en1 || (rd_count1 != 5'd0)
    );
    /* verilator lint_on SYNCASYNCNET */

endmodule
