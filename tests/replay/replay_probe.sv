// ------------------------------------------------------------------
// replay_probe.sv  Replay-loop cycle count of one link
// ------------------------------------------------------------------

module replay_probe (
    input logic        clk,
    input logic        rst_n,

    // first lane's elastic buffer read port
    input logic        buffer_read,
    input logic [35:0] buffer_entry,

    // replay decision at link_retry
    input logic        nack_valid,
    input logic [7:0]  nack,
    input logic        replay_start,

    // transmit FIFO write port
    input logic        fifo_write,
    input logic [63:0] fifo_data,
    input logic [7:0]  fifo_k
);

    localparam int LIMIT = 64;

    // ==================================================================
    // Words
    // ==================================================================

    // A NACK leaves the first lane's buffer as one entry holding bits
    // 31:0 of the control word, with k[0] set.
    wire       nack_read   = buffer_read && buffer_entry[35:32] == 4'b0001 && buffer_entry[7:0] == 8'h7C;
    wire [7:0] nack_number = buffer_entry[15:8];

    wire       frame_word  = fifo_write && fifo_k == 8'h00;
    wire       abort_word  = fifo_write && fifo_k == 8'h01 && fifo_data[7:0] == 8'hFC;

    // ==================================================================
    // Cycle count
    // ==================================================================

    // Cycle 1 is the one in which the NACK is read from the buffer. The
    // count ends in the cycle that writes the header of frame n into the
    // FIFO after the ABORT. A replay that starts a second time before
    // that, or a reset, drops the count.
    longint cycle = 0;
    longint read_cycle [$];
    logic [7:0] read_number [$];

    bit     waiting  = 0;
    bit     aborted  = 0;
    longint started  = 0;
    logic [7:0] target;
    int     words    = 0;

    int worst     = 0;
    int measured  = 0;
    int dropped   = 0;
    int late      = 0;
    int histogram [LIMIT + 1];

    always @(posedge clk) begin
        cycle++;

        if (!rst_n) begin
            read_cycle.delete();
            read_number.delete();
            if (waiting)
                dropped++;
            waiting = 0;
            words   = 0;
        end else begin

            // NACK words leaving the buffer, kept for eight cycles
            if (nack_read) begin
                read_cycle.push_back(cycle);
                read_number.push_back(nack_number);
            end
            while (read_cycle.size() != 0 && cycle - read_cycle[0] > 8) begin
                void'(read_cycle.pop_front());
                void'(read_number.pop_front());
            end

            // a replay started by a NACK that was read from the buffer
            if (replay_start) begin
                if (waiting)
                    dropped++;
                waiting = 0;
                if (nack_valid) begin
                    foreach (read_cycle[index]) begin
                        if (!waiting && read_number[index] == nack) begin
                            waiting = 1;
                            aborted = 0;
                            started = read_cycle[index];
                            target  = nack;
                        end
                    end
                end
            end

            // frame position on the FIFO side
            if (abort_word) begin
                words = 0;
                if (waiting)
                    aborted = 1;
            end else if (frame_word) begin
                if (waiting && aborted && words == 0 && fifo_data[23:16] == target) begin
                    finish_count(int'(cycle - started + 1));
                end
                words = (words == 31) ? 0 : words + 1;
            end

            if (waiting && cycle - started + 1 > LIMIT) begin
                finish_count(LIMIT + 1);
                late++;
            end
        end
    end

    task automatic finish_count(int cycles);
        waiting = 0;
        measured++;
        histogram[cycles > LIMIT ? LIMIT : cycles]++;
        if (cycles > worst)
            worst = cycles;
    endtask

    function automatic string spread();
        string text = "";
        for (int count = 0; count <= LIMIT; count++) begin
            if (histogram[count] != 0)
                text = {text, $sformatf(" %0d:%0d", count, histogram[count])};
        end
        return text;
    endfunction

endmodule
