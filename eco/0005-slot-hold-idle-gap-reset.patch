--- a/rtl/sandbank_srs.sv
+++ b/rtl/sandbank_srs.sv
@@ -90,6 +90,8 @@
   logic        inflight_inc_slot;
   logic        inflight_dec;
   logic        inflight_dec_slot;
+  logic        slot_hold;
+  logic        slot_hold_slot;
   logic        status_framing;
   logic        status_config;
   logic        status_lost;
@@ -167,6 +169,8 @@
     .inflight_inc_slot  (inflight_inc_slot),
     .inflight_dec       (inflight_dec),
     .inflight_dec_slot  (inflight_dec_slot),
+    .slot_hold          (slot_hold),
+    .slot_hold_slot     (slot_hold_slot),
     .status_framing     (status_framing),
     .status_config      (status_config),
     .status_lost        (status_lost)
@@ -199,6 +203,8 @@
     .busy_set_count     (busy_set_count),
     .inflight_inc       (inflight_inc),
     .inflight_inc_slot  (inflight_inc_slot),
+    .slot_hold          (slot_hold),
+    .slot_hold_slot     (slot_hold_slot),
     .status_framing     (status_framing),
     .status_config      (status_config),
     .fft_in_valid       (fft_in_valid),
--- a/rtl/srs_input.sv
+++ b/rtl/srs_input.sv
@@ -44,6 +44,8 @@
 
   output logic        inflight_inc,
   output logic        inflight_inc_slot,
+  output logic        slot_hold,
+  output logic        slot_hold_slot,
 
   output logic        status_framing,
   output logic        status_config,
@@ -58,6 +60,7 @@
 
   localparam int MAX_GROUP = 12;
   localparam int IDLE_LIMIT = 32;
+  localparam int HOLD_LIMIT = 8192;
 
   typedef enum logic [1:0] {
     SCAN_IDLE,
@@ -140,6 +143,11 @@
   logic        real_sent;
   logic        phantom_start;
   logic        phantom_next;
+  logic        scan_own;
+
+  // slot hold
+  logic        hold_source;
+  logic [12:0] hold_idle;
 
   // multiplier input stage
   logic        mult_valid;
@@ -422,7 +430,11 @@
   );
 
   // flush after an idle gap at a transform boundary
-  assign phantom_start = !phantom_active && at_boundary && !pop && real_sent
+  // The slot pick and configuration reads of a group start are our own cycles,
+  // not a gap in the input, so they neither count as idle nor start a flush.
+  // Only a wait for busy users does, since those users may need the flush.
+  assign scan_own = head_start && !group_ready && !(scan_state == SCAN_WAIT && busy_hit);
+  assign phantom_start = !phantom_active && at_boundary && !pop && !scan_own && real_sent
                          && idle_count == 5'(IDLE_LIMIT - 1);
 
   always_ff @(posedge clk) begin
@@ -436,7 +448,7 @@
       phantom_beat <= phantom_active ? phantom_beat + 8'd1 : 8'd0;
       if (pop || phantom_active || !at_boundary) begin
         idle_count <= 5'd0;
-      end else if (idle_count != 5'(IDLE_LIMIT - 1)) begin
+      end else if (!scan_own && idle_count != 5'(IDLE_LIMIT - 1)) begin
         idle_count <= idle_count + 5'd1;
       end
       if (phantom_start) begin
@@ -447,6 +459,34 @@
     end
   end
 
+  // The group at the head keeps its slot from the slot pick until the take of
+  // beat 0 of its last transform, when the slot's in-flight count takes over.
+  // A group whose input buffer stays empty for HOLD_LIMIT cycles lets go, so a
+  // register write cannot wait for good on an input that has stopped inside a
+  // group. A beat at the head, such as a group start in its busy wait, is input
+  // that has come, so it restarts the count and keeps the hold. The hold is
+  // registered, which also covers the cycle before the in-flight count of a
+  // taken beat 0 shows.
+  assign hold_source = group_open || scan_state != SCAN_IDLE || group_ready;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      hold_idle <= 13'd0;
+      slot_hold <= 1'b0;
+    end else begin
+      if (head_valid || !hold_source) begin
+        hold_idle <= 13'd0;
+      end else if (hold_idle != 13'(HOLD_LIMIT - 1)) begin
+        hold_idle <= hold_idle + 13'd1;
+      end
+      slot_hold <= hold_source && (head_valid || hold_idle != 13'(HOLD_LIMIT - 1));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    slot_hold_slot <= group_slot;
+  end
+
   // table read and multiplier input
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/srs_regs.sv
+++ b/rtl/srs_regs.sv
@@ -42,6 +42,8 @@
   input  logic        inflight_inc_slot,
   input  logic        inflight_dec,
   input  logic        inflight_dec_slot,
+  input  logic        slot_hold,
+  input  logic        slot_hold_slot,
 
   input  logic        status_framing,
   input  logic        status_config,
@@ -141,6 +143,12 @@
   assign slot_active[0] = inflight[0] != '0;
   assign slot_active[1] = inflight[1] != '0;
 
+  // slots that a CONFIG write must not change
+  logic [1:0] slot_in_use;
+
+  assign slot_in_use[0] = slot_active[0] || (slot_hold && !slot_hold_slot);
+  assign slot_in_use[1] = slot_active[1] || (slot_hold && slot_hold_slot);
+
   // access sequencing
   state_t state;
   logic   pending;
@@ -154,9 +162,10 @@
   assign pending  = state == PEND && req_live;
   assign cfg_free = ~cfg_a_req & ~cfg_b_req;
 
-  // A CONFIG write that reaches the memory waits for its slot to drain, so
-  // words that the pipeline reads back per transform stay consistent.
-  assign cfg_go   = pending & sel_config & ~cfg_low_write & cfg_free & ~(acc_write & slot_active[acc_addr[7]]);
+  // A CONFIG write that reaches the memory waits while a group at the input
+  // holds its slot or the slot has transforms in flight, so a group reads one
+  // configuration from its start to its last transform.
+  assign cfg_go   = pending & sel_config & ~cfg_low_write & cfg_free & ~(acc_write & slot_in_use[acc_addr[7]]);
   assign sine_go  = pending & sel_sine & ~sine_rd_en;
   assign macro_go = cfg_go | sine_go;
 
@@ -254,7 +263,9 @@
 
   assign cfg_a_gnt = cfg_a_req;
   assign cfg_b_gnt = cfg_b_req & ~cfg_a_req;
-  assign cfg_ce    = (cfg_a_req | cfg_b_req | cfg_go) & ~rst;
+  // Every term comes from a flop that the reset clears at its first edge, so
+  // the reset's asynchronous assertion reaches no memory pin through logic.
+  assign cfg_ce    = cfg_a_req | cfg_b_req | cfg_go;
   assign cfg_we    = cfg_go & acc_write;
 
   always_comb begin
@@ -288,7 +299,7 @@
   logic [7:0] sine_addr;
   logic       sine_clk;
 
-  assign sine_ce   = (sine_rd_en | sine_go) & ~rst;
+  assign sine_ce   = sine_rd_en | sine_go;
   assign sine_addr = sine_rd_en ? sine_rd_addr : acc_addr[7:0];
 
   srs_clock_gate u_sine_gate (
