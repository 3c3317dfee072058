// ------------------------------------------------------------------
// xbar.v  Receive and ingress writes into the queue sources
// ------------------------------------------------------------------

module xbar #(
    parameter NUM_VC = 4
) (
    // link A receive
    input  wire                a_wr_valid,
    input  wire                a_wr_first,
    input  wire [1:0]          a_wr_port,
    input  wire [2:0]          a_wr_vc,
    input  wire [63:0]         a_wr_data,
    input  wire                a_wr_commit,
    input  wire                a_wr_rewind,
    output wire [4*NUM_VC-1:0] a_promise_cross,
    output wire [4*NUM_VC-1:0] a_promise_local,

    // link B receive
    input  wire                b_wr_valid,
    input  wire                b_wr_first,
    input  wire [1:0]          b_wr_port,
    input  wire [2:0]          b_wr_vc,
    input  wire [63:0]         b_wr_data,
    input  wire                b_wr_commit,
    input  wire                b_wr_rewind,
    output wire [4*NUM_VC-1:0] b_promise_cross,
    output wire [4*NUM_VC-1:0] b_promise_local,

    // local ingress
    input  wire                local_wr_valid,
    input  wire                local_wr_first,
    input  wire [1:0]          local_wr_port,
    input  wire [2:0]          local_wr_vc,
    input  wire [63:0]         local_wr_data,
    input  wire                local_wr_commit,
    input  wire                local_wr_rewind,
    output wire                local_wr_ready,
    output wire [4*NUM_VC-1:0] local_promise_a,
    output wire [4*NUM_VC-1:0] local_promise_b,

    // queue A: link B, local ingress
    output wire                qa_src0_valid,
    output wire                qa_src0_first,
    output wire [2:0]          qa_src0_vc,
    output wire [63:0]         qa_src0_data,
    output wire                qa_src0_commit,
    output wire                qa_src0_rewind,
    output wire                qa_src1_valid,
    output wire                qa_src1_first,
    output wire [2:0]          qa_src1_vc,
    output wire [63:0]         qa_src1_data,
    output wire                qa_src1_commit,
    output wire                qa_src1_rewind,
    input  wire                qa_src1_ready,
    input  wire [4*NUM_VC-1:0] qa_promise0,
    input  wire [4*NUM_VC-1:0] qa_promise1,

    // queue B: link A, local ingress
    output wire                qb_src0_valid,
    output wire                qb_src0_first,
    output wire [2:0]          qb_src0_vc,
    output wire [63:0]         qb_src0_data,
    output wire                qb_src0_commit,
    output wire                qb_src0_rewind,
    output wire                qb_src1_valid,
    output wire                qb_src1_first,
    output wire [2:0]          qb_src1_vc,
    output wire [63:0]         qb_src1_data,
    output wire                qb_src1_commit,
    output wire                qb_src1_rewind,
    input  wire                qb_src1_ready,
    input  wire [4*NUM_VC-1:0] qb_promise0,
    input  wire [4*NUM_VC-1:0] qb_promise1,

    // queue L: link A, link B
    output wire                ql_src0_valid,
    output wire                ql_src0_first,
    output wire [2:0]          ql_src0_vc,
    output wire [63:0]         ql_src0_data,
    output wire                ql_src0_commit,
    output wire                ql_src0_rewind,
    output wire                ql_src1_valid,
    output wire                ql_src1_first,
    output wire [2:0]          ql_src1_vc,
    output wire [63:0]         ql_src1_data,
    output wire                ql_src1_commit,
    output wire                ql_src1_rewind,
    input  wire [4*NUM_VC-1:0] ql_promise0,
    input  wire [4*NUM_VC-1:0] ql_promise1
);

    // ==================================================================
    // Destination decode
    // ==================================================================

    // Each source holds its port for the whole frame, commit or rewind
    // included. A queue reads first, VC and data only with valid, so these
    // fan out to both destinations unqualified.
    localparam [1:0] PORT_A     = 2'd0;
    localparam [1:0] PORT_B     = 2'd1;
    localparam [1:0] PORT_LOCAL = 2'd2;

    wire a_to_b     = (a_wr_port == PORT_B);
    wire a_to_local = (a_wr_port == PORT_LOCAL);
    wire b_to_a     = (b_wr_port == PORT_A);
    wire b_to_local = (b_wr_port == PORT_LOCAL);
    wire local_to_a = (local_wr_port == PORT_A);
    wire local_to_b = (local_wr_port == PORT_B);

    // ==================================================================
    // Queue A
    // ==================================================================

    assign qa_src0_valid  = b_wr_valid & b_to_a;
    assign qa_src0_first  = b_wr_first;
    assign qa_src0_vc     = b_wr_vc;
    assign qa_src0_data   = b_wr_data;
    assign qa_src0_commit = b_wr_commit & b_to_a;
    assign qa_src0_rewind = b_wr_rewind & b_to_a;

    assign qa_src1_valid  = local_wr_valid & local_to_a;
    assign qa_src1_first  = local_wr_first;
    assign qa_src1_vc     = local_wr_vc;
    assign qa_src1_data   = local_wr_data;
    assign qa_src1_commit = local_wr_commit & local_to_a;
    assign qa_src1_rewind = local_wr_rewind & local_to_a;

    // ==================================================================
    // Queue B
    // ==================================================================

    assign qb_src0_valid  = a_wr_valid & a_to_b;
    assign qb_src0_first  = a_wr_first;
    assign qb_src0_vc     = a_wr_vc;
    assign qb_src0_data   = a_wr_data;
    assign qb_src0_commit = a_wr_commit & a_to_b;
    assign qb_src0_rewind = a_wr_rewind & a_to_b;

    assign qb_src1_valid  = local_wr_valid & local_to_b;
    assign qb_src1_first  = local_wr_first;
    assign qb_src1_vc     = local_wr_vc;
    assign qb_src1_data   = local_wr_data;
    assign qb_src1_commit = local_wr_commit & local_to_b;
    assign qb_src1_rewind = local_wr_rewind & local_to_b;

    // ==================================================================
    // Queue L
    // ==================================================================

    assign ql_src0_valid  = a_wr_valid & a_to_local;
    assign ql_src0_first  = a_wr_first;
    assign ql_src0_vc     = a_wr_vc;
    assign ql_src0_data   = a_wr_data;
    assign ql_src0_commit = a_wr_commit & a_to_local;
    assign ql_src0_rewind = a_wr_rewind & a_to_local;

    assign ql_src1_valid  = b_wr_valid & b_to_local;
    assign ql_src1_first  = b_wr_first;
    assign ql_src1_vc     = b_wr_vc;
    assign ql_src1_data   = b_wr_data;
    assign ql_src1_commit = b_wr_commit & b_to_local;
    assign ql_src1_rewind = b_wr_rewind & b_to_local;

    // ==================================================================
    // Promises and ready back to the sources
    // ==================================================================

    assign a_promise_cross = qb_promise0;
    assign a_promise_local = ql_promise0;
    assign b_promise_cross = qa_promise0;
    assign b_promise_local = ql_promise1;
    assign local_promise_a = qa_promise1;
    assign local_promise_b = qb_promise1;

    // the local ingress writes only to queue A or B
    assign local_wr_ready  = local_to_b ? qb_src1_ready : qa_src1_ready;

endmodule
