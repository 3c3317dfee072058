# ------------------------------------------------------------------
# fsw_eco3.patch  ECO 3: a link hold register (LINK_HOLD, 8'h53)
# ------------------------------------------------------------------

diff --git a/rtl/cfg_regs.v b/rtl/cfg_regs.v
--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -21,6 +21,7 @@ module cfg_regs #(
     output wire [3*NUM_VC-1:0] priority_b,
     output wire [8*NUM_VC-1:0] weight_b,
     output reg  [15:0]         replay_timeout,
+    output reg  [1:0]          link_hold,
 
     // register commands
     input  wire                reg_valid,
@@ -62,6 +63,7 @@ module cfg_regs #(
     wire       at_timeout = (reg_addr == 8'h50);
     wire       at_state   = (reg_addr == 8'h51);
     wire       at_num_vc  = (reg_addr == 8'h52);
+    wire       at_hold    = (reg_addr == 8'h53);
 
     // ==================================================================
     // Route entries
@@ -132,6 +134,20 @@ module cfg_regs #(
             replay_timeout <= reg_wdata[15:0];
     end
 
+    // ==================================================================
+    // Link hold
+    // ==================================================================
+
+    // LINK_HOLD, bit 0 link A and bit 1 link B. A held link's lane
+    // alignment never declares alignment and its transmitter writes
+    // nothing into the transmit FIFO (specification section 3.11).
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            link_hold <= 2'd0;
+        else if (write & at_hold)
+            link_hold <= reg_wdata[1:0];
+    end
+
     // ==================================================================
     // Counters
     // ==================================================================
@@ -203,6 +219,7 @@ module cfg_regs #(
     wire [31:0] vc_written   = {16'd0, reg_wdata[15:8], 5'd0, reg_wdata[2:0]};
     wire [31:0] timeout_word = {16'd0, (write ? reg_wdata[15:0] : replay_timeout)};
     wire [31:0] state_word   = {28'd0, state_b, state_a};
+    wire [31:0] hold_word    = {30'd0, (write ? reg_wdata[1:0] : link_hold)};
     wire [31:0] vc_a_word    = write ? vc_written : vc_word_a[vc_field];
     wire [31:0] vc_b_word    = write ? vc_written : vc_word_b[vc_field];
     wire [31:0] count_word;
@@ -219,6 +236,7 @@ module cfg_regs #(
                            | ({32{at_timeout}} & timeout_word)
                            | ({32{at_state}}   & state_word)
                            | ({32{at_num_vc}}  & {24'd0, VC_REGISTER})
+                           | ({32{at_hold}}    & hold_word)
                            | count_word;
 
     always @(posedge clk or negedge rst_n) begin
diff --git a/rtl/fsw.v b/rtl/fsw.v
--- a/rtl/fsw.v
+++ b/rtl/fsw.v
@@ -471,6 +471,7 @@ module fsw #(
 
     // settings and registers
     wire [15:0] replay_timeout;
+    wire [1:0]  link_hold;
     wire        reg_valid;
     wire        reg_write;
     wire [7:0]  reg_addr;
@@ -567,7 +568,8 @@ module fsw #(
         .aligned     (a_aligned),
         .align_lost  (a_align_lost),
         .eb_read     (a_eb_read),
-        .far_down    (a_far_down)
+        .far_down    (a_far_down),
+        .hold        (link_hold[0])
     );
 
     lane_align u_align_b (
@@ -591,7 +593,8 @@ module fsw #(
         .aligned     (b_aligned),
         .align_lost  (b_align_lost),
         .eb_read     (b_eb_read),
-        .far_down    (b_far_down)
+        .far_down    (b_far_down),
+        .hold        (link_hold[1])
     );
 
     // ==================================================================
@@ -694,6 +697,7 @@ module fsw #(
         .aligned             (a_aligned),
         .far_down            (a_far_down),
         .fifo_ready          (a_fifo_ready),
+        .hold                (link_hold[0]),
         .state               (a_state),
         .link_up             (a_link_up),
         .up_next             (a_up_next),
@@ -856,6 +860,7 @@ module fsw #(
         .aligned             (b_aligned),
         .far_down            (b_far_down),
         .fifo_ready          (b_fifo_ready),
+        .hold                (link_hold[1]),
         .state               (b_state),
         .link_up             (b_link_up),
         .up_next             (b_up_next),
@@ -1195,6 +1200,7 @@ module fsw #(
         .priority_b     (b_priority),
         .weight_b       (b_weight),
         .replay_timeout (replay_timeout),
+        .link_hold      (link_hold),
         .reg_valid      (reg_valid),
         .reg_write      (reg_write),
         .reg_addr       (reg_addr),
diff --git a/rtl/lane_align.v b/rtl/lane_align.v
--- a/rtl/lane_align.v
+++ b/rtl/lane_align.v
@@ -31,7 +31,10 @@ module lane_align (
     output wire        eb_read,
 
     // two ALIGN pairs read ALIGN_PAIR cycles apart or closer
-    output reg         far_down
+    output reg         far_down,
+
+    // LINK_HOLD bit of this link
+    input  wire        hold
 );
 
     localparam [35:0] ALIGN_ENTRY = {4'hF, 32'hBCBC_BCBC};
@@ -171,6 +174,9 @@ module lane_align (
     end
 
     // Loss of alignment
+    // A held link loses alignment once and then keeps searching: it
+    // reads and drops entries as before, ALIGN pairs too, but never
+    // declares alignment while the hold stands.
     reg  overrun_seen0;
     reg  overrun_seen1;
     wire align_split;
@@ -184,7 +190,7 @@ module lane_align (
     assign lane_down   = ~lane_ready0 | ~lane_ready1;
     assign lane_drift  = (stale0 & (rd_count1 == 5'd0))
                        | (stale1 & (rd_count0 == 5'd0));
-    assign loss        = aligned & (align_split | overrun_new | lane_down | lane_drift | watch_end);
+    assign loss        = aligned & (align_split | overrun_new | lane_down | lane_drift | watch_end | hold);
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -193,7 +199,7 @@ module lane_align (
             overrun_seen0 <= 1'b0;
             overrun_seen1 <= 1'b0;
         end else begin
-            if (found)
+            if (found & ~hold)
                 aligned <= 1'b1;
             else if (loss)
                 aligned <= 1'b0;
diff --git a/rtl/link_tx.v b/rtl/link_tx.v
--- a/rtl/link_tx.v
+++ b/rtl/link_tx.v
@@ -12,6 +12,8 @@ module link_tx #(
     input  wire                aligned,
     input  wire                far_down,
     input  wire                fifo_ready,
+    // LINK_HOLD bit of this link: nothing is written into the FIFO
+    input  wire                hold,
     output reg  [1:0]          state,
     output wire                link_up,
     output wire                up_next,
@@ -536,13 +538,13 @@ module link_tx #(
             wr_align        <= 1'b0;
             wr_carries      <= 1'b0;
         end else begin
-            wr_request      <= cut_now ? cut_wr_en : write_normal;
+            wr_request      <= ~hold & (cut_now ? cut_wr_en : write_normal);
             wr_en_last      <= wr_request;
             wr_payload      <= ~cut_now & (sel_rep_header | sel_rep_word | sel_q_head | sel_q_word);
             wr_header       <= ~cut_now & (sel_rep_header | sel_q_head);
             wr_last_payload <= ~cut_now & ((sel_rep_word & replay_last) | (sel_q_word & rd_last));
-            wr_align        <= ctl_consume & ctl_is_align;
-            wr_carries      <= cut_now ? cut_wr_en : (sel_abort | (sel_ctl & ~ctl_is_align) | sel_rep_header | sel_q_head);
+            wr_align        <= ~hold & ctl_consume & ctl_is_align;
+            wr_carries      <= ~hold & (cut_now ? cut_wr_en : (sel_abort | (sel_ctl & ~ctl_is_align) | sel_rep_header | sel_q_head));
         end
     end
 
