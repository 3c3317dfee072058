// ------------------------------------------------------------------
// replay_loop_tb.sv  Replay-loop bound measured under the error run
// ------------------------------------------------------------------

`timescale 1ns/1ps

module replay_loop_tb;

    int bound = 0;

    initial begin
        void'($value$plusargs("bound=%d", bound));
    end

    // The testbench's error run supplies NACKs in both directions during
    // full-rate traffic. The probes only watch the design's unit ports.
    fsw_tb bench ();

    replay_probe probe_a (
        .clk          (bench.dut.core_root_clk),
        .rst_n        (bench.dut.core_rst_sync_n),
        .buffer_read  (bench.dut.u_lane_rx0.rd_en),
        .buffer_entry (bench.dut.u_lane_rx0.rd_entry),
        .nack_valid   (bench.dut.u_link_a.peer_nack_valid),
        .nack         (bench.dut.u_link_a.peer_nack),
        .replay_start (bench.dut.u_link_a.replay_start),
        .fifo_write   (bench.dut.u_tx_fifo_a.wr_en),
        .fifo_data    (bench.dut.u_tx_fifo_a.wr_data),
        .fifo_k       (bench.dut.u_tx_fifo_a.wr_k)
    );

    replay_probe probe_b (
        .clk          (bench.dut.core_root_clk),
        .rst_n        (bench.dut.core_rst_sync_n),
        .buffer_read  (bench.dut.u_lane_rx2.rd_en),
        .buffer_entry (bench.dut.u_lane_rx2.rd_entry),
        .nack_valid   (bench.dut.u_link_b.peer_nack_valid),
        .nack         (bench.dut.u_link_b.peer_nack),
        .replay_start (bench.dut.u_link_b.replay_start),
        .fifo_write   (bench.dut.u_tx_fifo_b.wr_en),
        .fifo_data    (bench.dut.u_tx_fifo_b.wr_data),
        .fifo_k       (bench.dut.u_tx_fifo_b.wr_k)
    );

    // ==================================================================
    // Verdict
    // ==================================================================

    final begin
        int worst;
        int measured;

        worst    = probe_a.worst > probe_b.worst ? probe_a.worst : probe_b.worst;
        measured = probe_a.measured + probe_b.measured;
        $display("REPLAY link A: %0d replays, worst %0d cycles, dropped %0d, cycles:count%s",
                 probe_a.measured, probe_a.worst, probe_a.dropped, probe_a.spread());
        $display("REPLAY link B: %0d replays, worst %0d cycles, dropped %0d, cycles:count%s",
                 probe_b.measured, probe_b.worst, probe_b.dropped, probe_b.spread());
        $display("FIGURE replay_loop_cycles %0d", worst);
        if (bound <= 0)
            $display("FAIL  replay loop: no bound given (+bound=N)");
        else if (probe_a.measured == 0 || probe_b.measured == 0)
            $display("FAIL  replay loop: a link saw no NACK-started replay, so the bound is undecided");
        else if (probe_a.late + probe_b.late != 0)
            $display("FAIL  replay loop: %0d replays without a replayed header within %0d cycles",
                     probe_a.late + probe_b.late, probe_a.LIMIT);
        else if (worst > bound)
            $display("FAIL  replay loop: %0d cycles, bound %0d", worst, bound);
        else
            $display("PASS  replay loop: %0d replays, at most %0d cycles, bound %0d", measured, worst, bound);
    end

endmodule
