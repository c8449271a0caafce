--- a/tb/sandbank_srs_tb.sv
+++ b/tb/sandbank_srs_tb.sv
@@ -30,8 +30,8 @@
   localparam int CASE_HELD_WRITE = 16;
   localparam int CASE_CONSISTENCY = 32;
 
-  typedef enum int {GAP_NONE, GAP_RANDOM} gap_mode_t;
-  typedef enum int {READY_HIGH, READY_RANDOM, READY_LONG} ready_mode_t;
+  typedef enum int {GAP_NONE, GAP_RANDOM, GAP_BOUNDARY} gap_mode_t;
+  typedef enum int {READY_HIGH, READY_RANDOM, READY_LONG, READY_LOW} ready_mode_t;
   typedef enum int {READ_OFF, READ_RANDOM, READ_EVERY_CYCLE, READ_BURST} read_mode_t;
 
   // device under test
@@ -244,6 +244,8 @@
 
   typedef logic [63:0] word_queue_t [$];
   word_queue_t expected_results [64];
+  bit     collect_results;
+  word_queue_t collected_results [64];
   bit     measure_armed;
   bit     first_beat_seen;
   longint first_beat_edge;
@@ -296,6 +298,11 @@
       fail($sformatf("result word has unknown bits: %h", word));
       return;
     end
+    // kept for comparison between runs
+    if (collect_results) begin
+      collected_results[user].push_back(word);
+      return;
+    end
     if (expected_results[user].size() == 0) begin
       fail($sformatf("unexpected result word %h for user %0d", word, user));
       return;
@@ -511,6 +518,7 @@
   always @(negedge clk_core) begin
     case (ready_mode)
       READY_HIGH: res_ready = 1'b1;
+      READY_LOW: res_ready = 1'b0;
       READY_RANDOM: res_ready = ($urandom % 8) < 5;
       READY_LONG: begin
         // Each burst of results after a quiet spell meets a stall of over 1,000 cycles.
@@ -587,8 +595,12 @@
     rst_core_n = 1'b1;
   endtask
 
-  // Asserted now (asynchronously), held at least 8 clk_reg cycles, released on a falling edge.
+  // Asserted 1 ps from now (asynchronously), held at least 8 clk_reg cycles, released on a falling edge.
+  // Callers time it by clk_core, whose falling edge can fall at the instant of a rising clk_reg edge.
+  // A reset that changes with a clock edge is outside what the interface defines, and the simulator
+  // may then let the front end's flops see it later than our monitor does, so we keep it 1 ps clear.
   task automatic reg_reset_pulse();
+    #0.001;
     rst_reg_n = 1'b0;
     #(8 * (reg_high + reg_low));
     @(negedge clk_reg);
@@ -734,15 +746,46 @@
   endtask
 
   // input stream
+
+  // gaps at transform boundaries
+  int boundary_transforms;
+  int boundary_start_gap;
+  int boundary_short_gap;
+  int boundary_short_left;
+  int boundary_start_count;
+  int boundary_short_count;
+
+  function automatic int boundary_gap(input logic [15:0] user);
+    int index;
+    index = boundary_transforms;
+    boundary_transforms++;
+    if (index == 0)
+      return 0;
+    if (user[5:0] == 6'd0) begin
+      boundary_start_count++;
+      return boundary_start_gap;
+    end
+    if (index % 2 == 1 && boundary_short_left > 0) begin
+      boundary_short_left--;
+      boundary_short_count++;
+      return boundary_short_gap;
+    end
+    return 0;
+  endfunction
+
   task automatic send_beat(input logic [31:0] data, input logic [15:0] user, input bit last, input bit continuing);
     int gap;
     if (!continuing)
       @(negedge clk_core);
     if (abort_case)
       return;
-    if (gap_mode == GAP_RANDOM && ($urandom % 8) == 0) begin
-      s_axis_tvalid = 1'b0;
+    gap = 0;
+    if (gap_mode == GAP_RANDOM && ($urandom % 8) == 0)
       gap = 1 + int'($urandom % 4);
+    else if (gap_mode == GAP_BOUNDARY && beat_position == 0)
+      gap = boundary_gap(user);
+    if (gap > 0) begin
+      s_axis_tvalid = 1'b0;
       for (int i = 0; i < gap; i++) begin
         @(negedge clk_core);
         if (abort_case)
@@ -1691,8 +1734,10 @@
         wait (reg_request_count > requests);
         stop_stream();
         assert_core_reset();
-        rst_reg_n = 1'b0;
         hold_junk_beat();
+        // 1 ps clear of a clk_reg edge, as in reg_reset_pulse
+        #0.001;
+        rst_reg_n = 1'b0;
         fork
           begin
             repeat (8) @(posedge clk_core);
@@ -1733,6 +1778,766 @@
       fail("slots: no CONFIG write met its slot in flight");
   endtask
 
+  // slot hold and idle gaps
+
+  // s_axis_tready low while watched
+  bit     stall_watch;
+  longint stall_length;
+  longint stall_longest;
+  int     stall_flushes;
+  longint stall_start_beats;
+  longint stall_flush_beats;
+
+  always @(posedge clk_core) begin
+    if (rst_core_n !== 1'b1 || s_axis_tready !== 1'b0) begin
+      stall_length = 0;
+    end else begin
+      if (stall_length == 0)
+        stall_start_beats = beats_accepted;
+      stall_length++;
+      if (stall_watch && stall_length > stall_longest)
+        stall_longest = stall_length;
+      if (stall_watch && stall_length == 256) begin
+        stall_flushes++;
+        stall_flush_beats = stall_start_beats;
+      end
+    end
+  end
+
+  task automatic watch_stalls();
+    stall_longest = 0;
+    stall_flushes = 0;
+    stall_flush_beats = -1;
+    stall_watch = 1'b1;
+  endtask
+
+  // acknowledge of a marked access
+  longint ack_rises;
+  longint ack_mark;
+  longint ack_first_edge;
+  bit     ack_high;
+
+  always @(posedge clk_reg) begin
+    if (reg_ack === 1'b1 && !ack_high) begin
+      ack_rises++;
+      if (ack_rises == ack_mark + 1)
+        ack_first_edge = core_edge;
+    end
+    ack_high = reg_ack === 1'b1;
+  end
+
+  // CONFIG high half that may wait
+  logic [11:0] late_address;
+  logic [31:0] late_value;
+  bit          late_done;
+
+  task automatic start_late_write(input logic [11:0] address, input logic [31:0] value);
+    late_address = address;
+    late_value = value;
+    late_done = 1'b0;
+    ack_mark = ack_rises;
+    ack_first_edge = -1;
+    fork
+      begin
+        reg_wr(late_address, late_value);
+        late_done = 1'b1;
+      end
+    join_none
+  endtask
+
+  // A write still waiting after the limit would hold the register port for good, so the run ends.
+  task automatic finish_late_write(input string where, input longint limit);
+    longint start;
+    start = core_edge;
+    while (!late_done && core_edge - start < limit)
+      @(negedge clk_core);
+    if (!late_done) begin
+      fail($sformatf("%s: CONFIG write %03h still waiting %0d cycles on", where, late_address, limit));
+      finish_run();
+    end
+  endtask
+
+  // The samples are a fixed function of transform and beat, so a group sent twice with one
+  // configuration gives the same result words.
+  longint pattern_edges [64];
+  bit     pattern_symbol;
+
+  function automatic logic [31:0] pattern_sample(input int transform, input int k);
+    logic [31:0] x;
+    x = 32'(transform * 256 + k + 1) * 32'h9E37_79B1;
+    x = x ^ (x >> 15);
+    x = x * 32'h85EB_CA6B;
+    return x ^ (x >> 13);
+  endfunction
+
+  // transforms t = 8*s + a from first to last
+  task automatic send_pattern(input int u0, input int first, input int last, input bit continuing);
+    logic [15:0] tuser;
+    for (int t = first; t <= last; t++) begin
+      tuser = {3'b0, t == 0 && pattern_symbol, 6'(u0), 3'(t / 8), 3'(t % 8)};
+      for (int k = 0; k < 256; k++) begin
+        send_beat(pattern_sample(t, k), tuser, k == 255, k != 0 || t != first || continuing);
+        if (k == 0)
+          pattern_edges[t] = core_edge;
+      end
+    end
+    s_axis_tvalid = 1'b0;
+  endtask
+
+  task automatic port_gap(input int cycles);
+    s_axis_tvalid = 1'b0;
+    repeat (cycles) @(negedge clk_core);
+  endtask
+
+  // register requests timed against the core clock
+  // The front end takes reg_req at the next rising clk_reg edge and raises its own request at the
+  // edge after, and the core's synchroniser samples that at the first core edge past it, the
+  // crossing. Beats are then placed against the crossing to the cycle. We only use clk_reg edges
+  // that fall at least 100 ps away from a core edge, so the simulator never has to order the two.
+  longint cross_edge;
+
+  function automatic longint to_ps(input realtime value);
+    return longint'(value * 1000.0);
+  endfunction
+
+  task automatic timed_write(input logic [11:0] address, input logic [31:0] value);
+    longint core_ps;
+    longint reg_ps;
+    longint raise_ps;
+    longint cross_ps;
+    longint phase;
+    core_ps = to_ps(core_low + core_high);
+    reg_ps = to_ps(reg_low + reg_high);
+    wait (reg_completed == reg_tickets);
+    do begin
+      @(negedge clk_reg);
+      raise_ps = to_ps($realtime) + reg_ps;
+      cross_ps = raise_ps + to_ps(reg_low) + reg_ps;
+      phase = (cross_ps - to_ps(core_low)) % core_ps;
+    end while (phase < 100 || phase > core_ps - 100);
+    cross_edge = (cross_ps - to_ps(core_low)) / core_ps + 2;
+    start_late_write(address, value);
+    wait (reg_req === 1'b1);
+    if (to_ps($realtime) != raise_ps)
+      fail($sformatf("timed write: reg_req rose at %0.3f ns, planned at %0.3f ns", $realtime, raise_ps / 1000.0));
+  endtask
+
+  // beat 0 of transform t taken at core edge target
+  task automatic send_pattern_at(input int u0, input int t, input longint target, input string where);
+    do
+      @(negedge clk_core);
+    while (core_edge < target - 1);
+    if (core_edge != target - 1)
+      fail($sformatf("%s: beat 0 planned at edge %0d, but edge %0d has passed", where, target, core_edge));
+    send_pattern(u0, t, t, 1'b1);
+    if (pattern_edges[t] != target)
+      fail($sformatf("%s: beat 0 of transform %0d taken at edge %0d, planned at %0d", where, t, pattern_edges[t],
+                     target));
+  endtask
+
+  // word j of a group with evenly spread windows
+  function automatic logic [63:0] spread_word(input int j, input int count, input int segments);
+    int nzc;
+    logic [63:0] word;
+    nzc = segments == 1 ? 251 : 397;
+    word = '0;
+    word[7:0] = 8'(256 * j / count);
+    word[8] = j == count - 1;
+    if (j == 0)
+      word[62:9] = {11'(1024 % nzc), 10'(1024 / nzc), 11'(nzc), 6'd8, 5'd8, segments == 1 ? 11'd256 : 11'd400};
+    return word;
+  endfunction
+
+  task automatic program_spread(input int u0, input int count, input int segments);
+    for (int j = 0; j < count; j++)
+      program_user(u0 + j, spread_word(j, count, segments));
+  endtask
+
+  task automatic load_sine_table();
+    real angle;
+    for (int i = 0; i < 256; i++) begin
+      angle = 2.0 * 3.141592653589793 * i / 1024.0;
+      reg_wr(SINE_BASE + 12'(i), {16'(int'($floor(16384.0 * $cos(angle) + 0.5))),
+                                  16'(int'($floor(16384.0 * $sin(angle) + 0.5)))});
+    end
+  endtask
+
+  function automatic int collected_count();
+    int total;
+    total = 0;
+    foreach (collected_results[u])
+      total += collected_results[u].size();
+    return total;
+  endfunction
+
+  task automatic start_collecting();
+    foreach (collected_results[u])
+      collected_results[u].delete();
+    collect_results = 1'b1;
+  endtask
+
+  // result words, then idle slots
+  task automatic wait_collected(input int total, input string where);
+    longint start;
+    start = core_edge;
+    while (collected_count() < total && core_edge - start < 20000)
+      @(negedge clk_core);
+    if (collected_count() != total)
+      fail($sformatf("%s: %0d result words, expected %0d", where, collected_count(), total));
+    wait_idle();
+  endtask
+
+  // one run of a group against another
+  task automatic compare_runs(input int u0, input int count, input int first, input int second,
+                              input string where);
+    for (int u = u0; u < u0 + count; u++) begin
+      if (collected_results[u].size() <= second)
+        fail($sformatf("%s: user %0d has %0d result words", where, u, collected_results[u].size()));
+      else if (collected_results[u][second] !== collected_results[u][first])
+        fail($sformatf("%s: user %0d result %h, expected %h as without the write", where, u,
+                       collected_results[u][second], collected_results[u][first]));
+    end
+  endtask
+
+  function automatic logic [63:0] moved_start(input logic [63:0] word);
+    word[7:0] = word[7:0] + 8'd100;
+    return word;
+  endfunction
+
+  // The hold lets go once the input buffer has stayed empty for 8,192 cycles, from the sequencer's
+  // take of the last beat a cycle or two after its transfer. We allow 64 cycles more for the hold's
+  // flop, the macro write and the acknowledge's way back through the core and the front end, which
+  // takes three clk_reg cycles (up to 18 core cycles at 833 ps).
+  localparam longint HOLD_LIMIT_CYCLES = 8192;
+  localparam longint HOLD_MARGIN_CYCLES = 64;
+
+  // pause inside a group
+  task automatic hold_pause();
+    logic [63:0] changed;
+    logic [31:0] info;
+    longint last_edge;
+    program_spread(57, 4, 2);
+    start_collecting();
+    send_pattern(57, 0, 15, 1'b0);
+    wait_collected(4, "pause, undisturbed group");
+
+    changed = moved_start(config_shadow[58]);
+    send_pattern(57, 0, 11, 1'b0);
+    last_edge = core_edge;
+    repeat (1000) @(negedge clk_core);
+    reg_rd(INFO, info);
+    if (info[17:16] !== 2'b00)
+      fail($sformatf("pause: INFO %h, transforms still in flight 1,000 cycles into the pause", info));
+    reg_wr(CONFIG_BASE + 12'(2 * 58), changed[31:0]);
+    start_late_write(CONFIG_BASE + 12'(2 * 58 + 1), changed[63:32]);
+    while (core_edge < last_edge + 2000)
+      @(negedge clk_core);
+    send_pattern(57, 12, 15, 1'b0);
+    finish_late_write("pause", 20000);
+    $display("slot_hold: pause: high half acknowledged %0d cycles after beat 0 of (1, 7)",
+             ack_first_edge - pattern_edges[15]);
+    if (ack_first_edge <= pattern_edges[15])
+      fail($sformatf("pause: high half acknowledged at edge %0d, before beat 0 of (1, 7) at edge %0d",
+                     ack_first_edge, pattern_edges[15]));
+    wait_collected(8, "pause");
+    compare_runs(57, 4, 0, 1, "pause");
+    reg_check(CONFIG_BASE + 12'(2 * 58));
+    reg_check(CONFIG_BASE + 12'(2 * 58 + 1));
+  endtask
+
+  // group start waiting for busy users
+  // The wait outlasts the hold's limit. The group start's beat at the head of the input buffer keeps
+  // the hold, however long the sequencer takes no beat.
+  task automatic hold_busy_wait();
+    logic [63:0] changed;
+    longint base;
+    longint second_edge;
+    program_spread(37, 4, 2);
+    start_collecting();
+    ready_mode = READY_LOW;
+    base = beats_accepted;
+    fork
+      begin
+        send_pattern(37, 0, 15, 1'b0);
+        send_pattern(37, 0, 15, 1'b1);
+      end
+      begin
+        wait (beats_accepted > base + 16 * 256);
+        second_edge = core_edge;
+        repeat (1500) @(negedge clk_core);
+        if (beats_accepted > base + 16 * 256 + 2)
+          fail("busy wait: the second group start did not wait for its busy users");
+        changed = moved_start(config_shadow[38]);
+        reg_wr(CONFIG_BASE + 12'(2 * 38), changed[31:0]);
+        start_late_write(CONFIG_BASE + 12'(2 * 38 + 1), changed[63:32]);
+        while (core_edge < second_edge + HOLD_LIMIT_CYCLES + 500)
+          @(negedge clk_core);
+        if (ack_rises != ack_mark)
+          fail($sformatf("busy wait: high half acknowledged %0d cycles into the second group start's wait",
+                         ack_first_edge - second_edge));
+        if (beats_accepted > base + 16 * 256 + 2)
+          fail("busy wait: the second group went on with res_ready low");
+        ready_mode = READY_HIGH;
+        finish_late_write("busy wait", 20000);
+      end
+    join
+    $display("slot_hold: busy wait: high half acknowledged %0d cycles after the second group's beat 0 of (1, 7)",
+             ack_first_edge - pattern_edges[15]);
+    if (ack_first_edge <= pattern_edges[15])
+      fail($sformatf("busy wait: high half acknowledged at edge %0d, before the second group's (1, 7) at %0d",
+                     ack_first_edge, pattern_edges[15]));
+    wait_collected(8, "busy wait");
+    compare_runs(37, 4, 0, 1, "busy wait");
+    reg_check(CONFIG_BASE + 12'(2 * 38));
+    reg_check(CONFIG_BASE + 12'(2 * 38 + 1));
+  endtask
+
+  // writes around a group start
+  // The new word 0 moves window 0 and changes Ls. The sequencer reads Ls at the group start and the
+  // back end reads the window start with each transform, so a group that read both versions
+  // matches neither reference. From trial to trial beat 0 goes in one core cycle earlier against
+  // the write, and the lowest offset at which the group still reads the new word is kept for the
+  // resumed input below.
+  int start_boundary;
+  bit boundary_found;
+
+  task automatic hold_group_start();
+    logic [63:0] original;
+    logic [63:0] changed;
+    logic [63:0] old_words [12];
+    logic [63:0] new_words [12];
+    bit is_old;
+    bit is_new;
+    bit took_new [6];
+    string outcome;
+    // core cycles from the write's crossing to beat 0
+    int offsets [6] = '{4, 3, 2, 1, 0, -1};
+    int offset;
+    int old_count;
+    int new_count;
+    program_spread(0, 12, 1);
+    original = config_shadow[0];
+    changed = original;
+    changed[7:0] = 8'd10;
+    changed[30:25] = 6'd6;
+
+    // references
+    start_collecting();
+    send_pattern(0, 0, 7, 1'b0);
+    wait_collected(12, "group start, old configuration");
+    program_user(0, changed);
+    send_pattern(0, 0, 7, 1'b0);
+    wait_collected(24, "group start, new configuration");
+    for (int j = 0; j < 12; j++) begin
+      old_words[j] = collected_results[j][0];
+      new_words[j] = collected_results[j][1];
+    end
+    is_new = 1'b0;
+    for (int j = 0; j < 12; j++)
+      is_new = is_new || new_words[j] !== old_words[j];
+    if (!is_new)
+      fail("group start: the new word 0 gives the same results as the old one");
+
+    old_count = 0;
+    new_count = 0;
+    boundary_found = 1'b0;
+    foreach (offsets[step]) begin
+      offset = offsets[step];
+      program_user(0, original);
+      reg_wr(CONFIG_BASE, changed[31:0]);
+      start_collecting();
+      timed_write(CONFIG_BASE + 12'd1, changed[63:32]);
+      send_pattern_at(0, 0, cross_edge + offset, "group start");
+      send_pattern(0, 1, 7, 1'b1);
+      finish_late_write("group start", 20000);
+      wait_collected(12, $sformatf("group start, beat 0 %0d cycles after the crossing", offset));
+      is_old = 1'b1;
+      is_new = 1'b1;
+      for (int j = 0; j < 12; j++) begin
+        is_old = is_old && collected_results[j][0] === old_words[j];
+        is_new = is_new && collected_results[j][0] === new_words[j];
+      end
+      if (is_old)
+        outcome = "the old word";
+      else if (is_new)
+        outcome = "the new word";
+      else
+        outcome = "neither word";
+      $display("slot_hold: group start: beat 0 %0d cycles after the crossing, acknowledged at %0d, results of %s",
+               offset, ack_first_edge - pattern_edges[0], outcome);
+      took_new[step] = is_new;
+      if (is_old) begin
+        old_count++;
+        if (ack_first_edge <= pattern_edges[7])
+          fail($sformatf("group start: beat 0 %0d after the crossing: unread write acknowledged before (0, 7)",
+                         offset));
+      end else if (is_new) begin
+        new_count++;
+        start_boundary = offset;
+        boundary_found = 1'b1;
+        if (ack_first_edge >= pattern_edges[1])
+          fail($sformatf("group start: beat 0 %0d after the crossing: write read, but acknowledged after (0, 1)",
+                         offset));
+      end else begin
+        fail($sformatf("group start: beat 0 %0d after the crossing: results of neither the old nor the new word",
+                       offset));
+      end
+      if (step > 0 && took_new[step] && !took_new[step - 1])
+        fail($sformatf("group start: the new word with beat 0 %0d after the crossing, but not with %0d", offset,
+                       offsets[step - 1]));
+    end
+    if (old_count == 0 || new_count == 0)
+      fail($sformatf("group start: the writes gave %0d groups on the old word and %0d on the new one, not both",
+                     old_count, new_count));
+    program_user(0, original);
+  endtask
+
+  // stopped input
+  // A write to the stopped group's slot, made once its transforms have retired, lands when the
+  // input buffer has stayed empty for the limit.
+  task automatic write_at_limit(input int word, input longint last_edge, input string where);
+    logic [63:0] changed;
+    logic [31:0] info;
+    longint delay;
+    while (core_edge < last_edge + 1500)
+      @(negedge clk_core);
+    reg_rd(INFO, info);
+    if (info[17:16] !== 2'b00)
+      fail($sformatf("%s: INFO %h, transforms still in flight 1,500 cycles after the last beat", where, info));
+    changed = moved_start(config_shadow[word]);
+    reg_wr(CONFIG_BASE + 12'(2 * word), changed[31:0]);
+    start_late_write(CONFIG_BASE + 12'(2 * word + 1), changed[63:32]);
+    finish_late_write(where, HOLD_LIMIT_CYCLES + 4000);
+    delay = ack_first_edge - last_edge;
+    $display("slot_hold: %s: high half acknowledged %0d cycles after the last beat", where, delay);
+    if (delay < HOLD_LIMIT_CYCLES)
+      fail($sformatf("%s: high half acknowledged %0d cycles after the last beat, inside the hold", where, delay));
+    if (delay > HOLD_LIMIT_CYCLES + HOLD_MARGIN_CYCLES)
+      fail($sformatf("%s: high half acknowledged %0d cycles after the last beat, later than %0d", where, delay,
+                     HOLD_LIMIT_CYCLES + HOLD_MARGIN_CYCLES));
+    reg_check(CONFIG_BASE + 12'(2 * word + 1));
+  endtask
+
+  task automatic hold_stopped_input();
+    logic [63:0] changed;
+    longint last_edge;
+    program_spread(44, 4, 2);
+    program_user(64 + 50, spread_word(0, 1, 1));
+    send_pattern(44, 0, 3, 1'b0);
+    last_edge = core_edge;
+
+    // the other slot is free
+    changed = moved_start(config_shadow[64 + 50]);
+    reg_wr(CONFIG_BASE + 12'(2 * (64 + 50)), changed[31:0]);
+    reg_wr(CONFIG_BASE + 12'(2 * (64 + 50) + 1), changed[63:32]);
+    if (access_edges > 256)
+      fail($sformatf("stopped input: a write to slot 1 waited %0d cycles", access_edges));
+    reg_check(CONFIG_BASE + 12'(2 * (64 + 50) + 1));
+
+    write_at_limit(45, last_edge, "stopped input");
+  endtask
+
+  // input resumed after the limit
+  // The in-flight count of a resumed transform shows only a cycle after the take of its beat 0, so
+  // the hold must be back by then. We time the writes as in the group start trials. With beat 0 at
+  // the lowest offset at which a group start's write still went in first, the write goes in at
+  // once. With beat 0 a cycle earlier, it waits for the group, as it does at a group start.
+  task automatic hold_resumed_input();
+    logic [63:0] changed;
+    longint last_edge;
+    if (!boundary_found) begin
+      fail("resume: the group start trials gave no offset to time the writes by");
+      return;
+    end
+    changed = moved_start(config_shadow[46]);
+    reg_wr(CONFIG_BASE + 12'(2 * 46), changed[31:0]);
+    timed_write(CONFIG_BASE + 12'(2 * 46 + 1), changed[63:32]);
+    send_pattern_at(44, 4, cross_edge + start_boundary, "resume");
+    last_edge = core_edge;
+    finish_late_write("resume", HOLD_LIMIT_CYCLES + 4000);
+    $display("slot_hold: resume: beat 0 %0d cycles after the crossing, acknowledged %0d cycles after beat 0",
+             start_boundary, ack_first_edge - pattern_edges[4]);
+    if (ack_first_edge - pattern_edges[4] > HOLD_MARGIN_CYCLES)
+      fail($sformatf("resume: beat 0 %0d after the crossing: the write waited, so we missed the hold's return",
+                     start_boundary));
+
+    // the next stop holds again
+    write_at_limit(47, last_edge, "resume, stopped again");
+
+    // Users 44 to 47 stay busy for the group start after the limit.
+    ready_mode = READY_LOW;
+    changed = moved_start(config_shadow[46]);
+    reg_wr(CONFIG_BASE + 12'(2 * 46), changed[31:0]);
+    timed_write(CONFIG_BASE + 12'(2 * 46 + 1), changed[63:32]);
+    send_pattern_at(44, 5, cross_edge + start_boundary - 1, "resume");
+    send_pattern(44, 6, 15, 1'b1);
+    finish_late_write("resume", 20000);
+    $display("slot_hold: resume: beat 0 %0d cycles after the crossing, acknowledged %0d cycles after (1, 7)",
+             start_boundary - 1, ack_first_edge - pattern_edges[15]);
+    if (ack_first_edge <= pattern_edges[15])
+      fail($sformatf("resume: beat 0 %0d after the crossing: acknowledged %0d cycles after beat 0, before (1, 7)",
+                     start_boundary - 1, ack_first_edge - pattern_edges[5]));
+    reg_check(CONFIG_BASE + 12'(2 * 46 + 1));
+  endtask
+
+  // group start after the limit
+  // Its users are busy, so it waits at the head of the input buffer, and a write to the slot that
+  // it picked must wait for the group.
+  task automatic hold_after_limit();
+    logic [63:0] changed;
+    longint last_edge;
+    longint base;
+    longint start_edge;
+    send_pattern(57, 0, 1, 1'b0);
+    last_edge = core_edge;
+    write_at_limit(59, last_edge, "new group, stopped input");
+    base = beats_accepted;
+    fork
+      send_pattern(44, 0, 15, 1'b0);
+      begin
+        wait (beats_accepted > base);
+        start_edge = core_edge;
+        repeat (100) @(negedge clk_core);
+        changed = moved_start(config_shadow[45]);
+        reg_wr(CONFIG_BASE + 12'(2 * 45), changed[31:0]);
+        start_late_write(CONFIG_BASE + 12'(2 * 45 + 1), changed[63:32]);
+        while (core_edge < start_edge + 1500)
+          @(negedge clk_core);
+        if (ack_rises != ack_mark)
+          fail($sformatf("new group: high half acknowledged %0d cycles after the group start, while it waited",
+                         ack_first_edge - start_edge));
+        if (beats_accepted > base + 2)
+          fail("new group: the group start did not wait for its busy users");
+        ready_mode = READY_HIGH;
+        finish_late_write("new group", 20000);
+      end
+    join
+    $display("slot_hold: new group: high half acknowledged %0d cycles after beat 0 of (1, 7)",
+             ack_first_edge - pattern_edges[15]);
+    if (ack_first_edge <= pattern_edges[15])
+      fail($sformatf("new group: high half acknowledged at edge %0d, before beat 0 of (1, 7) at edge %0d",
+                     ack_first_edge, pattern_edges[15]));
+    wait_collected(8, "new group");
+    status_check(FRAMING, "new group over an open one");
+    reg_wr(STATUS, 32'h7);
+  endtask
+
+  // hold ended by a transform discarded as out of order
+  task automatic hold_discarded();
+    logic [63:0] changed;
+    longint delay;
+    program_spread(20, 4, 1);
+    send_pattern(20, 0, 0, 1'b0);
+    wait_idle();
+    changed = moved_start(config_shadow[21]);
+    reg_wr(CONFIG_BASE + 12'(2 * 21), changed[31:0]);
+    start_late_write(CONFIG_BASE + 12'(2 * 21 + 1), changed[63:32]);
+    repeat (300) @(negedge clk_core);
+    if (ack_rises != ack_mark)
+      fail("discard: high half acknowledged while the open group held its slot");
+    send_pattern(20, 3, 3, 1'b0);
+    finish_late_write("discard", 20000);
+    delay = ack_first_edge - pattern_edges[3];
+    $display("slot_hold: discard: high half acknowledged %0d cycles after beat 0 of (0, 3)", delay);
+    if (delay <= 0)
+      fail("discard: high half acknowledged before the discarded (0, 3) came");
+    else if (delay > HOLD_MARGIN_CYCLES)
+      fail($sformatf("discard: high half acknowledged %0d cycles after the discarded beat 0, over %0d", delay,
+                     HOLD_MARGIN_CYCLES));
+    reg_check(CONFIG_BASE + 12'(2 * 21 + 1));
+    wait_idle();
+    status_check(FRAMING, "discard");
+    reg_wr(STATUS, 32'h7);
+  endtask
+
+  // hold moved to the other slot by the next group start
+  task automatic hold_other_slot();
+    logic [63:0] changed;
+    longint released_edge;
+    longint delay;
+    program_spread(64 + 20, 4, 1);
+    reg_wr(CTRL, 32'h1);
+    // without the symbol flag the group start stays on slot 0
+    pattern_symbol = 1'b0;
+    send_pattern(20, 0, 0, 1'b0);
+    pattern_symbol = 1'b1;
+    wait_idle();
+    changed = moved_start(config_shadow[22]);
+    reg_wr(CONFIG_BASE + 12'(2 * 22), changed[31:0]);
+    start_late_write(CONFIG_BASE + 12'(2 * 22 + 1), changed[63:32]);
+    repeat (300) @(negedge clk_core);
+    if (ack_rises != ack_mark)
+      fail("other slot: high half acknowledged while the open group held slot 0");
+    start_collecting();
+    fork
+      send_pattern(20, 0, 7, 1'b0);
+      begin
+        finish_late_write("other slot", 20000);
+        released_edge = ack_first_edge;
+        changed = moved_start(config_shadow[64 + 21]);
+        reg_wr(CONFIG_BASE + 12'(2 * (64 + 21)), changed[31:0]);
+        start_late_write(CONFIG_BASE + 12'(2 * (64 + 21) + 1), changed[63:32]);
+      end
+    join
+    delay = released_edge - pattern_edges[0];
+    $display("slot_hold: other slot: slot 0 write acknowledged %0d cycles after the group start on slot 1", delay);
+    if (delay <= 0)
+      fail("other slot: slot 0 write acknowledged before the group start on slot 1 came");
+    else if (delay > HOLD_MARGIN_CYCLES)
+      fail($sformatf("other slot: slot 0 write acknowledged %0d cycles after the slot 1 group start, over %0d",
+                     delay, HOLD_MARGIN_CYCLES));
+    finish_late_write("other slot", 20000);
+    if (ack_first_edge <= pattern_edges[7])
+      fail($sformatf("other slot: slot 1 write acknowledged at edge %0d, before beat 0 of (0, 7) at edge %0d",
+                     ack_first_edge, pattern_edges[7]));
+    wait_collected(4, "other slot");
+    reg_check(CONFIG_BASE + 12'(2 * 22 + 1));
+    reg_check(CONFIG_BASE + 12'(2 * (64 + 21) + 1));
+    status_check(FRAMING, "group start on slot 1 over an open group");
+    reg_wr(STATUS, 32'h7);
+    reg_wr(CTRL, 32'h0);
+  endtask
+
+  task automatic run_slot_hold();
+    bit table_known;
+    ready_mode = READY_HIGH;
+    gap_mode = GAP_NONE;
+    read_mode = READ_OFF;
+    reg_wr(CTRL, 32'h0);
+    table_known = 1'b1;
+    foreach (sine_known[i])
+      table_known = table_known && sine_known[i];
+    if (!table_known)
+      load_sine_table();
+    hold_pause();
+    hold_busy_wait();
+    hold_group_start();
+    start_collecting();
+    hold_stopped_input();
+    hold_resumed_input();
+    hold_after_limit();
+    hold_discarded();
+    hold_other_slot();
+    collect_results = 1'b0;
+    status_check(32'h0, "slot_hold");
+    info_check("slot_hold");
+  endtask
+  // workload with gaps short of a flush
+  localparam longint SYMBOL_LIMIT = 35348;
+
+  task automatic gaps_workload();
+    longint cycles;
+    ready_mode = READY_HIGH;
+    gap_mode = GAP_BOUNDARY;
+    read_mode = READ_OFF;
+    boundary_transforms = 0;
+    boundary_start_gap = 20;
+    boundary_short_gap = 31;
+    boundary_short_left = 58;
+    boundary_start_count = 0;
+    boundary_short_count = 0;
+    fork
+      run_case("workload", CASE_MEASURE, 32'h0);
+      begin
+        wait (case_streaming);
+        watch_stalls();
+        wait (!case_streaming);
+        stall_watch = 1'b0;
+      end
+    join
+    gap_mode = GAP_NONE;
+    if (boundary_start_count != 3 || boundary_short_count != 58)
+      fail($sformatf("gaps: workload with %0d gaps before group starts and %0d before others, expected 3 and 58",
+                     boundary_start_count, boundary_short_count));
+    if (stall_flushes != 0)
+      fail($sformatf("gaps: %0d flushes before the end of the workload symbol", stall_flushes));
+    cycles = last_result_edge - first_beat_edge;
+    $display("FIGURE gap_symbol_cycles %0d", cycles);
+    if (cycles > SYMBOL_LIMIT)
+      fail($sformatf("gaps: workload symbol with gaps took %0d cycles, more than %0d", cycles, SYMBOL_LIMIT));
+  endtask
+
+  // gap before transform t, judged at the port
+  task automatic measured_gap(input int cycles, input int u0, input int t, input string where);
+    longint base;
+    base = beats_accepted;
+    watch_stalls();
+    port_gap(cycles);
+    send_pattern(u0, t, t, 1'b1);
+    stall_watch = 1'b0;
+    if (cycles >= 32) begin
+      if (stall_flushes != 1)
+        fail($sformatf("gaps: %s after a gap of %0d cycles: %0d flushes, expected 1", where, cycles,
+                       stall_flushes));
+      else if (stall_flush_beats <= base)
+        fail($sformatf("gaps: %s after a gap of %0d cycles: the flush began before beat 0 was transferred", where,
+                       cycles));
+    end else if (stall_flushes != 0) begin
+      fail($sformatf("gaps: %s after a gap of %0d cycles: a flush, s_axis_tready low for %0d cycles", where,
+                     cycles, stall_longest));
+    end else if (stall_longest >= 32) begin
+      fail($sformatf("gaps: %s after a gap of %0d cycles: s_axis_tready low for %0d cycles", where, cycles,
+                     stall_longest));
+    end
+  endtask
+
+  // group starts after a gap
+  // The group start of 12 words, whose configuration reads take longest, meets every gap.
+  task automatic gaps_group_starts();
+    int words [3] = '{1, 6, 12};
+    int all_gaps [5] = '{14, 20, 25, 31, 32};
+    int some_gaps [2] = '{31, 32};
+    int gap;
+    int trials;
+    string start;
+    longint longest;
+    ready_mode = READY_HIGH;
+    gap_mode = GAP_NONE;
+    read_mode = READ_OFF;
+    program_spread(0, 6, 1);
+    foreach (words[w]) begin
+      program_spread(20, words[w], 1);
+      start = $sformatf("group start of %0d words", words[w]);
+      if (words[w] == 1)
+        start = "group start of 1 word";
+      start_collecting();
+      longest = 0;
+      trials = words[w] == 12 ? 5 : 2;
+      for (int i = 0; i < trials; i++) begin
+        gap = words[w] == 12 ? all_gaps[i] : some_gaps[i];
+        // same gaps inside the group of six
+        if (w == 0 && gap >= 31) begin
+          send_pattern(0, 0, 3, i > 0);
+          measured_gap(gap, 0, 4, "transform (0, 4)");
+          send_pattern(0, 5, 7, 1'b1);
+        end else begin
+          send_pattern(0, 0, 7, i > 0);
+        end
+        measured_gap(gap, 20, 0, start);
+        if (gap < 32 && stall_longest > longest)
+          longest = stall_longest;
+        send_pattern(20, 1, 7, 1'b1);
+      end
+      wait_collected(trials * (6 + words[w]), {"gaps, ", start});
+      $display("gaps: %s after a gap of 31 cycles or less: s_axis_tready low for at most %0d cycles", start,
+               longest);
+      // same group, same words
+      foreach (collected_results[u])
+        for (int i = 1; i < collected_results[u].size(); i++)
+          if (collected_results[u][i] !== collected_results[u][0])
+            fail($sformatf("gaps: user %0d result %h, the same group gave %h before", u, collected_results[u][i],
+                           collected_results[u][0]));
+    end
+  endtask
+
+  task automatic run_gaps();
+    gaps_workload();
+    gaps_group_starts();
+    collect_results = 1'b0;
+    status_check(32'h0, "gaps");
+    info_check("gaps");
+  endtask
+
   // Listed mutant survivor: the writer's stage 3 transform tag stuck at 0, and stage 4's with it.
   // The tags of stages 3 and 4 only hold back the first job of the next transform, and only after
   // a last transform, because otherwise the memory reservations already do. Stuck, they let that job
@@ -1825,6 +2630,34 @@
     case_streaming = 1'b0;
     held_writes = 0;
     sine_wait = 0;
+    collect_results = 1'b0;
+    foreach (collected_results[u])
+      collected_results[u].delete();
+    foreach (pattern_edges[t])
+      pattern_edges[t] = 0;
+    pattern_symbol = 1'b1;
+    cross_edge = 0;
+    start_boundary = 0;
+    boundary_found = 1'b0;
+    boundary_transforms = 0;
+    boundary_start_gap = 0;
+    boundary_short_gap = 0;
+    boundary_short_left = 0;
+    boundary_start_count = 0;
+    boundary_short_count = 0;
+    stall_watch = 1'b0;
+    stall_length = 0;
+    stall_longest = 0;
+    stall_flushes = 0;
+    stall_start_beats = 0;
+    stall_flush_beats = -1;
+    ack_rises = 0;
+    ack_mark = 0;
+    ack_first_edge = -1;
+    ack_high = 1'b0;
+    late_address = '0;
+    late_value = '0;
+    late_done = 1'b0;
     pending_done = 1'b0;
     engines = 0;
     watchdog_cycles = 0;
@@ -1918,12 +2751,12 @@
       "comb2": watchdog_cycles = 150000;
       "short": watchdog_cycles = 120000;
       "reads": watchdog_cycles = 150000;
-      "backpressure": watchdog_cycles = 80000;
+      "backpressure": watchdog_cycles = 160000;
       "regs": watchdog_cycles = 240000;
       "reset_core": watchdog_cycles = 100000;
       "reset_reg": watchdog_cycles = 100000;
       "reset_both": watchdog_cycles = 200000;
-      "slots": watchdog_cycles = 120000;
+      "slots": watchdog_cycles = 200000;
       "framing": watchdog_cycles = 180000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
@@ -1957,12 +2790,18 @@
       "comb2": run_comb2();
       "short": run_short();
       "reads": run_reads();
-      "backpressure": run_backpressure();
+      "backpressure": begin
+        run_backpressure();
+        run_gaps();
+      end
       "regs": run_regs();
       "reset_core": run_reset_core();
       "reset_reg": run_reset_reg();
       "reset_both": run_reset_both();
-      "slots": run_slots();
+      "slots": begin
+        run_slots();
+        run_slot_hold();
+      end
       "framing": run_framing();
       default: ;
     endcase
