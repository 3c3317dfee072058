// ------------------------------------------------------------------
// two_switch_pkg.sv  Word formats, ALIGN log and delivery board
// ------------------------------------------------------------------

`timescale 1ns/1ps

package two_switch_pkg;

    // ==================================================================
    // Word formats and link rules
    // ==================================================================

    localparam logic [17:0] SKIP_WORD  = {2'b11, 16'h1C1C};
    localparam logic [17:0] ALIGN_WORD = {2'b11, 16'hBCBC};
    localparam logic [35:0] ALIGN_ENTRY = {4'hF, 32'hBCBC_BCBC};

    localparam logic [7:0] TYPE_IDLE     = 8'h3C;
    localparam logic [7:0] TYPE_INIT     = 8'h9C;
    localparam logic [7:0] TYPE_INIT_ACK = 8'hDC;
    localparam logic [7:0] TYPE_ABORT    = 8'hFC;

    localparam int STATE_DOWN = 0;
    localparam int STATE_INIT = 1;
    localparam int STATE_UP   = 2;

    localparam int ALIGN_GUARD   = 128;
    localparam int ALIGN_PAIR    = 64;
    localparam int PAIR_MIN      = 8;
    localparam int ALIGN_DUE     = 3072;
    localparam int ALIGN_SPACING = 4096;
    localparam int IDLE_CYCLES   = 256;

    // A word waits at most 16 entries of two lane words in the transmit
    // FIFO, so spacing at the pins may be this much shorter than written.
    localparam int FIFO_SPREAD = 32;

    // Pins to the pair decision of lane alignment, at the least and at
    // the most: capture, pairing, the pointer synchronizer and two reads
    localparam int PAIR_LATENCY     = 6;
    localparam int PAIR_LATENCY_MAX = 16;

    localparam int SIDES  = 2;
    localparam int MAX_VC = 8;

    int error_count = 0;
    int errors_shown = 0;

    function automatic void bench_error(string text);
        error_count++;
        if (errors_shown < 60) begin
            errors_shown++;
            $display("ERROR %0.1f ns  %s", $realtime, text);
        end
    endfunction

    // Breaks of the transmitter rules are counted apart, since the run
    // on release 1.1 shows them as its figures.
    int rule_count = 0;
    int rules_shown = 0;

    function automatic void rule_violation(string text);
        rule_count++;
        if (rules_shown < 20) begin
            rules_shown++;
            $display("RULE %0.1f ns  %s", $realtime, text);
        end
    endfunction

    function automatic string state_name(int state);
        case (state)
            STATE_DOWN: return "down";
            STATE_INIT: return "init";
            STATE_UP:   return "up";
            default:    return "?";
        endcase
    endfunction

    // ==================================================================
    // Pairing of one lane's words into entries
    // ==================================================================

    // The receiver's rule: SKIP words are dropped, and an ALIGN word
    // after a held word that is not ALIGN drops that word and starts a
    // new pair.
    class lane_pairs;
        logic [17:0] held;
        bit          holding = 0;
        int          dropped = 0;

        function automatic void restart();
            holding = 0;
        endfunction

        function automatic bit push(logic [17:0] word, output logic [35:0] entry);
            entry = '0;
            if (word == SKIP_WORD) return 0;
            if (word == ALIGN_WORD && holding && held != ALIGN_WORD) begin
                dropped++;
                holding = 0;
            end
            if (!holding) begin
                held = word;
                holding = 1;
                return 0;
            end
            holding = 0;
            entry = {word[17:16], held[17:16], word[15:0], held[15:0]};
            return 1;
        endfunction
    endclass

    // ==================================================================
    // ALIGN words written, sent and read
    // ==================================================================

    // Every ALIGN word written into a transmit FIFO gets a record. The
    // line carries its number with the word, so that the receiving side
    // knows in which state its far end wrote each ALIGN that it reads.
    typedef enum int { KIND_DOWN, KIND_INIT, KIND_PERIODIC, KIND_ANSWER, KIND_DOUBLED } align_kind;

    class align_record;
        int        side;
        int        state;
        align_kind kind;
        real       write_ns;
        real       cycle_ns;
        int        words_before;
    endclass

    class align_log;
        align_record records [$];
        int          unsent [SIDES][$];
        real         reset_until_ns [SIDES] = '{0.0, 0.0};

        // ALIGN arrivals at each side's receive pins, later lane
        real arrive_ns [SIDES][$];
        int  arrive_id [SIDES][$];
        int  scan_from [SIDES] = '{0, 0};

        // answers, as attributed at the pins
        int  answers [SIDES]          = '{0, 0};
        int  up_pair_answers [SIDES]  = '{0, 0};
        int  mixed_pair_answers [SIDES] = '{0, 0};
        int  unexplained [SIDES]      = '{0, 0};
        int  answer_lines             = 0;

        function automatic int written(int side, int state, align_kind kind, real now_ns, real cycle_ns,
                                       int words_before);
            align_record record;
            record = new();
            record.side = side;
            record.state = state;
            record.kind = kind;
            record.write_ns = now_ns;
            record.cycle_ns = cycle_ns;
            record.words_before = words_before;
            records.push_back(record);
            unsent[side].push_back(records.size() - 1);
            return records.size() - 1;
        endfunction

        // the next ALIGN word at the side's transmit pins
        function automatic int sent(int side);
            if (unsent[side].size() == 0) begin
                if ($realtime < reset_until_ns[side]) return -1;
                bench_error($sformatf("side %0d: ALIGN word at the transmit pins that was never written", side));
                return -1;
            end
            return unsent[side].pop_front();
        endfunction

        // A core reset clears the transmit FIFO and the words in it.
        function automatic void flush(int side);
            unsent[side].delete();
            reset_until_ns[side] = $realtime + 100.0;
        endfunction

        function automatic void arrived(int side, real now_ns, int id);
            arrive_ns[side].push_back(now_ns);
            arrive_id[side].push_back(id);
        endfunction

        // Attribution of an answer that side wrote at now_ns: every two
        // ALIGN words that reached its pins PAIR_MIN to ALIGN_PAIR of its
        // cycles apart, the second one late enough to be read after its
        // last ALIGN was taken and early enough to be read before this one.
        function automatic void attribute(int side, string name, real since_ns, real now_ns, real cycle_ns);
            int  pairs;
            int  up_pairs;
            int  mixed_pairs;
            int  first_state;
            int  second_state;
            real spacing;
            string text;
            pairs = 0;
            up_pairs = 0;
            mixed_pairs = 0;
            text = "";
            for (int index = (scan_from[side] > 0 ? scan_from[side] : 1); index < arrive_ns[side].size(); index++) begin
                if (arrive_ns[side][index] > now_ns - PAIR_LATENCY * cycle_ns) break;
                if (arrive_ns[side][index] <= since_ns - PAIR_LATENCY_MAX * cycle_ns) continue;
                spacing = (arrive_ns[side][index] - arrive_ns[side][index - 1]) / cycle_ns;
                if (spacing < PAIR_MIN - 1 || spacing > ALIGN_PAIR + 1) continue;
                pairs++;
                first_state = state_of(arrive_id[side][index - 1]);
                second_state = state_of(arrive_id[side][index]);
                if (first_state == STATE_UP && second_state == STATE_UP) up_pairs++;
                else if (first_state == STATE_UP || second_state == STATE_UP) mixed_pairs++;
                text = $sformatf("%s %s/%s %0.0f", text, state_name(first_state), state_name(second_state), spacing);
            end
            answers[side]++;
            if (pairs == 0) begin
                unexplained[side]++;
                for (int index = arrive_ns[side].size() - 1; index >= 0 && arrive_ns[side][index] > now_ns - 600.0 * cycle_ns; index--) begin
                    text = $sformatf("%s %0.0f:%s", text, (arrive_ns[side][index] - now_ns) / cycle_ns, state_name(state_of(arrive_id[side][index])));
                end
                text = $sformatf("%s; last own ALIGN %0.0f", text, (since_ns - now_ns) / cycle_ns);
            end
            if (up_pairs > 0) up_pair_answers[side]++;
            else if (mixed_pairs > 0) mixed_pair_answers[side]++;
            if (answer_lines < 80 || up_pairs > 0 || pairs == 0) begin
                answer_lines++;
                $display("ANSWER %0.3f us  %s: far end wrote the pair while%s%s", now_ns / 1000.0, name,
                         pairs == 0 ? " (no pair read), arrivals" : "", pairs == 0 ? text : {text, " (states, cycles apart)"});
            end
            // keep the last arrival, which may open the next pair
            while (scan_from[side] < arrive_ns[side].size() - 1 &&
                   arrive_ns[side][scan_from[side]] <= now_ns - PAIR_LATENCY_MAX * cycle_ns) begin
                scan_from[side]++;
            end
        endfunction

        function automatic int state_of(int id);
            if (id < 0 || id >= records.size()) return -1;
            return records[id].state;
        endfunction
    endclass

    align_log aligns = new();

    // ==================================================================
    // Frames from ingress to egress
    // ==================================================================

    // Payload word 1 names the source side, the VC and a serial number
    // counted for each source and VC, and the other words follow from
    // them, so each delivered frame is known and checked whole.
    localparam logic [15:0] FRAME_MARK = 16'hF5A5;

    function automatic logic [63:0] payload(int source, int vc, int serial, int index);
        logic [31:0] mix;
        if (index == 1) return {FRAME_MARK, 8'(source), 8'(vc), 32'(serial)};
        mix = 32'(serial) * 32'h9E37_79B1 ^ 32'(index) * 32'h85EB_CA6B ^ 32'(source * 16 + vc);
        return {mix, 8'(index), 8'(source), 8'(vc), 8'hC3};
    endfunction

    class delivery_board;
        int  created [SIDES][MAX_VC];
        int  expected [SIDES][MAX_VC];
        bit  may_lose [SIDES][MAX_VC][int];
        bit  delivered [SIDES][MAX_VC][int];
        int  delivered_count = 0;
        int  created_count   = 0;
        int  doubles         = 0;
        int  out_of_order    = 0;
        int  damaged         = 0;
        int  missing         = 0;
        int  lost_allowed    = 0;

        function automatic int create(int source, int vc);
            created_count++;
            return created[source][vc]++;
        endfunction

        function automatic void allow_loss(int source, int vc, int serial);
            may_lose[source][vc][serial] = 1;
        endfunction

        function automatic void deliver(int destination, logic [63:0] words [$], int vcid_low, int vcid_high);
            int source;
            int vc;
            int serial;
            logic [63:0] first;
            if (words.size() != 31) begin
                damaged++;
                bench_error($sformatf("side %0d egress: frame of %0d words", destination, words.size()));
                return;
            end
            first = words[1];
            if (first[63:48] != FRAME_MARK) begin
                damaged++;
                bench_error($sformatf("side %0d egress: frame without its mark, word 1 %h", destination, first));
                return;
            end
            source = first[47:40];
            vc = first[39:32];
            serial = first[31:0];
            if (source >= SIDES || source == destination || vc >= MAX_VC || words[0][26:24] != vc ||
                words[0][5:0] < vcid_low || words[0][5:0] > vcid_high) begin
                damaged++;
                bench_error($sformatf("side %0d egress: header %h does not fit word 1 %h", destination, words[0], first));
                return;
            end
            for (int index = 2; index <= 30; index++) begin
                if (words[index] != payload(source, vc, serial, index)) begin
                    damaged++;
                    bench_error($sformatf("side %0d egress: frame %0d/%0d/%0d word %0d is %h", destination,
                                          source, vc, serial, index, words[index]));
                    return;
                end
            end
            if (serial >= created[source][vc]) begin
                damaged++;
                bench_error($sformatf("side %0d egress: frame %0d/%0d/%0d never sent", destination, source, vc, serial));
                return;
            end
            if (delivered[source][vc].exists(serial)) begin
                doubles++;
                bench_error($sformatf("side %0d egress: frame %0d/%0d/%0d delivered twice", destination, source, vc, serial));
                return;
            end
            if (serial < expected[source][vc]) begin
                out_of_order++;
                bench_error($sformatf("side %0d egress: frame %0d/%0d/%0d after %0d", destination, source, vc, serial,
                                      expected[source][vc] - 1));
            end
            for (int skipped = expected[source][vc]; skipped < serial; skipped++) begin
                if (!may_lose[source][vc].exists(skipped)) begin
                    out_of_order++;
                    bench_error($sformatf("side %0d egress: frame %0d/%0d/%0d delivered before %0d", destination,
                                          source, vc, serial, skipped));
                end
            end
            delivered[source][vc][serial] = 1;
            delivered_count++;
            if (serial >= expected[source][vc]) expected[source][vc] = serial + 1;
        endfunction

        // Every frame sent is delivered, but for those that the ingress
        // may have discarded, whose number is returned.
        function automatic int final_check();
            int undelivered_allowed;
            undelivered_allowed = 0;
            for (int source = 0; source < SIDES; source++) begin
                for (int vc = 0; vc < MAX_VC; vc++) begin
                    for (int serial = 0; serial < created[source][vc]; serial++) begin
                        if (delivered[source][vc].exists(serial)) continue;
                        if (may_lose[source][vc].exists(serial)) begin
                            undelivered_allowed++;
                        end else begin
                            missing++;
                            bench_error($sformatf("frame %0d/%0d/%0d never delivered", source, vc, serial));
                        end
                    end
                end
            end
            lost_allowed = undelivered_allowed;
            return undelivered_allowed;
        endfunction

        function automatic int outstanding();
            int count;
            count = 0;
            for (int source = 0; source < SIDES; source++) begin
                for (int vc = 0; vc < MAX_VC; vc++) begin
                    for (int serial = 0; serial < created[source][vc]; serial++) begin
                        if (!delivered[source][vc].exists(serial) && !may_lose[source][vc].exists(serial)) count++;
                    end
                end
            end
            return count;
        endfunction
    endclass

    delivery_board board = new();

endpackage
