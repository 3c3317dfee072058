// ------------------------------------------------------------------
// route_table.v  VC-ID to output port table
// ------------------------------------------------------------------

module route_table (
    input  wire       clk,
    input  wire       rst_n,

    // frame lookups
    input  wire [5:0] vcid_a,
    output wire [1:0] port_a,
    input  wire [5:0] vcid_b,
    output wire [1:0] port_b,
    input  wire [5:0] vcid_local,
    output wire [1:0] port_local,

    // configuration
    input  wire       write_en,
    input  wire [5:0] write_vcid,
    input  wire [1:0] write_port,
    input  wire [5:0] read_vcid,
    output wire [1:0] read_port
);

    // 2 bits per VC-ID, 3 (none) after reset
    reg [127:0] entries;
    integer     entry;

    // The write is decoded per entry: a variable part-select write comes
    // out of some synthesis front ends with a negative base, which some
    // simulators read wrongly.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            entries <= {128{1'b1}};
        else
            for (entry = 0; entry < 64; entry = entry + 1)
                if (write_en && write_vcid == entry[5:0])
                    entries[2*entry +: 2] <= write_port;
    end

    assign port_a     = entries[2*vcid_a +: 2];
    assign port_b     = entries[2*vcid_b +: 2];
    assign port_local = entries[2*vcid_local +: 2];
    assign read_port  = entries[2*read_vcid +: 2];

endmodule
