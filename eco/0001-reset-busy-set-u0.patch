--- a/rtl/srs_input.sv
+++ b/rtl/srs_input.sv
@@ -291,11 +291,19 @@
       inflight_inc_slot <= group_slot;
     end
     if (step && beat == 8'd255) begin
-      busy_set_u0 <= group_u0;
       busy_set_count <= group_count;
     end
   end
 
+  // The result sender shifts its busy bits by this amount on every cycle, so it must never be unknown.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      busy_set_u0 <= 6'd0;
+    end else if (step && beat == 8'd255) begin
+      busy_set_u0 <= group_u0;
+    end
+  end
+
   // group start: slot, configuration scan, busy check
   assign next_slot = head_symbol ? ctrl_next_slot : active_slot;
   assign word_last = word[0];
