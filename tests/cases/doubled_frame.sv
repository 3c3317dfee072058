// ------------------------------------------------------------------
// doubled_frame.sv  Two-switch bench whose west egress repeats a frame
// ------------------------------------------------------------------

`timescale 1ns/1ps

module doubled_frame_tb;

    two_switch_tb bench ();

    // The tenth frame at the west egress is handed to the delivery check
    // a second time.
    initial begin
        wait (bench.west.delivered_frames == 10);
        #(1.0);
        two_switch_pkg::board.deliver(0, bench.west.last_frame, 32, 62);
    end

endmodule
