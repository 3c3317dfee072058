// ------------------------------------------------------------------
// crc8_word.v  CRC-8 of a control word
// ------------------------------------------------------------------

module crc8_word (
    input  wire [55:0] data,
    output wire [7:0]  crc
);

    localparam [7:0] POLYNOMIAL = 8'h07;
    localparam [7:0] INITIAL    = 8'hFF;

    // ==================================================================
    // Equations
    // ==================================================================

    // Row i holds the terms of {1, data} that output bit i XORs, where the
    // constant term carries the initial value. It is found by running the
    // bit-serial rule on term sets, bit 0 first.
    function [8*57-1:0] term_matrix;
        input [7:0] polynomial;
        integer step;
        integer row;
        reg [56:0] feedback;
        begin
            term_matrix = {8*57{1'b0}};
            for (row = 0; row < 8; row = row + 1)
                term_matrix[57*row + 56] = INITIAL[row];

            for (step = 0; step < 56; step = step + 1) begin
                feedback = term_matrix[57*7 +: 57];
                feedback[step] = ~feedback[step];
                for (row = 7; row > 0; row = row - 1)
                    term_matrix[57*row +: 57] = term_matrix[57*(row-1) +: 57] ^ (polynomial[row] ? feedback : 57'd0);
                term_matrix[0 +: 57] = polynomial[0] ? feedback : 57'd0;
            end
        end
    endfunction

    localparam [8*57-1:0] TERMS = term_matrix(POLYNOMIAL);

    wire [56:0] inputs = {1'b1, data};

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            assign crc[bit_index] = ^(inputs & TERMS[57*bit_index +: 57]);
        end
    endgenerate

endmodule
