// ------------------------------------------------------------------
// two_switch_side.sv  One switch with its clocks and local port
// ------------------------------------------------------------------

`timescale 1ns/1ps

module two_switch_side #(
    parameter int    SIDE = 0,
    parameter int    LINK = 0,
    parameter string NAME = "west"
) (
    output logic        core_clk,
    output logic        tx_clk,
    input  logic        rx_clk0,
    input  logic [15:0] rx_data0,
    input  logic [1:0]  rx_k0,
    input  logic        rx_clk1,
    input  logic [15:0] rx_data1,
    input  logic [1:0]  rx_k1,
    input  logic        rx_clk2,
    input  logic [15:0] rx_data2,
    input  logic [1:0]  rx_k2,
    input  logic        rx_clk3,
    input  logic [15:0] rx_data3,
    input  logic [1:0]  rx_k3,
    output logic [15:0] tx_data0,
    output logic [1:0]  tx_k0,
    output logic [15:0] tx_data1,
    output logic [1:0]  tx_k1,
    output logic [15:0] tx_data2,
    output logic [1:0]  tx_k2,
    output logic [15:0] tx_data3,
    output logic [1:0]  tx_k3
);

    import two_switch_pkg::*;

    // ==================================================================
    // Clocks
    // ==================================================================

    // Edges follow an accumulated real phase, so a ppm offset holds over
    // any run length.
    real ppm      = 0.0;
    real core_ns  = 8.695;
    real tx_ns    = 8.0;
    real start_ns = 1.0;
    bit  clocks_on = 0;

    initial begin
        real edge_ns;
        core_clk = 1'b0;
        wait (clocks_on);
        core_ns = 8.695 / (1.0 + ppm * 1.0e-6);
        edge_ns = $realtime + start_ns;
        forever begin
            #(edge_ns - $realtime);
            core_clk = ~core_clk;
            edge_ns = edge_ns + core_ns / 2.0;
        end
    end

    initial begin
        real edge_ns;
        tx_clk = 1'b0;
        wait (clocks_on);
        tx_ns = 8.0 / (1.0 + ppm * 1.0e-6);
        edge_ns = $realtime + start_ns * 1.7;
        forever begin
            #(edge_ns - $realtime);
            tx_clk = ~tx_clk;
            edge_ns = edge_ns + tx_ns / 2.0;
        end
    end

    // ==================================================================
    // Switch
    // ==================================================================

    logic       core_rst_n = 1'b1;
    logic       tx_rst_n   = 1'b1;
    logic [3:0] rx_rst_n   = 4'hF;

    logic        loc_in_valid = 1'b0;
    logic [63:0] loc_in_data  = 64'h0;
    logic        loc_in_last  = 1'b0;
    logic        loc_in_ready;
    logic        loc_out_valid;
    logic [63:0] loc_out_data;
    logic        loc_out_last;
    logic        loc_out_ready = 1'b0;
    logic [7:0]  scan_out;

    fsw switch (
        .rx_clk0       (rx_clk0),
        .rx_rst_n0     (rx_rst_n[0]),
        .rx_data0      (rx_data0),
        .rx_k0         (rx_k0),
        .rx_clk1       (rx_clk1),
        .rx_rst_n1     (rx_rst_n[1]),
        .rx_data1      (rx_data1),
        .rx_k1         (rx_k1),
        .rx_clk2       (rx_clk2),
        .rx_rst_n2     (rx_rst_n[2]),
        .rx_data2      (rx_data2),
        .rx_k2         (rx_k2),
        .rx_clk3       (rx_clk3),
        .rx_rst_n3     (rx_rst_n[3]),
        .rx_data3      (rx_data3),
        .rx_k3         (rx_k3),
        .tx_clk        (tx_clk),
        .tx_rst_n      (tx_rst_n),
        .tx_data0      (tx_data0),
        .tx_k0         (tx_k0),
        .tx_data1      (tx_data1),
        .tx_k1         (tx_k1),
        .tx_data2      (tx_data2),
        .tx_k2         (tx_k2),
        .tx_data3      (tx_data3),
        .tx_k3         (tx_k3),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .loc_in_valid  (loc_in_valid),
        .loc_in_data   (loc_in_data),
        .loc_in_last   (loc_in_last),
        .loc_in_ready  (loc_in_ready),
        .loc_out_valid (loc_out_valid),
        .loc_out_data  (loc_out_data),
        .loc_out_last  (loc_out_last),
        .loc_out_ready (loc_out_ready),
        .scan_clk      (1'b0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // ==================================================================
    // Internal state of the linked link
    // ==================================================================

    // Only signals that releases 1.1 and 1.2 both have are read.
    logic [1:0]  link_state;
    logic        aligned;
    logic        loss;
    logic        overrun_new;
    logic        lane_down;
    logic        watch_end;
    logic        align_split;
    logic        lane_drift;
    logic        accepted;
    logic        fifo_write;
    logic [63:0] fifo_data;
    logic [7:0]  fifo_k;
    logic        frame_word;
    logic        receive_enable;
    logic        init_ack_decoded;
    logic        tx_align_taken;
    logic        tx_carries_taken;
    logic [7:0]  tx_next_seq;

    generate
        if (LINK == 0) begin : hook
            assign link_state       = switch.u_tx_a.state;
            assign aligned          = switch.u_align_a.aligned;
            assign loss             = switch.u_align_a.loss;
            assign overrun_new      = switch.u_align_a.overrun_new;
            assign lane_down        = switch.u_align_a.lane_down;
            assign watch_end        = switch.u_align_a.watch_end;
            assign align_split      = switch.u_align_a.align_split;
            assign lane_drift       = switch.u_align_a.lane_drift;
            assign accepted         = switch.u_rx_a.count[0];
            assign fifo_write       = switch.u_tx_fifo_a.wr_en;
            assign fifo_data        = switch.u_tx_fifo_a.wr_data;
            assign fifo_k           = switch.u_tx_fifo_a.wr_k;
            assign frame_word       = switch.u_rx_a.frame_word;
            assign receive_enable   = switch.u_rx_a.receive_enable;
            assign init_ack_decoded = switch.u_rx_a.peer_init_ack_valid;
            assign tx_align_taken   = switch.u_tx_a.wr_align;
            assign tx_carries_taken = switch.u_tx_a.wr_carries;
            assign tx_next_seq      = switch.u_tx_a.next_seq;
        end else begin : hook
            assign link_state       = switch.u_tx_b.state;
            assign aligned          = switch.u_align_b.aligned;
            assign loss             = switch.u_align_b.loss;
            assign overrun_new      = switch.u_align_b.overrun_new;
            assign lane_down        = switch.u_align_b.lane_down;
            assign watch_end        = switch.u_align_b.watch_end;
            assign align_split      = switch.u_align_b.align_split;
            assign lane_drift       = switch.u_align_b.lane_drift;
            assign accepted         = switch.u_rx_b.count[0];
            assign fifo_write       = switch.u_tx_fifo_b.wr_en;
            assign fifo_data        = switch.u_tx_fifo_b.wr_data;
            assign fifo_k           = switch.u_tx_fifo_b.wr_k;
            assign frame_word       = switch.u_rx_b.frame_word;
            assign receive_enable   = switch.u_rx_b.receive_enable;
            assign init_ack_decoded = switch.u_rx_b.peer_init_ack_valid;
            assign tx_align_taken   = switch.u_tx_b.wr_align;
            assign tx_carries_taken = switch.u_tx_b.wr_carries;
            assign tx_next_seq      = switch.u_tx_b.next_seq;
        end
    endgenerate

    // Register commands at the configuration registers, which every
    // release has
    logic        reg_valid;
    logic        reg_write;
    logic [7:0]  reg_addr;

    assign reg_valid = switch.u_cfg.reg_valid;
    assign reg_write = switch.u_cfg.reg_write;
    assign reg_addr  = switch.u_cfg.reg_addr;

    // ==================================================================
    // Link events
    // ==================================================================

    // Values are sampled at the bench's clock edge, before the switch's
    // registers, which see the edge through a clock mux, change.
    longint cycle       = 0;
    int     losses      = 0;
    string  loss_cause  = "";
    real    loss_ns     = -1.0;
    real    aligned_ns  = -1.0;
    real    up_ns       = -1.0;
    real    accept_ns [$];
    real    init_written_ns [$];
    bit     was_aligned = 0;
    int     last_state  = STATE_DOWN;
    bit     watching    = 0;
    int     trace       = 0;
    int     init_ack_drops = 0;

    // LINK_HOLD writes, stamped at the edge where the register takes
    // them, and the times of alignment, state changes and FIFO writes
    // that a hold is judged by
    real        hold_write_ns [$];
    real        aligned_rise_ns [$];
    real        state_change_ns [$];
    int         state_change_to [$];
    bit         record_writes = 0;
    real        fifo_write_ns [$];
    real        bookkeeping_ns [$];

    initial void'($value$plusargs("trace=%d", trace));

    always @(posedge core_clk) begin
        cycle++;
        if (core_rst_n && watching) begin
            if (aligned === 1'b1 && loss === 1'b1) begin
                losses++;
                loss_ns = $realtime;
                loss_cause = "";
                if (align_split === 1'b1) loss_cause = {loss_cause, " split"};
                if (overrun_new === 1'b1) loss_cause = {loss_cause, " overrun"};
                if (lane_down === 1'b1)   loss_cause = {loss_cause, " lane_reset"};
                if (lane_drift === 1'b1)  loss_cause = {loss_cause, " drift"};
                if (watch_end === 1'b1)   loss_cause = {loss_cause, " silent"};
            end
            if (aligned === 1'b1 && !was_aligned) begin
                aligned_ns = $realtime;
                aligned_rise_ns.push_back($realtime);
            end
            if (link_state != last_state) begin
                state_change_ns.push_back($realtime);
                state_change_to.push_back(link_state);
            end
            if (reg_valid === 1'b1 && reg_write === 1'b1 && reg_addr === 8'h53) hold_write_ns.push_back($realtime);
            if (record_writes && fifo_write === 1'b1) fifo_write_ns.push_back($realtime);
            if (record_writes && (tx_align_taken === 1'b1 || tx_carries_taken === 1'b1)) bookkeeping_ns.push_back($realtime);
            if (trace && (link_state != last_state || (aligned === 1'b1) != was_aligned)) begin
                $display("TRACE %0.1f ns  %s: state %s, aligned %0d", $realtime, NAME, state_name(link_state), aligned);
            end
            if (link_state == STATE_UP && last_state != STATE_UP) up_ns = $realtime;
            if (accepted === 1'b1) accept_ns.push_back($realtime);

            // A frame word read in the cycle after an INIT_ACK finds the
            // receiver not yet up and is dropped.
            if (frame_word === 1'b1 && receive_enable !== 1'b1 && init_ack_decoded === 1'b1) begin
                init_ack_drops++;
                $display("INFO  %0.1f ns  %s: frame word read in the cycle after an INIT_ACK, dropped before the link is up",
                         $realtime, NAME);
            end
        end
        was_aligned = (aligned === 1'b1);
        last_state = link_state;
    end

    function automatic real first_init_after(real from_ns);
        foreach (init_written_ns[index]) begin
            if (init_written_ns[index] > from_ns) return init_written_ns[index];
        end
        return -1.0;
    endfunction

    function automatic real first_rise_after(real from_ns);
        foreach (aligned_rise_ns[index]) begin
            if (aligned_rise_ns[index] > from_ns) return aligned_rise_ns[index];
        end
        return -1.0;
    endfunction

    // state at a time, from the changes seen before it
    function automatic int state_at(real at_ns);
        int state;
        state = STATE_DOWN;
        foreach (state_change_ns[index]) begin
            if (state_change_ns[index] > at_ns) break;
            state = state_change_to[index];
        end
        return state;
    endfunction

    function automatic int changes_between(real from_ns, real to_ns);
        int count;
        count = 0;
        foreach (state_change_ns[index]) begin
            if (state_change_ns[index] > from_ns && state_change_ns[index] <= to_ns) count++;
        end
        return count;
    endfunction

    function automatic real first_accept_after(real from_ns);
        foreach (accept_ns[index]) begin
            if (accept_ns[index] > from_ns) return accept_ns[index];
        end
        return -1.0;
    endfunction

    // ==================================================================
    // Transmit rules at the FIFO write
    // ==================================================================

    // Each ALIGN word written is recorded with the state of its writer,
    // and an ALIGN of an up side that is neither periodic nor a doubled
    // word is an answer, attributed to the ALIGN pairs read before it.
    longint last_write_cycle = -1;
    longint last_align_cycle = -100000;
    real    last_align_ns    = -1.0;
    bit     last_write_idle  = 0;
    int     words_since_align = 0;

    int     align_written [5] = '{0, 0, 0, 0, 0};
    int     guard_short     = 0;
    int     idle_early      = 0;
    int     idle_doubled    = 0;
    int     idle_written    = 0;
    int     spacing_long    = 0;
    longint align_gap_min   = 1000000;
    longint idle_gap_min    = 1000000;

    // A word is written in the cycle after it is taken and taken at the
    // earliest a cycle after its pick. An ALIGN picked in the last cycle
    // of initializing is written after the link is up, so the kind
    // follows the state two cycles before the write, and only an ALIGN
    // of a side up in all three cycles is held to the guard.
    int pick_state = STATE_DOWN;
    bit held_up    = 0;
    int state_history [2] = '{STATE_DOWN, STATE_DOWN};

    always @(posedge core_clk) begin
        pick_state = state_history[1];
        held_up = state_history[1] == STATE_UP && state_history[0] == STATE_UP && link_state == STATE_UP;
        state_history[1] = state_history[0];
        state_history[0] = link_state;
        if (core_rst_n && fifo_write === 1'b1 && fifo_k == 8'h01 && fifo_data[7:0] == TYPE_INIT) init_written_ns.push_back($realtime);
        if (!core_rst_n) begin
            last_write_cycle = -1;
            last_align_cycle = -100000;
            last_write_idle = 0;
            words_since_align = 0;
        end else if (fifo_write === 1'b1) begin
            if (fifo_k == 8'hFF && fifo_data == 64'hBCBC_BCBC_BCBC_BCBC) begin
                align_kind kind;
                longint    gap;
                gap = cycle - last_align_cycle;
                if (pick_state != STATE_UP) kind = (pick_state == STATE_INIT) ? KIND_INIT : KIND_DOWN;
                else if (words_since_align >= ALIGN_DUE) kind = KIND_PERIODIC;
                else if (gap < PAIR_MIN) kind = KIND_DOUBLED;
                else kind = KIND_ANSWER;
                if (held_up) begin
                    if (gap < align_gap_min) align_gap_min = gap;
                    if (gap < ALIGN_GUARD) begin
                        guard_short++;
                        rule_violation($sformatf("%s: ALIGN written %0d cycles after the last while up", NAME, gap));
                    end
                end
                if (words_since_align > ALIGN_SPACING) spacing_long++;
                if (kind == KIND_ANSWER) aligns.attribute(SIDE, NAME, last_align_ns, $realtime, core_ns);
                void'(aligns.written(SIDE, pick_state, kind, $realtime, core_ns, words_since_align));
                align_written[kind]++;
                last_align_cycle = cycle;
                last_align_ns = $realtime;
                words_since_align = 0;
            end else begin
                words_since_align++;
            end
            if (fifo_k == 8'h01 && fifo_data[7:0] == TYPE_IDLE) begin
                longint gap;
                idle_written++;
                gap = last_write_cycle < 0 ? 1000000 : cycle - last_write_cycle;
                if (gap < idle_gap_min) idle_gap_min = gap;
                if (gap < IDLE_CYCLES - 1) begin
                    idle_early++;
                    if (last_write_idle) idle_doubled++;
                    rule_violation($sformatf("%s: IDLE written %0d cycles after the last word%s", NAME, gap,
                                             last_write_idle ? ", an IDLE" : ""));
                end
                last_write_idle = 1;
            end else begin
                last_write_idle = 0;
            end
            last_write_cycle = cycle;
        end
    end

    // ==================================================================
    // Replays at the FIFO write
    // ==================================================================

    // The receiver restarts its word count on ABORT, so the first frame
    // word after an ABORT is a header. Each ABORT gets a record of that
    // header, which may follow a later ABORT too: a side that comes up on
    // an INIT_ACK can replay again on the far end's next INIT before it
    // writes a frame. The ack of each control word without restart is
    // this side's expected number as sent.
    real abort_ns [$];
    real replay_header_ns [$];
    int  replay_header_seq [$];
    int  replay_next_seq [$];
    int  header_owed_from = 0;
    real ack_sent_ns [$];
    int  ack_sent [$];

    // A replay that starts with frames outstanding writes the header of
    // base behind its ABORT, a number short of next. The counters of
    // offset 6 count only those starts, and a core reset clears them.
    int  replays_seen = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            header_owed_from = abort_ns.size();
            replays_seen = 0;
        end else if (fifo_write === 1'b1) begin
            if (fifo_k == 8'h01 && fifo_data[7:0] == TYPE_ABORT) begin
                abort_ns.push_back($realtime);
                replay_header_ns.push_back(-1.0);
                replay_header_seq.push_back(-1);
                replay_next_seq.push_back(-1);
            end else if (fifo_k == 8'h00) begin
                if (header_owed_from < abort_ns.size() && fifo_data[23:16] != tx_next_seq) replays_seen++;
                for (int record = header_owed_from; record < abort_ns.size(); record++) begin
                    replay_header_ns[record] = $realtime;
                    replay_header_seq[record] = int'(fifo_data[23:16]);
                    replay_next_seq[record] = int'(tx_next_seq);
                end
                header_owed_from = abort_ns.size();
            end
            if (fifo_k == 8'h01 && fifo_data[24] == 1'b0 &&
                (ack_sent.size() == 0 || ack_sent[ack_sent.size() - 1] != int'(fifo_data[15:8]))) begin
                ack_sent_ns.push_back($realtime);
                ack_sent.push_back(int'(fifo_data[15:8]));
            end
        end
    end

    function automatic int first_abort_after(real from_ns);
        foreach (abort_ns[index]) begin
            if (abort_ns[index] > from_ns) return index;
        end
        return -1;
    endfunction

    function automatic int ack_sent_at(real at_ns);
        int value;
        value = -1;
        foreach (ack_sent_ns[index]) begin
            if (ack_sent_ns[index] > at_ns) break;
            value = ack_sent[index];
        end
        return value;
    endfunction

    // ==================================================================
    // Local ingress
    // ==================================================================

    class ingress_item;
        logic [63:0] words [$];
        bit          config_packet;
        int          vc;
        int          serial;
        int          waited;
    endclass

    ingress_item ingress_queue [$];
    ingress_item current = null;
    int          index   = 0;
    bit          traffic = 0;
    int          num_vc  = 2;
    int          vcid_low  = 0;
    int          vcid_high = 30;
    int          next_vc   = 0;
    int          sent_frames = 0;
    int          timeout_cycles = 2048;
    int          seed = 1;

    function automatic ingress_item new_frame();
        ingress_item item;
        int          vcid;
        item = new();
        item.config_packet = 0;
        item.vc = next_vc;
        next_vc = (next_vc + 1) % num_vc;
        item.serial = board.create(SIDE, item.vc);
        item.waited = 0;
        seed = seed * 1103515245 + 12345;
        vcid = vcid_low + ((seed >>> 16) & 32'h7FFF) % (vcid_high - vcid_low + 1);
        item.words.push_back(64'(vcid) | (64'(item.vc) << 24));
        for (int word = 1; word <= 30; word++) item.words.push_back(payload(SIDE, item.vc, item.serial, word));
        sent_frames++;
        return item;
    endfunction

    // The ingress takes a header and then holds the next word while the
    // header waits for a slot. A frame whose header is offered or waits
    // while the link is not up, or waits nearly TIMEOUT cycles, may be
    // discarded, and only such a frame.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            if (current != null && !current.config_packet && index > 0) board.allow_loss(SIDE, current.vc, current.serial);
            if (current != null && index > 0) current = null;
            index = 0;
        end else begin
            if (loc_in_valid && loc_in_ready === 1'b1) begin
                if (trace > 1 && index == 0 && !current.config_packet) begin
                    $display("TRACE %0.1f ns  %s: ingress takes %0d/%0d/%0d after %0d cycles", $realtime, NAME, SIDE,
                             current.vc, current.serial, current.waited);
                end
                index++;
                if (index == current.words.size()) begin
                    current = null;
                    index = 0;
                end
            end else if (loc_in_valid && index <= 1 && !current.config_packet) begin
                current.waited++;
            end
            if (current != null && loc_in_valid && index <= 1 && !current.config_packet &&
                (link_state != STATE_UP || current.waited > timeout_cycles - 64)) begin
                board.allow_loss(SIDE, current.vc, current.serial);
            end
            if (current == null) begin
                if (ingress_queue.size() > 0) current = ingress_queue.pop_front();
                else if (traffic && link_state == STATE_UP) current = new_frame();
            end
        end
        #(1.0);
        loc_in_valid = core_rst_n && current != null;
        loc_in_data  = current != null ? current.words[index] : 64'h0;
        loc_in_last  = current != null && index == current.words.size() - 1;
    end

    // ==================================================================
    // Local egress
    // ==================================================================

    logic [63:0] egress_words [$];
    logic [63:0] last_frame [$];
    logic [63:0] responses [$];
    int          response_count = 0;
    int          delivered_frames = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            egress_words.delete();
        end else if (loc_out_valid === 1'b1 && loc_out_ready) begin
            egress_words.push_back(loc_out_data);
            if (loc_out_last === 1'b1) begin
                if (egress_words[0][5:0] == 6'd63) begin
                    for (int word = 1; word < egress_words.size(); word++) responses.push_back(egress_words[word]);
                    response_count++;
                end else begin
                    if (trace > 1) $display("TRACE %0.1f ns  %s: egress %h", $realtime, NAME, egress_words[1]);
                    board.deliver(SIDE, egress_words, SIDE == 0 ? 32 : 0, SIDE == 0 ? 62 : 30);
                    last_frame = egress_words;
                    delivered_frames++;
                end
                egress_words.delete();
            end
        end
        #(1.0);
        loc_out_ready = core_rst_n;
    end

    // ==================================================================
    // Configuration packets
    // ==================================================================

    // Commands: op in 63:62, address in 39:32, data in 31:0.
    task automatic configure(input logic [63:0] commands [$], output logic [63:0] results [$]);
        ingress_item item;
        int          responses_before;
        real         start_ns;
        item = new();
        item.config_packet = 1;
        item.words.push_back(64'd63);
        for (int word = 0; word < 30; word++) item.words.push_back(word < commands.size() ? commands[word] : 64'h0);
        responses_before = response_count;
        responses.delete();
        ingress_queue.push_back(item);
        start_ns = $realtime;
        while (response_count == responses_before) begin
            #(100.0);
            if ($realtime - start_ns > 200000.0) begin
                bench_error($sformatf("%s: no configuration response in 200 us", NAME));
                break;
            end
        end
        results = responses;
    endtask

    task automatic write_registers(int addresses [$], int values [$]);
        logic [63:0] commands [$];
        logic [63:0] results [$];
        for (int start = 0; start < addresses.size(); start += 30) begin
            commands.delete();
            for (int at = start; at < start + 30 && at < addresses.size(); at++) begin
                commands.push_back({2'b01, 22'd0, 8'(addresses[at]), 32'(values[at])});
            end
            configure(commands, results);
        end
    endtask

    task automatic read_registers(int addresses [$], output logic [31:0] values [$]);
        logic [63:0] commands [$];
        logic [63:0] results [$];
        values.delete();
        for (int start = 0; start < addresses.size(); start += 30) begin
            commands.delete();
            for (int at = start; at < start + 30 && at < addresses.size(); at++) begin
                commands.push_back({2'b10, 22'd0, 8'(addresses[at]), 32'd0});
            end
            configure(commands, results);
            for (int at = 0; at < commands.size(); at++) values.push_back(at < results.size() ? results[at][31:0] : 32'hDEAD);
        end
    endtask

    // ==================================================================
    // Resets
    // ==================================================================

    task automatic hold_reset();
        core_rst_n = 1'b0;
        tx_rst_n = 1'b0;
        rx_rst_n = 4'h0;
        aligns.flush(SIDE);
    endtask

    task automatic release_reset();
        tx_rst_n = 1'b1;
        rx_rst_n = 4'hF;
        core_rst_n = 1'b1;
    endtask

    task automatic lane_reset(int lane, real width_ns);
        rx_rst_n[lane] = 1'b0;
        #(width_ns);
        rx_rst_n[lane] = 1'b1;
    endtask

endmodule
