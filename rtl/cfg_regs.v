// ------------------------------------------------------------------
// cfg_regs.v  Settings, link state and counters
// ------------------------------------------------------------------

module cfg_regs #(
    parameter NUM_VC = 4
) (
    input  wire                clk,
    input  wire                rst_n,

    // counter pulses and link state
    input  wire [12:0]         count_a,
    input  wire [12:0]         count_b,
    input  wire [6:0]          count_local,
    input  wire [1:0]          state_a,
    input  wire [1:0]          state_b,

    // settings
    output wire [3*NUM_VC-1:0] priority_a,
    output wire [8*NUM_VC-1:0] weight_a,
    output wire [3*NUM_VC-1:0] priority_b,
    output wire [8*NUM_VC-1:0] weight_b,
    output reg  [15:0]         replay_timeout,

    // register commands
    input  wire                reg_valid,
    input  wire                reg_write,
    input  wire [7:0]          reg_addr,
    // no register is wider than 16 bits, so bits 31:16 go unused
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]         reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0]         reg_rdata,

    // route table
    output wire                route_wr_en,
    output wire [5:0]          route_wr_vcid,
    output wire [1:0]          route_wr_port,
    output wire [5:0]          route_rd_vcid,
    input  wire [1:0]          route_rd_port
);

    localparam integer COUNTERS    = 33;
    localparam integer VC_COUNT    = NUM_VC;
    localparam [2:0]   VC_LIMIT    = VC_COUNT[2:0];
    localparam [7:0]   VC_REGISTER = VC_COUNT[7:0];

    genvar vc;
    genvar index;
    genvar bit_index;

    // ==================================================================
    // Address decode
    // ==================================================================

    wire       write      = reg_valid & reg_write;
    wire [2:0] vc_field   = reg_addr[2:0];

    wire       at_route   = (reg_addr[7:6] == 2'b00);
    wire       at_vc_a    = (reg_addr[7:3] == 5'b01000) & (vc_field < VC_LIMIT);
    wire       at_vc_b    = (reg_addr[7:3] == 5'b01001) & (vc_field < VC_LIMIT);
    wire       at_timeout = (reg_addr == 8'h50);
    wire       at_state   = (reg_addr == 8'h51);
    wire       at_num_vc  = (reg_addr == 8'h52);

    // ==================================================================
    // Route entries
    // ==================================================================

    assign route_wr_en   = write & at_route;
    assign route_wr_vcid = reg_addr[5:0];
    assign route_wr_port = reg_wdata[1:0];
    assign route_rd_vcid = reg_addr[5:0];

    // ==================================================================
    // VC priority and weight per link output
    // ==================================================================

    wire [31:0] vc_word_a [0:7];
    wire [31:0] vc_word_b [0:7];

    generate
        for (vc = 0; vc < NUM_VC; vc = vc + 1) begin : g_vc
            reg [2:0] priority_value_a;
            reg [7:0] weight_value_a;
            reg [2:0] priority_value_b;
            reg [7:0] weight_value_b;

            wire      selected = (vc_field == vc);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    priority_value_a <= 3'd0;
                    weight_value_a   <= 8'd64;
                    priority_value_b <= 3'd0;
                    weight_value_b   <= 8'd64;
                end else begin
                    if (write & at_vc_a & selected) begin
                        priority_value_a <= reg_wdata[2:0];
                        weight_value_a   <= reg_wdata[15:8];
                    end

                    if (write & at_vc_b & selected) begin
                        priority_value_b <= reg_wdata[2:0];
                        weight_value_b   <= reg_wdata[15:8];
                    end
                end
            end

            assign priority_a[3*vc +: 3] = priority_value_a;
            assign weight_a[8*vc +: 8]   = weight_value_a;
            assign priority_b[3*vc +: 3] = priority_value_b;
            assign weight_b[8*vc +: 8]   = weight_value_b;
            assign vc_word_a[vc]         = {16'd0, weight_value_a, 5'd0, priority_value_a};
            assign vc_word_b[vc]         = {16'd0, weight_value_b, 5'd0, priority_value_b};
        end

        for (vc = NUM_VC; vc < 8; vc = vc + 1) begin : g_no_vc
            assign vc_word_a[vc] = 32'd0;
            assign vc_word_b[vc] = 32'd0;
        end
    endgenerate

    // ==================================================================
    // Replay time-out
    // ==================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            replay_timeout <= 16'd2048;
        else if (write & at_timeout)
            replay_timeout <= reg_wdata[15:0];
    end

    // ==================================================================
    // Counters
    // ==================================================================

    // Count pulses
    // They are registered first, because several come from far units or
    // straight from loc_out_ready. Every count lands one cycle after its
    // event. Link A is at 0 to 12, link B at 13 to 25, local port at 26 to 32.
    reg  [COUNTERS-1:0] pulses;
    wire [COUNTERS-1:0] count_select;
    wire [COUNTERS-1:0] count_column [0:31];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pulses <= {COUNTERS{1'b0}};
        else
            pulses <= {count_local, count_b, count_a};
    end

    // Each counter is two 16-bit halves. The upper half counts when the
    // lower one wraps, which a flag register marks a count ahead, so no
    // carry runs through all 32 bits in one cycle.
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : g_counter
            reg [31:0] value;
            reg        low_full;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    value[15:0] <= 16'd0;
                    low_full    <= 1'b0;
                end else if (pulses[index]) begin
                    value[15:0] <= value[15:0] + 16'd1;
                    low_full    <= value[15:0] == 16'hFFFE;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    value[31:16] <= 16'd0;
                else if (pulses[index] & low_full)
                    value[31:16] <= value[31:16] + 16'd1;
            end

            // read select
            if (index < 13) begin : g_link_a
                assign count_select[index] = reg_addr == 8'h80 + index;
            end else if (index < 26) begin : g_link_b
                assign count_select[index] = reg_addr == 8'h90 + index - 13;
            end else begin : g_local
                assign count_select[index] = reg_addr == 8'hA0 + index - 26;
            end

            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_bit
                assign count_column[bit_index][index] = value[bit_index] & count_select[index];
            end
        end
    endgenerate

    // ==================================================================
    // Read back
    // ==================================================================

    // A write returns the value written, as the register keeps it. A
    // counter read in the cycle of its event, or in the cycle after,
    // returns its value before the count. The selects are exclusive, so
    // the read value is an OR of masked words.
    wire [31:0] route_word   = {30'd0, (write ? reg_wdata[1:0] : route_rd_port)};
    wire [31:0] vc_written   = {16'd0, reg_wdata[15:8], 5'd0, reg_wdata[2:0]};
    wire [31:0] timeout_word = {16'd0, (write ? reg_wdata[15:0] : replay_timeout)};
    wire [31:0] state_word   = {28'd0, state_b, state_a};
    wire [31:0] vc_a_word    = write ? vc_written : vc_word_a[vc_field];
    wire [31:0] vc_b_word    = write ? vc_written : vc_word_b[vc_field];
    wire [31:0] count_word;

    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_count_word
            assign count_word[bit_index] = |count_column[bit_index];
        end
    endgenerate

    wire [31:0] read_value = ({32{at_route}}   & route_word)
                           | ({32{at_vc_a}}    & vc_a_word)
                           | ({32{at_vc_b}}    & vc_b_word)
                           | ({32{at_timeout}} & timeout_word)
                           | ({32{at_state}}   & state_word)
                           | ({32{at_num_vc}}  & {24'd0, VC_REGISTER})
                           | count_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reg_rdata <= 32'd0;
        else if (reg_valid)
            reg_rdata <= read_value;
    end

endmodule
