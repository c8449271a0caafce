--- a/tb/sandbank_srs_tb.sv
+++ b/tb/sandbank_srs_tb.sv
@@ -8,6 +8,10 @@
   localparam int CHAN_DEPTH = 1024;
   localparam int ENTRIES = 512;
 
+  // release 2.2: six window engines and the cases generated for them
+  localparam int RELEASE_ENGINES = 6;
+  localparam string CASE_FOLDER = "tests/cases/six/";
+
   localparam logic [11:0] CTRL = 12'h000;
   localparam logic [11:0] STATUS = 12'h001;
   localparam logic [11:0] INFO = 12'h002;
@@ -780,7 +784,7 @@
   function automatic bit load_case(input string name);
     int count;
     string prefix;
-    prefix = {"tests/cases/", name};
+    prefix = {CASE_FOLDER, name};
 
     // Sentinels that no case file holds reveal a missing file.
     case_cmd[0] = 64'h0;
@@ -1087,6 +1091,9 @@
     status_check(32'h0, "after reset");
     reg_rd(INFO, value);
     engines = int'(value[11:8]);
+    $display("INFO %h: %0d window engines", value, engines);
+    if (engines != RELEASE_ENGINES)
+      fail($sformatf("INFO engines %0d, the release has %0d", engines, RELEASE_ENGINES));
     if (engines < 3 || engines > 6)
       fail($sformatf("INFO engines %0d outside 3..6", engines));
     info_check("after reset");
@@ -1135,6 +1142,10 @@
     read_mode = READ_OFF;
     run_case("short", 0, 32'h0);
     run_case("rotation", 0, 32'h0);
+    // Six done slots filled on one tap behind a lost window's job, with engine 0 taken again at once.
+    // The writer is slowest on a group's last transform of tag 1, which is every last transform here,
+    // since the run sends an even number of transforms before this case.
+    run_case("burst", 0, LOST);
   endtask
 
   task automatic run_reads();
@@ -1751,6 +1762,12 @@
   // With the stuck tag the workload run gives 33,436 symbol cycles against 33,433, and every run
   // gives the same result words in the same order, at most 3 cycles later. A check tighter than the
   // limit would only record this RTL's timing.
+  //
+  // At six engines the slower picks do matter. The burst case of the short run fills all six done
+  // slots on one tap while the writer works on a lost window's job, and serves engine 0 last while
+  // its next window is open. The real writer empties that slot 27 cycles after the close, and with
+  // the stuck tags the next window closes over a slot still full, which changes the results and
+  // stops the writer (run probe-04).
   task automatic run_framing();
     ready_mode = READY_HIGH;
     gap_mode = GAP_RANDOM;
@@ -1758,6 +1775,8 @@
     run_case("framing", 0, expected_status("framing"));
     run_case("lost", 0, expected_status("lost"));
     run_case("chain", 0, 32'h0);
+    // a full comb-4 group of 63-tap windows at its worst readout start: six engines lose none
+    run_case("long", 0, 32'h0);
     run_case("small", 0, 32'h0);
   endtask
 
