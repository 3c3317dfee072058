// ------------------------------------------------------------------
// two_switch_tb.sv  Two switches joined link to link
// ------------------------------------------------------------------

`timescale 1ns/1ps

module two_switch_tb;

    import two_switch_pkg::*;

    // ==================================================================
    // Run settings
    // ==================================================================

    // +delays=long puts nearly all of the round trip R on the line from
    // west to east, +delays=none puts none on either line. The lines of
    // the long case and the switches together stay within R = 690
    // cycles.
    string delays        = "long";
    string label         = "";
    real   realign_bound = 1000.0;
    int    realign_extra = 212;
    int    realign_floor = 224;
    int    round_trip    = 690;
    int    wait_cycles   = 20000;
    int    steady        = 1;
    int    loaded_events = 1;
    int    idle_events   = 1;
    int    second_reset  = 0;
    int    limit_us      = 20000;
    int    only          = -1;
    int    event_number  = 0;

    // +hold=1 adds the link hold events of release 2.1 under load: each
    // side holds its link for less and for more than ALIGN_WATCH, after
    // which the far end drops its link too, west once within one packet
    // and east once while initializing. +hold_reset=1 adds a core reset
    // with a hold written.
    int    hold_events        = 0;
    int    hold_short         = 300;
    int    hold_long          = 2000;
    int    minimum_hold       = 1100;
    int    drain_cycles       = 36;
    int    release_extra      = 395;
    int    release_extra_long = 165;
    int    hold_reset         = 0;

    // +replay_counts=1 compares the replays-started counters with the
    // replays seen at each transmit FIFO, by default in the hold runs.
    int    replay_counts      = -1;

    // +before=1 marks a run on the release 1.1 sources: its figures are
    // before figures, and a long wait or a broken transmitter rule is no
    // error there.
    int    release_before = 0;

    localparam real LINE_NS = 5400.0;

    // Round trip through both switches beyond the lines, lane skew
    // included, as measured from INIT to link up at no line delay
    localparam int PIPELINE_CYCLES = 60;

    initial begin
        void'($value$plusargs("delays=%s", delays));
        void'($value$plusargs("realign_extra=%d", realign_extra));
        void'($value$plusargs("realign_floor=%d", realign_floor));
        void'($value$plusargs("wait_cycles=%d", wait_cycles));
        void'($value$plusargs("steady=%d", steady));
        void'($value$plusargs("loaded=%d", loaded_events));
        void'($value$plusargs("idle=%d", idle_events));
        void'($value$plusargs("second_reset=%d", second_reset));
        void'($value$plusargs("limit_us=%d", limit_us));
        void'($value$plusargs("before=%d", release_before));
        void'($value$plusargs("only=%d", only));
        void'($value$plusargs("hold=%d", hold_events));
        void'($value$plusargs("hold_short=%d", hold_short));
        void'($value$plusargs("hold_long=%d", hold_long));
        void'($value$plusargs("minimum_hold=%d", minimum_hold));
        void'($value$plusargs("drain_cycles=%d", drain_cycles));
        void'($value$plusargs("release_extra=%d", release_extra));
        void'($value$plusargs("release_extra_long=%d", release_extra_long));
        void'($value$plusargs("hold_reset=%d", hold_reset));
        void'($value$plusargs("replay_counts=%d", replay_counts));
        if (replay_counts < 0) replay_counts = hold_events;
        label = release_before ? "before_" : "";
    end

    // ==================================================================
    // Switches and lines
    // ==================================================================

    // Link A of west is joined to link B of east: west lanes 0 and 1 to
    // east lanes 2 and 3, and back.
    logic        west_core_clk, west_tx_clk, east_core_clk, east_tx_clk;
    logic [15:0] west_tx_data [4];
    logic [1:0]  west_tx_k [4];
    logic [15:0] east_tx_data [4];
    logic [1:0]  east_tx_k [4];
    logic        west_rx_clk0, west_rx_clk1, east_rx_clk2, east_rx_clk3;
    logic [15:0] west_rx_data0, west_rx_data1, east_rx_data2, east_rx_data3;
    logic [1:0]  west_rx_k0, west_rx_k1, east_rx_k2, east_rx_k3;

    two_switch_side #(.SIDE(0), .LINK(0), .NAME("west")) west (
        .core_clk (west_core_clk),
        .tx_clk   (west_tx_clk),
        .rx_clk0  (west_rx_clk0),
        .rx_data0 (west_rx_data0),
        .rx_k0    (west_rx_k0),
        .rx_clk1  (west_rx_clk1),
        .rx_data1 (west_rx_data1),
        .rx_k1    (west_rx_k1),
        .rx_clk2  (east_tx_clk),
        .rx_data2 (16'h1C1C),
        .rx_k2    (2'b11),
        .rx_clk3  (east_tx_clk),
        .rx_data3 (16'h1C1C),
        .rx_k3    (2'b11),
        .tx_data0 (west_tx_data[0]),
        .tx_k0    (west_tx_k[0]),
        .tx_data1 (west_tx_data[1]),
        .tx_k1    (west_tx_k[1]),
        .tx_data2 (west_tx_data[2]),
        .tx_k2    (west_tx_k[2]),
        .tx_data3 (west_tx_data[3]),
        .tx_k3    (west_tx_k[3])
    );

    two_switch_side #(.SIDE(1), .LINK(1), .NAME("east")) east (
        .core_clk (east_core_clk),
        .tx_clk   (east_tx_clk),
        .rx_clk0  (west_tx_clk),
        .rx_data0 (16'h1C1C),
        .rx_k0    (2'b11),
        .rx_clk1  (west_tx_clk),
        .rx_data1 (16'h1C1C),
        .rx_k1    (2'b11),
        .rx_clk2  (east_rx_clk2),
        .rx_data2 (east_rx_data2),
        .rx_k2    (east_rx_k2),
        .rx_clk3  (east_rx_clk3),
        .rx_data3 (east_rx_data3),
        .rx_k3    (east_rx_k3),
        .tx_data0 (east_tx_data[0]),
        .tx_k0    (east_tx_k[0]),
        .tx_data1 (east_tx_data[1]),
        .tx_k1    (east_tx_k[1]),
        .tx_data2 (east_tx_data[2]),
        .tx_k2    (east_tx_k[2]),
        .tx_data3 (east_tx_data[3]),
        .tx_k3    (east_tx_k[3])
    );

    two_switch_line #(.SENDER(0), .RECEIVER(1)) west_to_east (
        .tx_clk   (west_tx_clk),
        .tx_data0 (west_tx_data[0]),
        .tx_k0    (west_tx_k[0]),
        .tx_data1 (west_tx_data[1]),
        .tx_k1    (west_tx_k[1]),
        .rx_clk0  (east_rx_clk2),
        .rx_clk1  (east_rx_clk3),
        .rx_data0 (east_rx_data2),
        .rx_k0    (east_rx_k2),
        .rx_data1 (east_rx_data3),
        .rx_k1    (east_rx_k3)
    );

    two_switch_line #(.SENDER(1), .RECEIVER(0)) east_to_west (
        .tx_clk   (east_tx_clk),
        .tx_data0 (east_tx_data[2]),
        .tx_k0    (east_tx_k[2]),
        .tx_data1 (east_tx_data[3]),
        .tx_k1    (east_tx_k[3]),
        .rx_clk0  (west_rx_clk0),
        .rx_clk1  (west_rx_clk1),
        .rx_data0 (west_rx_data0),
        .rx_k0    (west_rx_k0),
        .rx_data1 (west_rx_data1),
        .rx_k1    (west_rx_k1)
    );

    // Transmitter rules at the pins of both ends of the link
    tx_monitor #(.CORE_NS(8.695)) west_monitor (
        .tx_clk   (west_tx_clk),
        .tx_data0 (west_tx_data[0]),
        .tx_k0    (west_tx_k[0]),
        .tx_data1 (west_tx_data[1]),
        .tx_k1    (west_tx_k[1])
    );

    tx_monitor #(.CORE_NS(8.695 / (1.0 + 100.0e-6))) east_monitor (
        .tx_clk   (east_tx_clk),
        .tx_data0 (east_tx_data[2]),
        .tx_k0    (east_tx_k[2]),
        .tx_data1 (east_tx_data[3]),
        .tx_k1    (east_tx_k[3])
    );

    initial begin
        west_monitor.name = "west transmit pins";
        east_monitor.name = "east transmit pins";
    end

    // ==================================================================
    // Helpers
    // ==================================================================

    localparam int CAUSE_LANE_RESET = 0;
    localparam int CAUSE_OVERRUN    = 1;
    localparam int CAUSE_SILENT     = 2;

    string cause_names [3] = '{"lane_reset", "overrun", "silent"};
    string side_names [2]  = '{"west", "east"};

    real   line_ns [2];
    real   worst_realign = 0.0;
    int    realign_over  = 0;
    int    realign_runs  = 0;
    int    first_frame_over = 0;
    int    unexpected_losses = 0;
    int    caused_losses [2] = '{0, 0};

    function automatic real core_ns_of(int side);
        return side == 0 ? west.core_ns : east.core_ns;
    endfunction

    function automatic int losses_of(int side);
        return side == 0 ? west.losses : east.losses;
    endfunction

    function automatic void figure(string name, real value);
        $display("FIGURE %s%s %0.1f", label, name, value);
    endfunction

    task automatic wait_up(real limit_ns, string what);
        real start_ns;
        start_ns = $realtime;
        while (west.link_state != STATE_UP || east.link_state != STATE_UP) begin
            #(100.0);
            if ($realtime - start_ns > limit_ns) begin
                bench_error($sformatf("%s: link not up after %0.0f us (west %0d, east %0d)", what, limit_ns / 1000.0,
                                      west.link_state, east.link_state));
                return;
            end
        end
        // the sides note the state at their next clock edge
        #(20.0);
    endtask

    task automatic set_traffic(bit on);
        west.traffic = on;
        east.traffic = on;
    endtask

    // Every frame sent is delivered and both links quiet
    task automatic drain(real limit_ns);
        real start_ns;
        set_traffic(0);
        start_ns = $realtime;
        while (board.outstanding() != 0 || west.current != null || east.current != null) begin
            #(500.0);
            if ($realtime - start_ns > limit_ns) begin
                bench_error($sformatf("not drained after %0.0f us: %0d frames outstanding", limit_ns / 1000.0,
                                      board.outstanding()));
                return;
            end
        end
        #(2.0 * (line_ns[0] + line_ns[1]) + 5000.0);
    endtask

    task automatic routes();
        int addresses [$];
        int values [$];
        logic [31:0] results [$];
        for (int vcid = 0; vcid < 63; vcid++) begin
            addresses.push_back(vcid);
            values.push_back(vcid <= 30 ? 0 : (vcid >= 32 ? 2 : 3));
        end
        fork
            west.write_registers(addresses, values);
            begin
                int east_values [$];
                for (int vcid = 0; vcid < 63; vcid++) east_values.push_back(vcid <= 30 ? 2 : (vcid >= 32 ? 1 : 3));
                east.write_registers(addresses, east_values);
            end
        join
        addresses.delete();
        addresses.push_back(8'h52);
        addresses.push_back(8'h50);
        west.read_registers(addresses, results);
        west.num_vc = int'(results[0]);
        west.timeout_cycles = int'(results[1]);
        east.read_registers(addresses, results);
        east.num_vc = int'(results[0]);
        east.timeout_cycles = int'(results[1]);
        if (west.num_vc < 1 || west.num_vc > 6 || east.num_vc != west.num_vc) begin
            bench_error($sformatf("NUM_VC reads %0d and %0d", west.num_vc, east.num_vc));
            west.num_vc = 2;
            east.num_vc = 2;
        end
    endtask

    // Both switches from a core reset released in the same instant
    task automatic bring_up(string what);
        int losses_before [2];
        west.watching = 0;
        east.watching = 0;
        if (west_monitor.up) west_monitor.loss_expected();
        if (east_monitor.up) east_monitor.loss_expected();
        west.hold_reset();
        east.hold_reset();
        west_to_east.sender_reset();
        east_to_west.sender_reset();
        #(200.0);
        west.release_reset();
        east.release_reset();
        west.watching = 1;
        east.watching = 1;
        routes();
        wait_up(200000.0, what);
        $display("INFO  %0.1f us  %s: both links up", $realtime / 1000.0, what);
    endtask

    // Under load an event follows a periodic ALIGN of the far end once
    // that has reached this side, so that the far end's next periodic
    // ALIGN, about 5,700 cycles later, cannot shorten the realignment.
    task automatic after_far_periodic(int far, string name);
        int  periodic;
        real wait_ns;
        set_traffic(1);
        #(25000.0);
        periodic = far == 0 ? west.align_written[KIND_PERIODIC] : east.align_written[KIND_PERIODIC];
        wait_ns = $realtime;
        while ((far == 0 ? west.align_written[KIND_PERIODIC] : east.align_written[KIND_PERIODIC]) == periodic &&
               $realtime - wait_ns < 200000.0) #(100.0);
        if ((far == 0 ? west.align_written[KIND_PERIODIC] : east.align_written[KIND_PERIODIC]) == periodic) begin
            bench_error($sformatf("%s: no periodic ALIGN of the far end in 200 us", name));
        end
        #(line_ns[far] + 2000.0);
    endtask

    // ==================================================================
    // Loss of alignment at one side
    // ==================================================================

    task automatic realign(int cause, int down, bit loaded);
        int    far;
        string name;
        real   down_ns;
        real   start_ns;
        real   loss_ns;
        real   aligned_ns;
        real   cycles;
        real   toward_ns;
        real   away_ns;
        real   up_ns;
        real   limit_ns;
        real   d_cycles;
        int    far_losses;
        int    down_losses;

        event_number++;
        if (only >= 0 && event_number != only) return;
        far = 1 - down;
        down_ns = core_ns_of(down);
        name = $sformatf("%s_%s_%s_%s", delays, cause_names[cause], side_names[down], loaded ? "loaded" : "idle");

        if (loaded) after_far_periodic(far, name);
        else drain(100000.0);
        wait_up(100000.0, name);

        far_losses = losses_of(far);
        down_losses = losses_of(down);
        start_ns = $realtime;
        case (cause)
            CAUSE_LANE_RESET: begin
                if (down == 0) west.lane_reset(0, 40.0);
                else east.lane_reset(2, 40.0);
            end
            CAUSE_OVERRUN: begin
                if (down == 0) east_to_west.burst = 1;
                else west_to_east.burst = 1;
                #(600.0);
                east_to_west.burst = 0;
                west_to_east.burst = 0;
            end
            CAUSE_SILENT: begin
                if (down == 0) east_to_west.mute = 1;
                else west_to_east.mute = 1;
                while (losses_of(down) == down_losses && $realtime - start_ns < 2000.0 * down_ns) #(1.0);
                east_to_west.mute = 0;
                west_to_east.mute = 0;
            end
        endcase

        while (losses_of(down) == down_losses && $realtime - start_ns < 2000.0 * down_ns) #(10.0);
        if (losses_of(down) == down_losses) begin
            bench_error($sformatf("%s: no loss of alignment", name));
            return;
        end
        caused_losses[down]++;
        if (down == 0) west_monitor.loss_expected();
        else east_monitor.loss_expected();
        loss_ns = down == 0 ? west.loss_ns : east.loss_ns;
        if ((down == 0 ? west.loss_cause : east.loss_cause) != {" ", cause_names[cause]}) begin
            bench_error($sformatf("%s: alignment lost by%s", name, down == 0 ? west.loss_cause : east.loss_cause));
        end

        limit_ns = loss_ns + real'(wait_cycles) * down_ns;
        while ((down == 0 ? west.aligned_ns : east.aligned_ns) <= loss_ns && $realtime < limit_ns) #(50.0);
        aligned_ns = down == 0 ? west.aligned_ns : east.aligned_ns;
        realign_runs++;
        if (aligned_ns <= loss_ns) begin
            cycles = real'(wait_cycles);
            realign_over++;
            $display("INFO  %s: not aligned again within %0d cycles", name, wait_cycles);
            if (!release_before) bench_error($sformatf("%s: not aligned again within %0d cycles", name, wait_cycles));
            figure($sformatf("realign_cycles_%s", name), cycles);
            if (cycles > worst_realign) worst_realign = cycles;
        end else begin
            cycles = (aligned_ns - loss_ns) / down_ns;
            figure($sformatf("realign_cycles_%s", name), cycles);
            if (cycles > worst_realign) worst_realign = cycles;
            if (cycles > realign_bound) realign_over++;
        end

        // First frame each way, counted from the alignment. R is the
        // round trip of both lines and both switches, d the one-way delay
        // from the realigned side with half the switches' part.
        wait_up(real'(wait_cycles) * down_ns + 100000.0, name);
        if (loaded && aligned_ns > loss_ns) begin
            real round;
            real toward;
            real away;
            round = (line_ns[0] + line_ns[1]) / down_ns + PIPELINE_CYCLES;
            d_cycles = line_ns[down] / down_ns + PIPELINE_CYCLES / 2.0;
            up_ns = down == 0 ? west.up_ns : east.up_ns;
            $display("INFO  %s: R %0.1f and d %0.1f cycles; INIT written %0.1f cycles after alignment, link up %0.1f cycles after it",
                     name, round, d_cycles,
                     ((down == 0 ? west.first_init_after(aligned_ns) : east.first_init_after(aligned_ns)) - aligned_ns) / down_ns,
                     (up_ns - aligned_ns) / down_ns);
            #(3.0 * real'(round_trip) * down_ns + 2000.0);
            toward_ns = down == 0 ? west.first_accept_after(aligned_ns) : east.first_accept_after(aligned_ns);
            away_ns = down == 0 ? east.first_accept_after(up_ns + line_ns[down]) :
                                  west.first_accept_after(up_ns + line_ns[down]);
            if (toward_ns < 0.0 || away_ns < 0.0) begin
                bench_error($sformatf("%s: no frame accepted after alignment (toward %0.1f, away %0.1f)", name,
                                      toward_ns, away_ns));
            end else begin
                toward = (toward_ns - aligned_ns) / down_ns;
                away = (away_ns - aligned_ns) / down_ns;
                figure($sformatf("first_frame_toward_cycles_%s", name), toward);
                figure($sformatf("first_frame_away_cycles_%s", name), away);
                if (toward > round + 120.0) begin
                    first_frame_over++;
                    if (!release_before) bench_error($sformatf("%s: first frame toward the realigned side after %0.1f cycles, bound R + 120 = %0.1f",
                                                               name, toward, round + 120.0));
                end
                if (away > round + d_cycles + 120.0) begin
                    first_frame_over++;
                    if (!release_before) bench_error($sformatf("%s: first frame away from the realigned side after %0.1f cycles, bound R + d + 120 = %0.1f",
                                                               name, away, round + d_cycles + 120.0));
                end
            end
        end
        #(5000.0);
        if (losses_of(far) != far_losses) begin
            unexpected_losses += losses_of(far) - far_losses;
            bench_error($sformatf("%s: the far end lost alignment too", name));
        end
        if (losses_of(down) != down_losses + 1) begin
            unexpected_losses += losses_of(down) - down_losses - 1;
            bench_error($sformatf("%s: %0d losses of alignment at the realigned side", name, losses_of(down) - down_losses));
        end
    endtask

    // ==================================================================
    // Link hold at one side
    // ==================================================================

    // Times count from the start of a command's cycle 0, the cycle in
    // which it stands at the configuration registers. The bench stamps
    // the edge that ends cycle 0, when LINK_HOLD takes the value.
    localparam int ALIGN_WATCH    = 1024;
    localparam int DETECT_UNSURE  = 1000;
    localparam int SHORT_R        = 80;

    real worst_release_aligned = 0.0;
    real worst_release_up      = 0.0;
    real worst_drain           = 0.0;
    real worst_release_margin  = -1.0e9;
    int  release_over          = 0;
    int  held_pin_words        = 0;
    int  held_fifo_writes      = 0;
    int  hold_runs             = 0;

    // One configuration packet writes LINK_HOLD with bits 31:2 set and
    // reads it back, for each value in turn, so that two values in one
    // packet hold a link for a few cycles. A write returns the value as
    // the register keeps it.
    task automatic write_hold(int side, logic [1:0] values [$], string name);
        logic [63:0] commands [$];
        logic [63:0] results [$];
        foreach (values[index]) begin
            commands.push_back({2'b01, 22'd0, 8'h53, 30'h3FFF_FFFF, values[index]});
            commands.push_back({2'b10, 22'd0, 8'h53, 32'd0});
        end
        if (side == 0) west.configure(commands, results);
        else east.configure(commands, results);
        if (results.size() < commands.size()) begin
            bench_error($sformatf("%s: LINK_HOLD packet answered with %0d words", name, results.size()));
            return;
        end
        foreach (values[index]) begin
            if (results[2 * index][31:0] != {30'd0, values[index]}) begin
                bench_error($sformatf("%s: LINK_HOLD write of %0d returns %h", name, values[index], results[2 * index][31:0]));
            end
            if (results[2 * index + 1][31:0] != {30'd0, values[index]}) begin
                bench_error($sformatf("%s: LINK_HOLD reads %h after a write of %0d", name, results[2 * index + 1][31:0],
                                      values[index]));
            end
        end
    endtask

    function automatic int hold_writes(int side);
        return side == 0 ? west.hold_write_ns.size() : east.hold_write_ns.size();
    endfunction

    function automatic real hold_write_at(int side, int index);
        return side == 0 ? west.hold_write_ns[index] : east.hold_write_ns[index];
    endfunction

    int replay_headers        = 0;
    int replay_headers_off    = 0;

    // Each side's first replay after the release must start at base,
    // which is then the far end's expected number, as the far end's last
    // control word before the header carries it. That replay follows an
    // INIT or INIT_ACK, or a NACK where an INIT run opened before the
    // hold leaves the far end none to make. A replay from next loses no
    // frame, because the NACK that follows brings it back to base, so
    // only this check sees it.
    task automatic check_replay(int writer, real release_ns, string name, string role);
        int  record;
        int  header_number;
        int  base;
        int  next;
        real header_ns;
        record = writer == 0 ? west.first_abort_after(release_ns) : east.first_abort_after(release_ns);
        if (record < 0) begin
            bench_error($sformatf("%s: no ABORT of the %s after the release, so no replay", name, role));
            return;
        end
        header_ns = writer == 0 ? west.replay_header_ns[record] : east.replay_header_ns[record];
        if (header_ns < 0.0) begin
            bench_error($sformatf("%s: the %s wrote no header after its first ABORT past the release", name, role));
            return;
        end
        header_number = writer == 0 ? west.replay_header_seq[record] : east.replay_header_seq[record];
        next = writer == 0 ? west.replay_next_seq[record] : east.replay_next_seq[record];
        base = writer == 0 ? east.ack_sent_at(header_ns) : west.ack_sent_at(header_ns);
        replay_headers++;
        $display("INFO  %s: %s's first replayed header %0.1f cycles after the release, sequence number %0d, base %0d, next %0d",
                 name, role, (header_ns - release_ns) / core_ns_of(writer), header_number, base, next);
        if (header_number != base) begin
            replay_headers_off++;
            bench_error($sformatf("%s: the %s's first replayed header after the release carries %0d, base %0d (next %0d)",
                                  name, role, header_number, base, next));
        end
    endtask

    task automatic record_hold(int held, bit on);
        if (held == 0) begin
            west.record_writes = on;
            west_to_east.record_words = on;
            if (on) begin
                west.fifo_write_ns.delete();
                west.bookkeeping_ns.delete();
                west_to_east.busy_ns.delete();
            end
        end else begin
            east.record_writes = on;
            east_to_west.record_words = on;
            if (on) begin
                east.fifo_write_ns.delete();
                east.bookkeeping_ns.delete();
                east_to_west.busy_ns.delete();
            end
        end
    endtask

    // A hold of hold_cycles under load, set and released by two packets,
    // or by one when hold_cycles is 0. With in_init the hold is set while
    // the held side initializes after a lane reset.
    task automatic hold_link(int held, int hold_cycles, bit in_init = 0);
        int    far;
        string name;
        real   held_ns;
        real   far_ns;
        real   tx_ns;
        real   set_ns;
        real   release_ns;
        real   from_ns;
        real   quiet_ns;
        real   last_word_ns;
        real   writes [$];
        real   taken [$];
        real   words [$];
        int    fifo_writes;
        int    bookkeeping;
        int    pin_words;
        int    far_losses;
        int    held_losses;
        int    writes_before;
        bit    far_lost;
        real   held_cycles;
        real   drain_figure;
        real   aligned_after_ns;
        real   round;
        real   bound;
        real   cycles;
        logic [1:0] values [$];

        event_number++;
        if (only >= 0 && event_number != only) return;
        far = 1 - held;
        held_ns = core_ns_of(held);
        far_ns = core_ns_of(far);
        tx_ns = held == 0 ? west.tx_ns : east.tx_ns;
        name = hold_cycles == 0 ? $sformatf("%s_hold_%s_packet", delays, side_names[held]) :
                                  $sformatf("%s_hold_%s_%0d%s", delays, side_names[held], hold_cycles, in_init ? "_init" : "");

        after_far_periodic(far, name);
        wait_up(100000.0, name);
        far_losses = losses_of(far);
        held_losses = losses_of(held);
        if (in_init) begin
            real reset_ns;
            reset_ns = $realtime;
            if (held == 0) west.lane_reset(0, 40.0);
            else east.lane_reset(2, 40.0);
            while ((held == 0 ? west.first_rise_after(reset_ns + 100.0) : east.first_rise_after(reset_ns + 100.0)) < 0.0 &&
                   $realtime < reset_ns + real'(wait_cycles) * held_ns) #(1.0);
            if (losses_of(held) != held_losses + 1 || (held == 0 ? west.link_state : east.link_state) == STATE_UP) begin
                bench_error($sformatf("%s: no realignment after the lane reset", name));
                return;
            end
            caused_losses[held]++;
            if (held == 0) west_monitor.loss_expected();
            else east_monitor.loss_expected();
            held_losses = losses_of(held);
        end
        writes_before = hold_writes(held);

        // Hold and release, with the held side's FIFO writes and pins
        // recorded
        record_hold(held, 1);
        values.push_back(held == 0 ? 2'b01 : 2'b10);
        if (hold_cycles == 0) values.push_back(2'b00);
        write_hold(held, values, name);
        if (hold_writes(held) != writes_before + values.size()) begin
            bench_error($sformatf("%s: LINK_HOLD write not seen at the registers", name));
            record_hold(held, 0);
            return;
        end
        set_ns = hold_write_at(held, writes_before);
        if (in_init) begin
            $display("INFO  %s: hold set in state %s", name,
                     state_name(held == 0 ? west.state_at(set_ns) : east.state_at(set_ns)));
        end
        if (hold_cycles > 0) begin
            while ($realtime < set_ns + real'(hold_cycles) * held_ns) #(10.0);
            values.delete();
            values.push_back(2'b00);
            write_hold(held, values, name);
        end
        release_ns = hold_write_at(held, hold_writes(held) - 1);
        #(4.0 * held_ns);
        writes = held == 0 ? west.fifo_write_ns : east.fifo_write_ns;
        taken = held == 0 ? west.bookkeeping_ns : east.bookkeeping_ns;
        words = held == 0 ? west_to_east.busy_ns : east_to_west.busy_ns;
        record_hold(held, 0);
        held_cycles = (release_ns - set_ns) / held_ns;
        figure($sformatf("hold_cycles_%s", name), held_cycles);

        // Nothing is written into the FIFO from cycle 2 of the set
        // command through cycle 1 of the release. The bench sees the write
        // of cycle n at the edge that ends it, n cycles after the stamp.
        fifo_writes = 0;
        foreach (writes[index]) begin
            if (writes[index] > set_ns + 1.5 * held_ns && writes[index] < release_ns + 1.5 * held_ns) fifo_writes++;
        end
        held_fifo_writes += fifo_writes;
        if (fifo_writes != 0) bench_error($sformatf("%s: %0d words written into the held side's transmit FIFO", name, fifo_writes));

        // Nor does the transmitter's ALIGN count or its record of the ack
        // and credit sent take a word in that time. The words written
        // before the link is up again set both, so this is seen only here.
        bookkeeping = 0;
        foreach (taken[index]) begin
            if (taken[index] > set_ns + 1.5 * held_ns && taken[index] < release_ns + 1.5 * held_ns) bookkeeping++;
        end
        if (bookkeeping != 0) begin
            bench_error($sformatf("%s: the held side's transmitter counted %0d words as written for ALIGN, ack or credit", name,
                                  bookkeeping));
        end

        // Pins carry SKIP alone from the drain time to the release. The
        // line samples each word at the tx_clk edge after its launch.
        pin_words = 0;
        last_word_ns = -1.0;
        quiet_ns = set_ns - held_ns + real'(drain_cycles) * held_ns;
        foreach (words[index]) begin
            if (words[index] - tx_ns >= set_ns - held_ns && words[index] < release_ns) last_word_ns = words[index] - tx_ns;
            if (words[index] - tx_ns > quiet_ns && words[index] < release_ns) pin_words++;
        end
        held_pin_words += pin_words;
        drain_figure = last_word_ns < 0.0 ? 0.0 : (last_word_ns - set_ns + held_ns) / held_ns;
        if (hold_cycles > 0) begin
            if (drain_figure > worst_drain) worst_drain = drain_figure;
            figure($sformatf("hold_drain_cycles_%s", name), drain_figure);
        end
        if (pin_words != 0) begin
            bench_error($sformatf("%s: %0d link words at the held side's transmit pins after the drain time, the last %0.1f cycles after the write",
                                  name, pin_words, drain_figure));
        end
        if (last_word_ns < 0.0) last_word_ns = set_ns;

        // The held side loses alignment in cycle 1, by none of the other
        // causes, and is down from cycle 3 to the release.
        if (losses_of(held) != held_losses + 1) begin
            bench_error($sformatf("%s: %0d losses of alignment at the held side during the hold", name,
                                  losses_of(held) - held_losses));
        end else begin
            if ((held == 0 ? west.loss_cause : east.loss_cause) != "") begin
                bench_error($sformatf("%s: alignment lost by%s", name, held == 0 ? west.loss_cause : east.loss_cause));
            end
            if ((held == 0 ? west.loss_ns : east.loss_ns) > set_ns + 1.5 * held_ns) begin
                bench_error($sformatf("%s: alignment lost in cycle %0.1f of the write", name,
                                      ((held == 0 ? west.loss_ns : east.loss_ns) - set_ns) / held_ns));
            end
        end
        if ((held == 0 ? west.first_rise_after(set_ns) : east.first_rise_after(set_ns)) >= 0.0 &&
            (held == 0 ? west.first_rise_after(set_ns) : east.first_rise_after(set_ns)) <= release_ns + 0.5 * held_ns) begin
            bench_error($sformatf("%s: the held side aligned during the hold", name));
        end
        if (hold_cycles > 0 &&
            ((held == 0 ? west.state_at(set_ns + 3.5 * held_ns) : east.state_at(set_ns + 3.5 * held_ns)) != STATE_DOWN ||
             (held == 0 ? west.changes_between(set_ns + 3.5 * held_ns, release_ns) :
                          east.changes_between(set_ns + 3.5 * held_ns, release_ns)) != 0)) begin
            bench_error($sformatf("%s: the held side's link not down from cycle 3 of the hold to the release", name));
        end
        caused_losses[held]++;
        if (held == 0) west_monitor.loss_expected();
        else east_monitor.loss_expected();

        // The far end drops its link after ALIGN_WATCH cycles without a
        // word. Between DETECT_UNSURE cycles and the minimum hold either
        // outcome is right.
        far_lost = losses_of(far) != far_losses;
        if (far_lost) begin
            caused_losses[far]++;
            if (far == 0) west_monitor.loss_expected();
            else east_monitor.loss_expected();
            cycles = ((far == 0 ? west.loss_ns : east.loss_ns) - last_word_ns - line_ns[held]) / far_ns;
            figure($sformatf("hold_far_detect_cycles_%s", name), cycles);
            if ((far == 0 ? west.loss_cause : east.loss_cause) != " silent") begin
                bench_error($sformatf("%s: the far end lost alignment by%s", name, far == 0 ? west.loss_cause : east.loss_cause));
            end
        end
        if ((far_lost && held_cycles < DETECT_UNSURE) || (!far_lost && held_cycles >= minimum_hold)) begin
            bench_error($sformatf("%s: the far end %s after a hold of %0.1f cycles", name,
                                  far_lost ? "went down" : "stayed up", held_cycles));
        end

        // A side that never lost alignment has nothing to measure.
        hold_runs++;
        if (losses_of(held) == held_losses) begin
            release_over++;
            #(3.0 * real'(round_trip) * held_ns + 5000.0);
            return;
        end

        // Release to alignment and to link up at the held side. A hold
        // shorter than the drain counts from cycle 36 of the set command.
        from_ns = release_ns;
        if (from_ns < set_ns - held_ns + real'(drain_cycles) * held_ns) from_ns = set_ns - held_ns + real'(drain_cycles) * held_ns;
        while ((held == 0 ? west.first_rise_after(release_ns) : east.first_rise_after(release_ns)) < 0.0 &&
               $realtime < release_ns + real'(wait_cycles) * held_ns) #(50.0);
        aligned_after_ns = held == 0 ? west.first_rise_after(release_ns) : east.first_rise_after(release_ns);
        if (aligned_after_ns < 0.0) begin
            release_over++;
            bench_error($sformatf("%s: not aligned within %0d cycles of the release", name, wait_cycles));
            return;
        end
        wait_up(real'(wait_cycles) * held_ns + 100000.0, name);
        cycles = (aligned_after_ns - from_ns) / held_ns;
        figure($sformatf("hold_release_aligned_cycles_%s", name), cycles);
        if (cycles > worst_release_aligned) worst_release_aligned = cycles;

        round = (line_ns[0] + line_ns[1] + 16.0) / 8.695;
        bound = 2.0 * round + (held_cycles >= minimum_hold ? release_extra_long : release_extra);
        if (round < SHORT_R) bound += ALIGN_GUARD;
        cycles = ((held == 0 ? west.up_ns : east.up_ns) - from_ns) / held_ns;
        figure($sformatf("hold_release_up_cycles_%s", name), cycles);
        figure($sformatf("hold_release_up_bound_%s", name), bound);
        if (cycles > worst_release_up) worst_release_up = cycles;
        if (cycles - bound > worst_release_margin) worst_release_margin = cycles - bound;
        if (cycles > bound) begin
            release_over++;
            bench_error($sformatf("%s: link up %0.1f cycles after the release, bound %0.1f", name, cycles, bound));
        end

        // Replays done, no further loss
        #(3.0 * real'(round_trip) * held_ns + 5000.0);
        if (losses_of(held) != held_losses + 1 || losses_of(far) != far_losses + int'(far_lost)) begin
            unexpected_losses += losses_of(held) - held_losses - 1 + losses_of(far) - far_losses - int'(far_lost);
            bench_error($sformatf("%s: alignment lost again after the release (held side %0d, far end %0d)", name,
                                  losses_of(held) - held_losses, losses_of(far) - far_losses));
        end
        check_replay(held, release_ns, name, "held side");
        check_replay(far, release_ns, name, "far end");
    endtask

    // ==================================================================
    // Counters and frames at the end of a run between resets
    // ==================================================================

    int discards_read = 0;

    // Replay counters: reads compared, replays read on link A of west
    // and link B of east, time-outs read there
    int replay_reads       = 0;
    int replay_mismatches  = 0;
    int replays_read [2]   = '{0, 0};
    int timeouts_read [2]  = '{0, 0};

    // Each side's linked link must count exactly the replays seen at its
    // transmit FIFO, and its other link, never aligned, none at all.
    task automatic check_replay_counters(string what, int side, logic [31:0] values [$]);
        string links [2] = '{"A", "B"};
        int    linked;
        int    seen;
        linked = side == 0 ? 0 : 1;
        seen = side == 0 ? west.replays_seen : east.replays_seen;
        $display("INFO  %s: %s replays started link A %0d, link B %0d, time-outs link A %0d, link B %0d; replays seen at the transmit FIFO %0d",
                 what, side_names[side], values[4], values[5], values[6], values[7], seen);
        for (int link = 0; link < 2; link++) begin
            int expected;
            expected = link == linked ? seen : 0;
            replay_reads++;
            if (values[4 + link] != expected) begin
                replay_mismatches++;
                bench_error($sformatf("%s: %s link %s replays started (8'h%h) reads %0d, replays seen at the transmit FIFO %0d",
                                      what, side_names[side], links[link], 8'(8'h86 + 16 * link), values[4 + link], expected));
            end
            if (link != linked && values[6 + link] != 0) begin
                replay_mismatches++;
                bench_error($sformatf("%s: %s link %s replay time-outs (8'h%h) read %0d on a link never aligned",
                                      what, side_names[side], links[link], 8'(8'h87 + 16 * link), values[6 + link]));
            end
        end
        replays_read[side] += values[4 + linked];
        timeouts_read[side] += values[6 + linked];
    endtask

    task automatic read_counters(string what);
        int          addresses [$];
        logic [31:0] west_values [$];
        logic [31:0] east_values [$];
        addresses.push_back(8'h8B);
        addresses.push_back(8'h9B);
        addresses.push_back(8'hA5);
        addresses.push_back(8'hA6);
        addresses.push_back(8'h86);
        addresses.push_back(8'h96);
        addresses.push_back(8'h87);
        addresses.push_back(8'h97);
        west.read_registers(addresses, west_values);
        east.read_registers(addresses, east_values);
        if (replay_counts) begin
            check_replay_counters(what, 0, west_values);
            check_replay_counters(what, 1, east_values);
        end
        $display("INFO  %s: alignment losses west %0d, east %0d; ingress discards link down %0d + %0d, wait %0d + %0d",
                 what, west_values[0], east_values[1], west_values[2], east_values[2], west_values[3], east_values[3]);
        if (west_values[0] != caused_losses[0] || east_values[1] != caused_losses[1]) begin
            bench_error($sformatf("%s: alignment loss counters %0d and %0d, losses caused %0d and %0d", what,
                                  west_values[0], east_values[1], caused_losses[0], caused_losses[1]));
        end
        discards_read += west_values[2] + east_values[2] + west_values[3] + east_values[3];
        caused_losses = '{0, 0};
    endtask

    // ==================================================================
    // Run
    // ==================================================================

    initial begin
        #(real'(limit_us) * 1000.0);
        bench_error($sformatf("run not finished after %0d us", limit_us));
        finish();
    end

    initial begin
        #(0.01);
        west.ppm = 0.0;
        east.ppm = 100.0;
        east.start_ns = 3.3;
        void'($value$plusargs("east_start_ns=%f", east.start_ns));
        east.seed = 7;
        west.vcid_low = 0;
        west.vcid_high = 30;
        east.vcid_low = 32;
        east.vcid_high = 62;
        west_to_east.skew_words = '{0, 12};
        east_to_west.skew_words = '{12, 0};
        if (delays == "long") begin
            west_to_east.delay_words = int'(LINE_NS / 8.0);
            east_to_west.delay_words = 1;
        end else begin
            west_to_east.delay_words = 1;
            east_to_west.delay_words = 1;
        end
        line_ns[0] = west_to_east.delay_words * 8.0;
        line_ns[1] = east_to_west.delay_words * 8.0 / (1.0 + 100.0e-6);
        // The realignment bound counts R as both lines from transmit pin
        // to receive capture, a lane word more than the line's delay.
        realign_bound = (line_ns[0] + line_ns[1] + 16.0) / 8.695 + realign_extra;
        if (realign_bound < realign_floor) realign_bound = realign_floor;
        $display("INFO  realignment bound %0.1f cycles: R %0.1f + %0d, at least %0d", realign_bound,
                 (line_ns[0] + line_ns[1] + 16.0) / 8.695, realign_extra, realign_floor);
        if (hold_events) begin
            $display("INFO  hold: one packet, %0d and %0d cycles; drain %0d cycles; release to up 2R + %0d, 2R + %0d from a hold of %0d, ALIGN_GUARD more below R = %0d",
                     hold_short, hold_long, drain_cycles, release_extra, release_extra_long, minimum_hold, SHORT_R);
        end
        if ((line_ns[0] + line_ns[1]) / 8.695 + PIPELINE_CYCLES > round_trip) begin
            bench_error($sformatf("lines of %0.0f ns leave a round trip above %0d cycles", line_ns[0] + line_ns[1], round_trip));
        end
        $display("INFO  delays %s: west to east %0d lane words, east to west %0d, lane skew 12 words, east clocks +100 ppm",
                 delays, west_to_east.delay_words, east_to_west.delay_words);
        west.clocks_on = 1;
        east.clocks_on = 1;
        #(1.0);
        west_to_east.sender_core_ns = west.core_ns;
        east_to_west.sender_core_ns = east.core_ns;

        bring_up("bring-up");

        // Both up under load for more than three periodic ALIGN intervals
        if (steady) begin
            real start_ns;
            int  periodic [2];
            int  answers [2];
            int  delivered;
            periodic = '{west.align_written[KIND_PERIODIC], east.align_written[KIND_PERIODIC]};
            delivered = board.delivered_count;
            answers = '{aligns.answers[0], aligns.answers[1]};
            set_traffic(1);
            start_ns = $realtime;
            while ((west.align_written[KIND_PERIODIC] - periodic[0] < 4 ||
                    east.align_written[KIND_PERIODIC] - periodic[1] < 4) && $realtime - start_ns < 600000.0) begin
                #(1000.0);
            end
            $display("INFO  %0.1f us  steady: %0.1f us under load, periodic ALIGN west %0d, east %0d, answers west %0d, east %0d",
                     $realtime / 1000.0, ($realtime - start_ns) / 1000.0,
                     west.align_written[KIND_PERIODIC] - periodic[0], east.align_written[KIND_PERIODIC] - periodic[1],
                     aligns.answers[0] - answers[0], aligns.answers[1] - answers[1]);
            if (west.align_written[KIND_PERIODIC] - periodic[0] < 4 || east.align_written[KIND_PERIODIC] - periodic[1] < 4) begin
                bench_error("steady: fewer than three periodic ALIGN intervals in 600 us");
            end
            figure("steady_periodic_align_words", west.align_written[KIND_PERIODIC] - periodic[0] +
                                                   east.align_written[KIND_PERIODIC] - periodic[1]);
            figure("steady_answers", aligns.answers[0] - answers[0] + aligns.answers[1] - answers[1]);
            figure("steady_cycles_per_frame", 2.0 * ($realtime - start_ns) / west.core_ns /
                                              real'(board.delivered_count - delivered + 1));
            if (west.losses + east.losses != 0) bench_error("steady: alignment lost");
        end

        // A lane's overrun flag stays set until its lane reset, so each
        // overrun at a side comes after a lane reset of that side's first
        // lane.
        if (loaded_events) begin
            for (int cause = 0; cause < 3; cause++) begin
                for (int down = 0; down < 2; down++) realign(cause, down, 1);
            end
        end
        if (idle_events) begin
            for (int cause = 0; cause < 3; cause++) begin
                for (int down = 0; down < 2; down++) realign(cause, down, 0);
            end
        end

        if (hold_events) begin
            hold_link(0, hold_short);
            hold_link(1, hold_long);
            hold_link(0, hold_long);
            hold_link(1, hold_short);
            hold_link(0, 0);
            hold_link(1, hold_short, 1);
        end

        drain(100000.0);
        read_counters("before any second reset");

        // A core reset clears LINK_HOLD, so the link comes up with the
        // hold still written.
        if (hold_reset) begin
            logic [31:0] values [$];
            int          addresses [$];
            logic [1:0]  hold_value [$];
            hold_value.push_back(2'b01);
            write_hold(0, hold_value, "core reset during a hold");
            #(200.0 * west.core_ns);
            if (west.link_state != STATE_DOWN) bench_error("core reset during a hold: the link is not down");
            bring_up("bring-up with a hold written");
            addresses.push_back(8'h53);
            west.read_registers(addresses, values);
            if (values[0] != 32'd0) bench_error($sformatf("LINK_HOLD reads %h after a core reset", values[0]));
            set_traffic(1);
            #(40000.0);
            drain(100000.0);
            read_counters("after the bring-up with a hold written");
        end

        if (second_reset) begin
            bring_up("second bring-up");
            set_traffic(1);
            #(40000.0);
            drain(100000.0);
            read_counters("after the second bring-up");
        end
        finish();
    end

    // ==================================================================
    // Verdict
    // ==================================================================

    task automatic finish();
        int lost_allowed;
        int align_total;
        int up_pair;
        int unexplained;
        int answers;
        int mixed;
        lost_allowed = board.final_check();
        if (lost_allowed != discards_read) begin
            bench_error($sformatf("%0d frames not delivered that the ingress may have discarded, counters show %0d",
                                  lost_allowed, discards_read));
        end
        align_total = 0;
        for (int kind = 0; kind < 5; kind++) align_total += west.align_written[kind] + east.align_written[kind];
        answers = aligns.answers[0] + aligns.answers[1];
        up_pair = aligns.up_pair_answers[0] + aligns.up_pair_answers[1];
        mixed = aligns.mixed_pair_answers[0] + aligns.mixed_pair_answers[1];
        unexplained = aligns.unexplained[0] + aligns.unexplained[1];

        $display("SUMMARY frames sent west %0d, east %0d; delivered %0d; discarded by the ingress %0d",
                 west.sent_frames, east.sent_frames, board.delivered_count, lost_allowed);
        for (int side = 0; side < 2; side++) begin
            int written [5];
            written = side == 0 ? west.align_written : east.align_written;
            $display("SUMMARY %s ALIGN written: down %0d, init %0d, up periodic %0d, answers %0d, doubled %0d; pins %0d",
                     side_names[side], written[KIND_DOWN], written[KIND_INIT], written[KIND_PERIODIC],
                     written[KIND_ANSWER], written[KIND_DOUBLED],
                     side == 0 ? west_to_east.pin_align_words : east_to_west.pin_align_words);
        end
        $display("SUMMARY IDLE written west %0d, east %0d; shortest ALIGN spacing of an up side written %0d, %0d cycles, at the pins %0.1f, %0.1f",
                 west.idle_written, east.idle_written, west.align_gap_min, east.align_gap_min,
                 west_to_east.pin_align_gap_min, east_to_west.pin_align_gap_min);

        figure("align_words", align_total);
        figure("align_answers", answers);
        figure("align_answers_to_up_pairs", up_pair);
        figure("align_answers_without_pair", unexplained);
        figure("align_answers_across_bring_up", mixed);
        figure("align_guard_breaks", west.guard_short + east.guard_short);
        figure("align_guard_short_at_pins", west_to_east.pin_guard_short + east_to_west.pin_guard_short);
        figure("idle_doubled", west.idle_doubled + east.idle_doubled + west_to_east.pin_idle_doubled +
                               east_to_west.pin_idle_doubled);
        figure("idle_early", west.idle_early + east.idle_early + west_to_east.pin_idle_early + east_to_west.pin_idle_early);
        figure("align_spacing_breaks", west.spacing_long + east.spacing_long + west_to_east.pin_spacing_long +
                                       east_to_west.pin_spacing_long);
        west_monitor.report();
        east_monitor.report();
        figure("tx_monitor_violations", west_monitor.violations() + east_monitor.violations());
        figure("tx_monitor_doubled_words", west_monitor.doubled_words + east_monitor.doubled_words);
        figure("realign_cycles_worst", worst_realign);
        figure("realign_cycles_bound", realign_bound);
        figure("alignment_losses_not_caused", unexpected_losses);
        figure("frame_words_dropped_after_init_ack", west.init_ack_drops + east.init_ack_drops);
        if (hold_events) begin
            figure("hold_events", hold_runs);
            figure("hold_drain_cycles_worst", worst_drain);
            figure("hold_drain_cycles_bound", drain_cycles);
            figure("hold_pin_words_after_drain", held_pin_words);
            figure("hold_fifo_writes", held_fifo_writes);
            figure("hold_release_aligned_cycles_worst", worst_release_aligned);
            figure("hold_release_up_cycles_worst", worst_release_up);
            figure("hold_release_up_margin_worst", worst_release_margin);
            figure("hold_replay_headers", replay_headers);
            figure("hold_replay_headers_off_base", replay_headers_off);
        end
        if (replay_counts) begin
            figure("replay_counter_reads", replay_reads);
            figure("replay_counter_mismatches", replay_mismatches);
            figure("replays_read_west_link_a", replays_read[0]);
            figure("replays_read_east_link_b", replays_read[1]);
            figure("replay_timeouts_read_west_link_a", timeouts_read[0]);
            figure("replay_timeouts_read_east_link_b", timeouts_read[1]);
            if (replay_reads == 0) bench_error("replay counters never read");
            if (only < 0 && replays_read[1] == 0) bench_error("no replay on link B of east, so its counter (8'h96) stays untested");
        end
        figure("frames_delivered", board.delivered_count);
        figure("frames_doubled", board.doubles);
        figure("frames_out_of_order", board.out_of_order);
        figure("frames_missing", board.missing);

        // Release 1.1 sends no answers, but an ALIGN requested while
        // initializing can leave after the link is up.
        if (!release_before && up_pair != 0) bench_error($sformatf("%0d ALIGN answers to pairs that the far end wrote while up", up_pair));
        if (!release_before && unexplained != 0) bench_error($sformatf("%0d ALIGN words of an up side neither periodic nor after a pair", unexplained));
        if (board.delivered_count == 0) bench_error("no frame delivered");

        $display("SUMMARY simulated %0.1f us, %0d errors, %0d transmit rule breaks", $realtime / 1000.0, error_count, rule_count);
        if (release_before) begin
            if (error_count == 0) $display("PASS  two switch before (release 1.1, %s delays): %0d realignments, worst %0.1f cycles, %0d beyond %0.1f; figures are before figures",
                                           delays, realign_runs, worst_realign, realign_over, realign_bound);
            else $display("FAIL  two switch before (release 1.1, %s delays): %0d errors", delays, error_count);
        end else if (error_count != 0 || rule_count != 0 || realign_over != 0 || first_frame_over != 0 ||
                     release_over != 0 || west_monitor.violations() + east_monitor.violations() != 0) begin
            $display("FAIL  two switch (%s delays): %0d errors, %0d transmit rule breaks, %0d at the monitor, %0d realignments beyond %0.1f cycles",
                     delays, error_count, rule_count, west_monitor.violations() + east_monitor.violations(), realign_over,
                     realign_bound);
        end else if (hold_events) begin
            $display("PASS  two switch hold (%s delays): %0d holds, drain at most %0.1f cycles (bound %0d), release to up at most %0.1f cycles, %0.1f within its bound; %0d frames delivered once",
                     delays, hold_runs, worst_drain, drain_cycles, worst_release_up, -worst_release_margin,
                     board.delivered_count);
        end else begin
            $display("PASS  two switch (%s delays): %0d realignments, worst %0.1f cycles, bound %0.1f; %0d answers, none to an up pair",
                     delays, realign_runs, worst_realign, realign_bound, answers);
        end
        $finish;
    endtask

endmodule
