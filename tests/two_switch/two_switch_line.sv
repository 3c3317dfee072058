// ------------------------------------------------------------------
// two_switch_line.sv  One direction of a link between two switches
// ------------------------------------------------------------------

`timescale 1ns/1ps

module two_switch_line #(
    parameter int SENDER   = 0,
    parameter int RECEIVER = 1
) (
    input  logic        tx_clk,
    input  logic [15:0] tx_data0,
    input  logic [1:0]  tx_k0,
    input  logic [15:0] tx_data1,
    input  logic [1:0]  tx_k1,
    output logic        rx_clk0,
    output logic        rx_clk1,
    output logic [15:0] rx_data0 = 16'h1C1C,
    output logic [1:0]  rx_k0    = 2'b11,
    output logic [15:0] rx_data1 = 16'h1C1C,
    output logic [1:0]  rx_k1    = 2'b11
);

    import two_switch_pkg::*;

    // ==================================================================
    // Settings
    // ==================================================================

    // The recovered clock of each lane is the sender's transmit clock,
    // late by the lane's phase. The delay is counted in lane words at
    // the pins, the skew added to one lane.
    int  delay_words   = 1;
    int  skew_words [2] = '{0, 0};
    real phase_ns [2]   = '{0.7, 2.9};
    localparam real DRIVE_NS = 1.0;

    // A silent far end: both lanes carry SKIP words and the words sent
    // meanwhile are lost.
    bit  mute = 0;

    // A clock burst: both recovered clocks run at BURST_NS and carry
    // words that are neither SKIP nor ALIGN, while the words sent
    // meanwhile are lost, so that both elastic buffers overrun.
    bit  burst = 0;
    localparam real BURST_NS = 2.5;

    // Link words at the transmit pins printed between two times
    // (+words_from_us, +words_to_us)
    bit  trace_words   = 0;
    real trace_from_ns = 0.0;
    real trace_to_ns   = 0.0;

    initial begin
        int from_us;
        int to_us;
        if ($value$plusargs("words_from_us=%d", from_us) && $value$plusargs("words_to_us=%d", to_us)) begin
            trace_words = 1;
            trace_from_ns = from_us * 1000.0;
            trace_to_ns = to_us * 1000.0;
        end
    end

    // Times of the pin cycles that carry a word other than SKIP on
    // either lane, while recording
    bit  record_words = 0;
    real busy_ns [$];

    // ==================================================================
    // Recovered clocks
    // ==================================================================

    logic line_clk0;
    logic line_clk1;
    logic burst_clk = 1'b0;

    always @(tx_clk) line_clk0 <= #(phase_ns[0]) tx_clk;
    always @(tx_clk) line_clk1 <= #(phase_ns[1]) tx_clk;

    always begin
        wait (burst);
        while (burst) begin
            #(BURST_NS / 2.0) burst_clk = ~burst_clk;
        end
        burst_clk = 1'b0;
    end

    assign rx_clk0 = burst ? burst_clk : line_clk0;
    assign rx_clk1 = burst ? burst_clk : line_clk1;

    // ==================================================================
    // Transmit pins
    // ==================================================================

    // Each lane word travels with the number of the ALIGN record that it
    // belongs to, or -1.
    logic [17:0] lane_queue [2][$];
    int          tag_queue [2][$];
    int          align_tag = -1;
    int          align_half = 0;

    // The sender's lanes leave in step, so lane 0 tells the word kind.
    // The two halves of an entry leave back to back, so a SKIP word ends
    // an ALIGN word that a reset cut short.
    function automatic int tag_of(logic [17:0] word);
        if (word == ALIGN_WORD) begin
            if (align_half == 0) align_tag = aligns.sent(SENDER);
            align_half = 1 - align_half;
            return align_tag;
        end
        align_half = 0;
        return -1;
    endfunction

    // ==================================================================
    // Transmit rules at the pins
    // ==================================================================

    // Spacing is counted in the sender's core cycles. A word may wait in
    // the transmit FIFO, so the pins allow FIFO_SPREAD cycles less than
    // the rule at the write. The ALIGN guard is judged at the write and
    // by the transmit monitor, whose allowance follows the FIFO's fill,
    // so the pins only count it here.
    real       sender_core_ns = 8.695;
    lane_pairs pin_pairs = new();
    real       last_word_ns  = -1.0;
    bit        last_was_idle = 0;
    real       last_align_ns = -1.0;
    int        words_since_align = 0;

    int  pin_align_words  = 0;
    int  pin_idle_words   = 0;
    int  pin_idle_early   = 0;
    int  pin_idle_doubled = 0;
    int  pin_guard_short  = 0;
    int  pin_spacing_long = 0;
    real pin_align_gap_min = 1.0e9;
    real pin_idle_gap_min  = 1.0e9;

    function automatic void pin_word(logic [17:0] word, int tag);
        logic [35:0] entry;
        real         gap;
        bit          is_idle;
        if (!pin_pairs.push(word, entry)) return;
        if (trace_words && $realtime > trace_from_ns && $realtime < trace_to_ns) begin
            $display("WORD %0.1f ns  side %0d: k %h data %h", $realtime, SENDER, entry[35:32], entry[31:0]);
        end
        if (entry == ALIGN_ENTRY) begin
            pin_align_words++;
            if (aligns.state_of(tag) == STATE_UP && last_align_ns >= 0.0) begin
                gap = ($realtime - last_align_ns) / sender_core_ns;
                if (gap < pin_align_gap_min) pin_align_gap_min = gap;
                if (gap < ALIGN_GUARD - FIFO_SPREAD) pin_guard_short++;
            end
            if (words_since_align > ALIGN_SPACING) begin
                pin_spacing_long++;
                rule_violation($sformatf("side %0d pins: %0d link words between two ALIGN words", SENDER, words_since_align));
            end
            last_align_ns = $realtime;
            words_since_align = 0;
        end else begin
            words_since_align++;
        end
        is_idle = entry[35:32] == 4'b0001 && entry[7:0] == TYPE_IDLE;
        if (is_idle) begin
            pin_idle_words++;
            gap = last_word_ns < 0.0 ? 1.0e9 : ($realtime - last_word_ns) / sender_core_ns;
            if (gap < pin_idle_gap_min) pin_idle_gap_min = gap;
            if (gap < IDLE_CYCLES - FIFO_SPREAD) begin
                pin_idle_early++;
                if (last_was_idle) pin_idle_doubled++;
                rule_violation($sformatf("side %0d pins: IDLE %0.1f cycles after the last word%s", SENDER, gap,
                                         last_was_idle ? ", an IDLE" : ""));
            end
        end
        last_word_ns = $realtime;
        last_was_idle = is_idle;
    endfunction

    // A core reset of the sender starts its stream again.
    function automatic void sender_reset();
        pin_pairs.restart();
        last_word_ns = -1.0;
        last_align_ns = -1.0;
        last_was_idle = 0;
        words_since_align = 0;
    endfunction

    logic [17:0] next_word [2] = '{SKIP_WORD, SKIP_WORD};
    int          next_tag [2]  = '{-1, -1};

    always @(posedge tx_clk) begin
        logic [17:0] word0;
        logic [17:0] word1;
        int          tag;
        word0 = {tx_k0, tx_data0};
        word1 = {tx_k1, tx_data1};
        tag = tag_of(word0);
        if (word1 != word0 && (word0 == SKIP_WORD || word1 == SKIP_WORD || word0 == ALIGN_WORD || word1 == ALIGN_WORD)) begin
            bench_error($sformatf("side %0d pins: lanes out of step, %h and %h", SENDER, word0, word1));
        end
        pin_word(word0, tag);
        if (record_words && (word0 != SKIP_WORD || word1 != SKIP_WORD)) busy_ns.push_back($realtime);
        lane_queue[0].push_back(word0);
        lane_queue[1].push_back(word1);
        tag_queue[0].push_back(tag);
        tag_queue[1].push_back(tag);
        for (int lane = 0; lane < 2; lane++) begin
            next_word[lane] = SKIP_WORD;
            next_tag[lane] = -1;
            while (lane_queue[lane].size() > delay_words + skew_words[lane]) begin
                next_word[lane] = lane_queue[lane].pop_front();
                next_tag[lane] = tag_queue[lane].pop_front();
            end
            if (mute || burst) begin
                next_word[lane] = SKIP_WORD;
                next_tag[lane] = -1;
            end
        end
    end

    // ==================================================================
    // Receive pins
    // ==================================================================

    // The later lane marks the arrival of an ALIGN word, since lane
    // alignment reads it with its partner on the other lane.
    int later_lane;
    int last_tag = -1;
    int junk = 0;

    assign later_lane = skew_words[1] > skew_words[0] ? 1 : 0;

    function automatic void received(int lane, logic [17:0] word, int tag);
        if (lane != later_lane) return;
        if (word == ALIGN_WORD && tag >= 0 && tag != last_tag) begin
            aligns.arrived(RECEIVER, $realtime, tag);
            last_tag = tag;
        end
    endfunction

    always @(posedge rx_clk0) begin
        logic [17:0] word;
        if (burst) begin
            junk++;
            word = {2'b00, 16'h5A00 | 16'(junk & 8'hFF)};
        end else begin
            word = next_word[0];
            received(0, word, next_tag[0]);
        end
        #(DRIVE_NS);
        {rx_k0, rx_data0} = word;
    end

    always @(posedge rx_clk1) begin
        logic [17:0] word;
        if (burst) begin
            word = {2'b00, 16'h5A00 | 16'(junk & 8'hFF)};
        end else begin
            word = next_word[1];
            received(1, word, next_tag[1]);
        end
        #(DRIVE_NS);
        {rx_k1, rx_data1} = word;
    end

endmodule
