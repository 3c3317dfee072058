// ------------------------------------------------------------------
// clk_mux.v  Test clock multiplexer wrapper
// ------------------------------------------------------------------

module clk_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire select,
    output wire clk_out
);

    // The kit has no dedicated clock mux. mux2_2 has close rise and fall
    // delays and drives 0.6 pF, enough for the first tree buffer.
    sg13g2_mux2_2 u_cell (
        .A0 (clk_func),
        .A1 (clk_test),
        .S  (select),
        .X  (clk_out)
    );

endmodule
