// ------------------------------------------------------------------
// crc32_word.v  CRC-32 update over one 64-bit word
// ------------------------------------------------------------------

module crc32_word (
    input  wire [31:0] crc_in,
    input  wire [63:0] data,
    output wire [31:0] crc_out
);

    localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

    // ==================================================================
    // Equations
    // ==================================================================

    // Row i holds the terms of {crc_in, data} that output bit i XORs. It is
    // found by running the bit-serial rule on term sets, bit 0 first.
    function [32*96-1:0] term_matrix;
        input [31:0] polynomial;
        integer step;
        integer row;
        reg [95:0] feedback;
        begin
            term_matrix = {32*96{1'b0}};
            for (row = 0; row < 32; row = row + 1)
                term_matrix[96*row + 64 + row] = 1'b1;

            for (step = 0; step < 64; step = step + 1) begin
                feedback = term_matrix[96*31 +: 96];
                feedback[step] = ~feedback[step];
                for (row = 31; row > 0; row = row - 1)
                    term_matrix[96*row +: 96] = term_matrix[96*(row-1) +: 96] ^ (polynomial[row] ? feedback : 96'd0);
                term_matrix[0 +: 96] = polynomial[0] ? feedback : 96'd0;
            end
        end
    endfunction

    localparam [32*96-1:0] TERMS = term_matrix(POLYNOMIAL);

    wire [95:0] inputs = {crc_in, data};

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_bit
            assign crc_out[bit_index] = ^(inputs & TERMS[96*bit_index +: 96]);
        end
    endgenerate

endmodule
