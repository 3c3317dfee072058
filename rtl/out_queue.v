// ------------------------------------------------------------------
// out_queue.v  Output queue of 32 frame slots in two banks
// ------------------------------------------------------------------

module out_queue #(
    parameter NUM_VC       = 4,
    parameter SOURCE1_LINK = 0,
    parameter READER_LINK  = 1
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    // source 0 (a link)
    input  wire                src0_valid,
    input  wire                src0_first,
    input  wire [2:0]          src0_vc,
    input  wire [63:0]         src0_data,
    input  wire                src0_commit,
    input  wire                src0_rewind,

    // source 1 (a link or the local ingress)
    input  wire                src1_valid,
    input  wire                src1_first,
    input  wire [2:0]          src1_vc,
    input  wire [63:0]         src1_data,
    input  wire                src1_commit,
    input  wire                src1_rewind,
    output wire                src1_ready,

    // free share of each source per region
    output wire [4*NUM_VC-1:0] promise0,
    output wire [4*NUM_VC-1:0] promise1,

    // read port
    output reg  [NUM_VC-1:0]   frame_ready,
    input  wire                rd_start,
    input  wire [2:0]          rd_vc,
    input  wire                rd_ready,
    output wire                rd_valid,
    output wire [63:0]         rd_data,
    output wire                rd_last,
    output wire [4:0]          rd_index,
    input  wire                rd_release,
    input  wire                rd_abort
);

    // ==================================================================
    // Sizes
    // ==================================================================

    localparam integer REGION      = 32 / NUM_VC;
    localparam integer SHARE0      = (SOURCE1_LINK != 0) ? REGION / 2 : REGION - 2;
    localparam integer SHARE1      = (SOURCE1_LINK != 0) ? REGION / 2 : 2;
    localparam integer PAIRS       = 2 * NUM_VC;
    localparam integer VC_COUNT    = NUM_VC;
    localparam [4:0]   REGION_SIZE = REGION[4:0];
    localparam [3:0]   SOURCE_STEP = VC_COUNT[3:0];
    localparam         LINK1       = (SOURCE1_LINK != 0);
    localparam         READER      = (READER_LINK != 0);

    genvar source;
    genvar region;
    genvar bank;
    genvar entry;
    genvar position;

    // ==================================================================
    // Source inputs
    // ==================================================================

    wire [1:0]   in_valid  = {src1_valid & src1_ready, src0_valid};
    wire [1:0]   in_first  = {src1_first,  src0_first};
    wire [5:0]   in_vc     = {src1_vc,     src0_vc};
    wire [127:0] in_data   = {src1_data,   src0_data};
    wire [1:0]   in_commit = {src1_commit, src0_commit};
    wire [1:0]   in_rewind = {src1_rewind, src0_rewind};

    // per source, from the skid buffers and port state
    wire [1:0]   head_valid;
    wire [1:0]   head_bank;
    wire [9:0]   head_slot;
    wire [7:0]   head_pair_word;
    wire [127:0] head_data;
    wire [1:0]   consume;
    wire [1:0]   commit_now;
    wire [5:0]   port_region_all;
    wire [1:0]   push_valid;
    wire [5:0]   push_region;
    wire [1:0]   skid_full;

    // per source and region, index source * NUM_VC + region
    wire [PAIRS-1:0]   pair_free;
    wire [5*PAIRS-1:0] pair_tail;
    wire [5*PAIRS-1:0] pair_head;
    wire [4*PAIRS-1:0] pair_promise;
    wire [PAIRS-1:0]   pair_commit;
    wire [PAIRS-1:0]   pair_release;

    // per region
    wire [NUM_VC-1:0]  region_pop;
    wire [NUM_VC-1:0]  region_head_source;
    wire [NUM_VC-1:0]  frame_ready_next;

    // ==================================================================
    // Reader state
    // ==================================================================

    reg        reading;
    reg  [2:0] read_vc;
    reg  [4:0] deliver;
    reg  [4:0] even_pair;
    reg  [4:0] odd_pair;

    // next word to request from each bank
    wire [5:0] even_word    = {even_pair, 1'b0};
    wire [5:0] odd_word     = {odd_pair, 1'b1};

    wire       flush        = rd_start | rd_release | rd_abort;
    wire       reading_next = rd_start | (reading & ~rd_release & ~rd_abort);
    wire [2:0] read_vc_next = rd_start ? rd_vc : read_vc;

    // ==================================================================
    // Share accounting per source and region
    // ==================================================================

    // A source owns fixed slots of each region and fills them as a ring,
    // so commits advance the tail and releases the head.
    generate
        for (source = 0; source < 2; source = source + 1) begin : g_pair_source
            for (region = 0; region < NUM_VC; region = region + 1) begin : g_pair_region
                localparam integer INDEX    = source * NUM_VC + region;
                localparam integer SHARE_I  = (source == 0) ? SHARE0 : SHARE1;
                localparam integer FIRST_I  = REGION * region + ((source == 0) ? 0 : SHARE0);
                localparam integer LAST_I   = FIRST_I + SHARE_I - 1;
                localparam [3:0]   SHARE    = SHARE_I[3:0];
                localparam [4:0]   FIRST    = FIRST_I[4:0];
                localparam [4:0]   LAST     = LAST_I[4:0];

                reg  [3:0] promise;
                reg  [4:0] tail;
                reg  [4:0] head;

                wire       commit = pair_commit[INDEX];
                wire       freed  = pair_release[INDEX];

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        promise <= SHARE;
                        tail    <= FIRST;
                        head    <= FIRST;
                    end else begin
                        if (commit & ~freed)
                            promise <= promise - 4'd1;
                        else if (freed & ~commit)
                            promise <= promise + 4'd1;

                        if (commit)
                            tail <= (tail == LAST) ? FIRST : tail + 5'd1;

                        if (freed)
                            head <= (head == LAST) ? FIRST : head + 5'd1;
                    end
                end

                assign pair_free[INDEX]          = (promise != 4'd0);
                assign pair_promise[4*INDEX +: 4] = promise;
                assign pair_tail[5*INDEX +: 5]    = tail;
                assign pair_head[5*INDEX +: 5]    = head;
                assign pair_commit[INDEX]         = commit_now[source] & (port_region_all[3*source +: 3] == region);
                assign pair_release[INDEX]        = region_pop[region] & (region_head_source[region] == source);
            end
        end
    endgenerate

    assign promise0 = pair_promise[0 +: 4*NUM_VC];
    assign promise1 = pair_promise[4*NUM_VC +: 4*NUM_VC];

    // ==================================================================
    // Write sources: slot allocation and skid buffers
    // ==================================================================

    generate
        for (source = 0; source < 2; source = source + 1) begin : g_source
            wire        valid  = in_valid[source];
            wire        first  = in_first[source];
            wire [2:0]  vc     = in_vc[3*source +: 3];
            wire [63:0] data   = in_data[64*source +: 64];
            wire        commit = in_commit[source];
            wire        rewind = in_rewind[source];

            // frame in reception
            reg         port_open;
            reg  [2:0]  port_region;
            reg  [4:0]  port_slot;
            reg  [4:0]  port_word;

            // region lookup for a header
            wire [7:0]  free_wide  = {{(8 - NUM_VC){1'b0}}, pair_free[source*NUM_VC +: NUM_VC]};
            wire [39:0] tail_wide  = {{(40 - 5*NUM_VC){1'b0}}, pair_tail[5*source*NUM_VC +: 5*NUM_VC]};
            wire        vc_in_range = ({29'd0, vc} < NUM_VC);
            wire        region_ok  = vc_in_range & free_wide[vc];
            wire [4:0]  first_slot = tail_wide[5*vc +: 5];

            // words 0 to 30 are stored, later words are dropped
            wire        take_first = valid & first & region_ok;
            wire        take_word  = valid & ~first & port_open & (port_word != 5'd31);
            wire        enqueue    = take_first | take_word;

            wire [4:0]  enqueue_slot   = first ? first_slot : port_slot;
            wire [4:0]  enqueue_word   = first ? 5'd0 : port_word;
            wire [2:0]  enqueue_region = first ? vc : port_region;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    port_open   <= 1'b0;
                    port_region <= 3'd0;
                    port_slot   <= 5'd0;
                    port_word   <= 5'd0;
                end else if (valid & first) begin
                    port_open   <= region_ok;
                    port_region <= vc;
                    port_slot   <= first_slot;
                    port_word   <= 5'd1;
                end else begin
                    if (commit | rewind)
                        port_open <= 1'b0;

                    if (take_word)
                        port_word <= port_word + 5'd1;
                end
            end

            assign commit_now[source]            = commit & port_open;
            assign port_region_all[3*source +: 3] = port_region;

            // skid buffer, entry tag {slot, word, region, push}
            reg  [1:0]  count;
            reg         write_pointer;
            reg         read_pointer;
            reg  [27:0] entry_tag;
            reg  [63:0] entry_data0;
            reg  [63:0] entry_data1;

            wire        newest   = ~write_pointer;
            wire [13:0] top_tag  = read_pointer ? entry_tag[27:14] : entry_tag[13:0];
            wire        top_push = top_tag[0];

            // A commit marks the frame's last word still waiting, so the
            // frame becomes readable only once all its words are in the banks.
            wire        held_after   = (count == 2'd2) | ((count == 2'd1) & ~consume[source]);
            wire        mark_arrival = commit_now[source] & enqueue;
            wire        mark_newest  = commit_now[source] & ~enqueue & held_after;
            wire        push_direct  = commit_now[source] & ~enqueue & ~held_after;
            wire        push_popped  = consume[source] & top_push;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count         <= 2'd0;
                    write_pointer <= 1'b0;
                    read_pointer  <= 1'b0;
                    entry_tag     <= 28'd0;
                end else begin
                    count <= count + {1'b0, enqueue} - {1'b0, consume[source]};

                    if (enqueue)
                        write_pointer <= ~write_pointer;

                    if (consume[source])
                        read_pointer <= ~read_pointer;

                    // written per entry, as in route_table
                    if (enqueue && !write_pointer)
                        entry_tag[13:0] <= {enqueue_slot, enqueue_word, enqueue_region, mark_arrival};

                    if (enqueue && write_pointer)
                        entry_tag[27:14] <= {enqueue_slot, enqueue_word, enqueue_region, mark_arrival};

                    if (mark_newest)
                        entry_tag[14*newest] <= 1'b1;
                end
            end

            // entry data
            wire gated_clk0;
            wire gated_clk1;

            clk_gate u_gate_entry0 (
                .clk         (clk),
                .enable      (enqueue & ~write_pointer),
                .test_enable (scan_en),
                .gated_clk   (gated_clk0)
            );

            clk_gate u_gate_entry1 (
                .clk         (clk),
                .enable      (enqueue & write_pointer),
                .test_enable (scan_en),
                .gated_clk   (gated_clk1)
            );

            always @(posedge gated_clk0) begin
                entry_data0 <= data;
            end

            always @(posedge gated_clk1) begin
                entry_data1 <= data;
            end

            assign head_valid[source]          = (count != 2'd0);
            assign head_slot[5*source +: 5]    = top_tag[13:9];
            assign head_pair_word[4*source +: 4] = top_tag[8:5];
            assign head_bank[source]           = top_tag[4];
            assign head_data[64*source +: 64]  = read_pointer ? entry_data1 : entry_data0;
            assign push_valid[source]          = push_direct | push_popped;
            assign push_region[3*source +: 3]  = push_popped ? top_tag[3:1] : port_region;
            assign skid_full[source]           = (count == 2'd2);

            // The reset only disables the checks here.
            /* verilator lint_off SYNCASYNCNET */

            skid_no_overflow : assert property (
                @(posedge clk) disable iff (!rst_n)
                !(enqueue && skid_full[source] && !consume[source])
            );

            one_push_per_cycle : assert property (
                @(posedge clk) disable iff (!rst_n)
                !(push_direct && push_popped)
            );

            end_apart_from_first : assert property (
                @(posedge clk) disable iff (!rst_n)
                !(valid && first && (commit || rewind))
            );

            /* verilator lint_on SYNCASYNCNET */
        end
    endgenerate

    // local ingress is held off while its skid buffer is full
    assign src1_ready = LINK1 | ~skid_full[1];

    // ==================================================================
    // Commit order per region
    // ==================================================================

    // Each region lists the source of its committed frames in commit
    // order, and the slot is that source's ring head. Pushes wait a cycle
    // in a register, which keeps the bank grants out of the frame_ready path.
    reg  [1:0] push_held;
    reg  [5:0] push_held_region;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_held        <= 2'b00;
            push_held_region <= 6'd0;
        end else begin
            push_held        <= push_valid;
            push_held_region <= push_region;
        end
    end

    generate
        for (region = 0; region < NUM_VC; region = region + 1) begin : g_order
            reg  [4:0]        order_count;
            reg  [REGION-1:0] order_list;

            wire              pop   = region_pop[region];
            wire              push0 = push_held[0] & (push_held_region[2:0] == region);
            wire              push1 = push_held[1] & (push_held_region[5:3] == region);

            // Both outcomes of a pop are formed from registers, and the pop,
            // which comes late from the reader, only picks between them.
            wire [4:0]        count_less  = order_count - 5'd1;
            wire [4:0]        place_stay  = order_count + {4'd0, push0};
            wire [4:0]        place_pop   = count_less + {4'd0, push0};
            wire [4:0]        count_stay  = place_stay + {4'd0, push1};
            wire [4:0]        count_pop   = place_pop + {4'd0, push1};
            wire [REGION-1:0] list_shift  = order_list >> 1;
            wire [REGION-1:0] list_stay;
            wire [REGION-1:0] list_pop;

            for (position = 0; position < REGION; position = position + 1) begin : g_position
                assign list_stay[position] = (position < order_count) ? order_list[position] : (push1 & (place_stay == position));
                assign list_pop[position]  = (position < count_less) ? list_shift[position] : (push1 & (place_pop == position));
            end

            wire [4:0]        count_next = pop ? count_pop : count_stay;
            wire [REGION-1:0] list_next  = pop ? list_pop : list_stay;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    order_count <= 5'd0;
                    order_list  <= {REGION{1'b0}};
                end else begin
                    order_count <= count_next;
                    order_list  <= list_next;
                end
            end

            // the frame being read does not count as ready
            wire busy_next  = reading_next & (read_vc_next == region);
            wire ready_busy = pop ? (count_pop > 5'd1) : (count_stay > 5'd1);
            wire ready_idle = pop ? (count_pop != 5'd0) : (count_stay != 5'd0);

            assign region_pop[region]         = rd_release & (read_vc == region);
            assign region_head_source[region] = order_list[0];
            assign frame_ready_next[region]   = busy_next ? ready_busy : ready_idle;

            /* verilator lint_off SYNCASYNCNET */

            order_no_overflow : assert property (
                @(posedge clk) disable iff (!rst_n)
                count_next <= REGION_SIZE
            );

            /* verilator lint_on SYNCASYNCNET */
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_ready <= {NUM_VC{1'b0}};
        else
            frame_ready <= frame_ready_next;
    end

    // ==================================================================
    // Reader requests
    // ==================================================================

    // A start reads words 0 and 1 in its own cycle, from the head of
    // rd_vc, unless that region gives up its head in the same cycle.
    wire        early_start      = rd_start & ~(rd_release & (rd_vc == read_vc));
    wire [2:0]  lookup_vc        = rd_start ? rd_vc : read_vc;
    wire [3:0]  request_even     = rd_start ? 4'd0 : even_pair[3:0];
    wire [3:0]  request_odd      = rd_start ? 4'd0 : odd_pair[3:0];

    // slot of the frame being read, the head of its region
    wire [7:0]  head_source_wide = {{(8 - NUM_VC){1'b0}}, region_head_source};
    wire        read_source      = head_source_wide[lookup_vc];
    wire [79:0] pair_head_wide   = {{(80 - 5*PAIRS){1'b0}}, pair_head};
    wire [3:0]  read_pair        = {1'b0, lookup_vc} + (read_source ? SOURCE_STEP : 4'd0);
    wire [4:0]  read_slot        = pair_head_wide[5*read_pair +: 5];

    // Four-word window ahead of the delivered word, even words in bank 0.
    // A word taken this cycle already frees its place, so a steady reader
    // keeps one spare cycle for a bank lost to a write.
    wire        take;
    wire [5:0]  even_ahead = even_word - {1'b0, deliver};
    wire [5:0]  odd_ahead  = odd_word - {1'b0, deliver};
    wire [1:0]  read_request;

    wire        window_even = (even_word <= 6'd30) & ((even_ahead < 6'd4) | ((even_ahead == 6'd4) & take));
    wire        window_odd  = (odd_word <= 6'd29) & ((odd_ahead < 6'd4) | ((odd_ahead == 6'd4) & take));

    assign read_request[0] = early_start | (reading & ~rd_start & window_even);
    assign read_request[1] = early_start | (reading & ~rd_start & window_odd);

    // ==================================================================
    // Bank arbitration
    // ==================================================================

    // Link writes come first, with the last loser of a conflict between
    // two links winning the next one, then a link reader, then the local
    // ingress, and a local reader takes what is left.
    reg         favour_src1;
    wire [1:0]  conflict;
    wire [1:0]  grant_src0;
    wire [1:0]  grant_src1;
    wire [1:0]  grant_read;

    reg  [1:0]  bank_enable;
    reg  [1:0]  bank_write;
    reg  [17:0] bank_addr;
    wire [1:0]  wdata_load;
    wire [1:0]  gated_wdata_clk;
    reg  [63:0] bank_wdata0;
    reg  [63:0] bank_wdata1;
    wire [63:0] bank_rdata0;
    wire [63:0] bank_rdata1;


    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_arbiter
            wire request0 = head_valid[0] & (head_bank[0] == bank);
            wire request1 = head_valid[1] & (head_bank[1] == bank);
            wire request2 = read_request[bank];

            wire links_busy;

            if (LINK1) begin : g_two_links
                assign conflict[bank]   = request0 & request1;
                assign grant_src0[bank] = request0 & ~(request1 & favour_src1);
                assign grant_src1[bank] = request1 & ~(request0 & ~favour_src1);
                assign links_busy       = request0 | request1;
                assign grant_read[bank] = request2 & ~links_busy;
            end else if (READER) begin : g_link_reader
                assign conflict[bank]   = 1'b0;
                assign grant_src0[bank] = request0;
                assign links_busy       = request0;
                assign grant_read[bank] = request2 & ~links_busy;
                assign grant_src1[bank] = request1 & ~links_busy & ~request2;
            end else begin : g_local_reader
                assign conflict[bank]   = 1'b0;
                assign grant_src0[bank] = request0;
                assign links_busy       = request0;
                assign grant_src1[bank] = request1 & ~links_busy;
                assign grant_read[bank] = request2 & ~links_busy & ~request1;
            end

            wire [3:0] read_pair_word = bank ? request_odd : request_even;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_enable[bank]         <= 1'b0;
                    bank_write[bank]          <= 1'b0;
                    bank_addr[9*bank +: 9]    <= 9'd0;
                end else begin
                    bank_enable[bank]         <= grant_src0[bank] | grant_src1[bank] | grant_read[bank];
                    bank_write[bank]          <= grant_src0[bank] | grant_src1[bank];
                    if (grant_src0[bank])
                        bank_addr[9*bank +: 9] <= {head_slot[4:0], head_pair_word[3:0]};
                    else if (grant_src1[bank])
                        bank_addr[9*bank +: 9] <= {head_slot[9:5], head_pair_word[7:4]};
                    else
                        bank_addr[9*bank +: 9] <= {read_slot, read_pair_word};
                end
            end

            assign wdata_load[bank] = request0 | request1;

            clk_gate u_gate_wdata (
                .clk         (clk),
                .enable      (wdata_load[bank]),
                .test_enable (scan_en),
                .gated_clk   (gated_wdata_clk[bank])
            );
        end
    endgenerate

    assign consume = {grant_src1[0] | grant_src1[1], grant_src0[0] | grant_src0[1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            favour_src1 <= 1'b0;
        else if (conflict != 2'b00)
            favour_src1 <= ~favour_src1;
    end

    always @(posedge gated_wdata_clk[0]) begin
        bank_wdata0 <= grant_src1[0] ? head_data[127:64] : head_data[63:0];
    end

    always @(posedge gated_wdata_clk[1]) begin
        bank_wdata1 <= grant_src1[1] ? head_data[127:64] : head_data[63:0];
    end

    // ==================================================================
    // Banks
    // ==================================================================

    sram_512x64 u_bank0 (
        .clk    (clk),
        .enable (bank_enable[0]),
        .write  (bank_write[0]),
        .addr   (bank_addr[8:0]),
        .wdata  (bank_wdata0),
        .rdata  (bank_rdata0)
    );

    sram_512x64 u_bank1 (
        .clk    (clk),
        .enable (bank_enable[1]),
        .write  (bank_write[1]),
        .addr   (bank_addr[17:9]),
        .wdata  (bank_wdata1),
        .rdata  (bank_rdata1)
    );

    // ==================================================================
    // Read return
    // ==================================================================

    // tags follow each read through the macro, with bit 1 of the word
    reg  [1:0] tag1_valid;
    reg  [1:0] tag2_valid;
    reg  [1:0] tag3_valid;
    reg  [1:0] tag1_index;
    reg  [1:0] tag2_index;
    reg  [1:0] tag3_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1_valid <= 2'b00;
            tag2_valid <= 2'b00;
            tag3_valid <= 2'b00;
            tag1_index <= 2'd0;
            tag2_index <= 2'd0;
            tag3_index <= 2'd0;
        end else begin
            tag1_valid <= grant_read & {2{rd_start | ~(rd_release | rd_abort)}};
            tag2_valid <= tag1_valid & {2{~flush}};
            tag3_valid <= tag2_valid & {2{~flush}};
            tag1_index <= {request_odd[0], request_even[0]};
            tag2_index <= tag1_index;
            tag3_index <= tag2_index;
        end
    end

    // SRAM output registers, nothing between the macro and these
    wire       gated_rdata_clk0;
    wire       gated_rdata_clk1;
    reg [63:0] rdata0;
    reg [63:0] rdata1;

    clk_gate u_gate_rdata0 (
        .clk         (clk),
        .enable      (tag2_valid[0]),
        .test_enable (scan_en),
        .gated_clk   (gated_rdata_clk0)
    );

    clk_gate u_gate_rdata1 (
        .clk         (clk),
        .enable      (tag2_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (gated_rdata_clk1)
    );

    always @(posedge gated_rdata_clk0) begin
        rdata0 <= bank_rdata0;
    end

    always @(posedge gated_rdata_clk1) begin
        rdata1 <= bank_rdata1;
    end

    // ==================================================================
    // Reorder window and delivery
    // ==================================================================

    wire [1:0] deliver_index = deliver[1:0];
    wire       bypass0       = tag3_valid[0] & ({tag3_index[0], 1'b0} == deliver_index);
    wire       bypass1       = tag3_valid[1] & ({tag3_index[1], 1'b1} == deliver_index);
    reg  [3:0] window_valid;
    wire [3:0] window_clk;
    wire [255:0] window_data;

    // word w of a frame comes from bank w mod 2 into entry w mod 4
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_window
            localparam integer BANK = entry % 2;
            localparam [0:0]   HALF = (entry >= 2);

            reg [63:0] word;

            wire arrive = tag3_valid[BANK] & (tag3_index[BANK] == HALF);

            clk_gate u_gate_window (
                .clk         (clk),
                .enable      (arrive),
                .test_enable (scan_en),
                .gated_clk   (window_clk[entry])
            );

            always @(posedge window_clk[entry]) begin
                word <= (BANK == 0) ? rdata0 : rdata1;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    window_valid[entry] <= 1'b0;
                else if (flush)
                    window_valid[entry] <= 1'b0;
                else
                    window_valid[entry] <= (window_valid[entry] | arrive) & ~(take & (deliver_index == entry));
            end

            assign window_data[64*entry +: 64] = word;
        end
    endgenerate

    assign rd_valid = window_valid[deliver_index] | bypass0 | bypass1;
    assign rd_data  = bypass0 ? rdata0 : (bypass1 ? rdata1 : window_data[64*deliver_index +: 64]);
    assign rd_last  = (deliver == 5'd30);
    assign rd_index = deliver;
    assign take     = rd_valid & rd_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading   <= 1'b0;
            read_vc   <= 3'd0;
            deliver   <= 5'd0;
            even_pair <= 5'd0;
            odd_pair  <= 5'd0;
        end else begin
            reading <= reading_next;
            read_vc <= read_vc_next;

            if (rd_start) begin
                deliver   <= 5'd0;
                even_pair <= grant_read[0] ? 5'd1 : 5'd0;
                odd_pair  <= grant_read[1] ? 5'd1 : 5'd0;
            end else begin
                if (take)
                    deliver <= deliver + 5'd1;

                if (grant_read[0])
                    even_pair <= even_pair + 5'd1;

                if (grant_read[1])
                    odd_pair <= odd_pair + 5'd1;
            end
        end
    end

    // ==================================================================
    // Assertions
    // ==================================================================

    wire [7:0] frame_ready_wide = {{(8 - NUM_VC){1'b0}}, frame_ready};

    /* verilator lint_off SYNCASYNCNET */

    start_needs_frame : assert property (
        @(posedge clk) disable iff (!rst_n)
        !rd_start || frame_ready_wide[rd_vc]
    );

    release_while_reading : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(rd_release || rd_abort) || reading
    );

    start_when_idle : assert property (
        @(posedge clk) disable iff (!rst_n)
        !rd_start || !reading || rd_release || rd_abort
    );

    /* verilator lint_on SYNCASYNCNET */

endmodule
