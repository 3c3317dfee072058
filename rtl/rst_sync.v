// ------------------------------------------------------------------
// rst_sync.v  Reset synchronizer, asynchronous assert
// ------------------------------------------------------------------

module rst_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg  stage1;
    reg  stage2;
    wire clear_n;

    // hold inactive in test mode
    assign clear_n = rst_in_n | test_mode;

    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_out_n = stage2 | test_mode;

endmodule
