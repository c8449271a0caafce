// Top-level testbench of sandbank_srs
module sandbank_srs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CMD_DEPTH = 65536;
  localparam int RES_DEPTH = 4096;
  localparam int CHAN_DEPTH = 1024;
  localparam int ENTRIES = 512;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] INFO = 12'h002;
  localparam logic [11:0] CONFIG_BASE = 12'h100;
  localparam logic [11:0] SINE_BASE = 12'h200;
  localparam logic [11:0] ROW_BASE = 12'h300;

  localparam logic [31:0] FRAMING = 32'd1;
  localparam logic [31:0] LOST = 32'd2;
  localparam logic [31:0] CONFIG_ERROR = 32'd4;

  // Longest wait of a sine table access: the longest group plus its start.
  localparam longint SINE_WAIT_BOUND = 16384 + 1024;

  // run options
  localparam int CASE_KEEP_KNOWN = 1;
  localparam int CASE_CONTROL_ONLY = 2;
  localparam int CASE_MEASURE = 4;
  localparam int CASE_HOLD_CHECK = 8;
  localparam int CASE_HELD_WRITE = 16;
  localparam int CASE_CONSISTENCY = 32;

  typedef enum int {GAP_NONE, GAP_RANDOM} gap_mode_t;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_LONG} ready_mode_t;
  typedef enum int {READ_OFF, READ_RANDOM, READ_EVERY_CYCLE, READ_BURST} read_mode_t;

  // device under test
  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [31:0]  s_axis_tdata;
  logic [15:0]  s_axis_tuser;
  logic         s_axis_tlast;
  logic         chan_req_valid;
  logic         chan_req_ready;
  logic [8:0]   chan_req_addr;
  logic         chan_rsp_valid;
  logic [255:0] chan_rsp_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  sandbank_srs dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .chan_req_valid (chan_req_valid),
    .chan_req_ready (chan_req_ready),
    .chan_req_addr  (chan_req_addr),
    .chan_rsp_valid (chan_rsp_valid),
    .chan_rsp_data  (chan_rsp_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string       test_name;
  real         core_period_ns;
  int          reg_period_ps;
  int          seed;
  longint      stop_cycles;
  realtime     core_high;
  realtime     core_low;
  realtime     reg_high;
  realtime     reg_low;
  gap_mode_t   gap_mode;
  ready_mode_t ready_mode;
  read_mode_t  read_mode;

  // error reporting
  int    error_count;
  int    error_print_limit;
  string first_error;

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= error_print_limit)
      $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  // clocks
  task automatic start_clocks();
    fork
      forever begin
        #(core_low) clk_core = 1'b1;
        #(core_high) clk_core = 1'b0;
      end
      forever begin
        #(reg_low) clk_reg = 1'b1;
        #(reg_high) clk_reg = 1'b0;
      end
    join_none
  endtask

  // register shadow
  logic [31:0] ctrl_shadow;
  logic [63:0] config_shadow [128];
  bit          config_known [128];
  logic [31:0] hold_shadow;
  bit          hold_known;
  logic [31:0] sine_shadow [256];
  bit          sine_known [256];
  logic [31:0] row_shadow [16];
  bit          row_known [16];
  int          engines;

  function automatic logic [31:0] row_mask(input logic [11:0] address);
    return address[0] ? 32'h0000_FFFF : 32'hFFFF_FFFF;
  endfunction

  function automatic bit is_config(input logic [11:0] address);
    return address[11:8] == 4'h1;
  endfunction

  function automatic bit is_sine(input logic [11:0] address);
    return address[11:8] == 4'h2;
  endfunction

  function automatic bit is_row(input logic [11:0] address);
    return address[11:4] == 8'h30;
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] value);
    if (address == CTRL) begin
      ctrl_shadow = value & 32'h0000_FF01;
    end else if (is_config(address)) begin
      if (!address[0]) begin
        hold_shadow = value;
        hold_known = 1'b1;
      end else begin
        config_shadow[address[7:1]] = {value, hold_shadow};
        config_known[address[7:1]] = hold_known;
      end
    end else if (is_sine(address)) begin
      sine_shadow[address[7:0]] = value;
      sine_known[address[7:0]] = 1'b1;
    end else if (is_row(address)) begin
      row_shadow[address[3:0]] = value & row_mask(address);
      row_known[address[3:0]] = 1'b1;
    end
  endfunction

  // Expected read value of a register that the shadow follows; STATUS and INFO are checked by the tests.
  function automatic bit shadow_read(input logic [11:0] address, output logic [31:0] value);
    value = 32'h0;
    if (address == CTRL) begin
      value = ctrl_shadow;
      return 1'b1;
    end
    if (address == STATUS || address == INFO)
      return 1'b0;
    if (is_config(address)) begin
      value = address[0] ? config_shadow[address[7:1]][63:32] : config_shadow[address[7:1]][31:0];
      return config_known[address[7:1]];
    end
    if (is_sine(address)) begin
      value = sine_shadow[address[7:0]];
      return sine_known[address[7:0]];
    end
    if (is_row(address)) begin
      value = row_shadow[address[3:0]];
      return row_known[address[3:0]];
    end
    return 1'b1;
  endfunction

  // Registers that a core reset clears or leaves undefined; the monitor clears the active slot.
  function automatic void shadow_core_reset();
    ctrl_shadow = 32'h0;
    hold_known = 1'b0;
    foreach (row_known[i])
      row_known[i] = 1'b0;
  endfunction

  // core side: handshakes, protocol and result checks
  longint core_edge;
  int     core_reset_edges;
  int     core_release_edges;
  bit     core_checks_on;
  bit     beat_taken;
  bit     chan_taken;
  bit     result_taken;
  longint beats_accepted;
  int     beat_position;
  bit     expected_active_slot;
  logic [5:0] last_group_user;
  bit     prev_tvalid;
  bit     prev_beat_taken;
  logic [48:0] prev_beat;
  bit     prev_result_waiting;
  logic [63:0] prev_result;
  longint res_idle_edges;
  longint ready_low_edges;
  int     accept_streak;
  bit     ready_since_reset;

  typedef logic [63:0] word_queue_t [$];
  word_queue_t expected_results [64];
  bit     measure_armed;
  bit     first_beat_seen;
  longint first_beat_edge;
  longint last_result_edge;
  realtime first_beat_time;
  realtime last_result_time;
  bit     consistency_reads;

  typedef struct {
    longint       edge_number;
    int           entry;
    bit           check;
    bit           capture;
    bit           queued;
    logic [255:0] expected;
  } chan_read_t;

  chan_read_t   chan_outstanding [$];
  logic [255:0] chan_value [ENTRIES];
  bit           chan_known [ENTRIES];
  bit           chan_capture [ENTRIES];
  int           chan_read_queue [$];
  bit           request_queued;
  int           queued_pending;
  int           chan_case_entries [$];
  logic [255:0] chan_case_data [$];
  int           latency_max;
  longint       reads_done;
  longint       reads_checked;
  bit           late_reported;

  function automatic void mark_user_entries(input int user);
    for (int i = 0; i < chan_case_entries.size(); i++) begin
      if (chan_case_entries[i] / 8 == user) begin
        chan_value[chan_case_entries[i]] = chan_case_data[i];
        chan_known[chan_case_entries[i]] = 1'b1;
        chan_read_queue.push_back(chan_case_entries[i]);
        queued_pending++;
      end
    end
  endfunction

  function automatic void take_result(input logic [63:0] word);
    int user;
    logic [63:0] expected;
    user = int'(word[5:0]);
    last_result_edge = core_edge;
    last_result_time = $realtime;
    if ($isunknown(word)) begin
      fail($sformatf("result word has unknown bits: %h", word));
      return;
    end
    if (expected_results[user].size() == 0) begin
      fail($sformatf("unexpected result word %h for user %0d", word, user));
      return;
    end
    expected = expected_results[user].pop_front();
    if (word !== expected)
      fail($sformatf("user %0d: result %h, expected %h", user, word, expected));
    // Once a user's last result is out, its channel entries must read final values.
    if (consistency_reads && expected_results[user].size() == 0)
      mark_user_entries(user);
  endfunction

  function automatic void check_response();
    chan_read_t request;
    longint age;
    if (chan_rsp_valid === 1'b1) begin
      if (chan_outstanding.size() == 0) begin
        fail("chan_rsp_valid without an accepted read");
        return;
      end
      request = chan_outstanding.pop_front();
      age = core_edge - request.edge_number;
      late_reported = 1'b0;
      if (int'(age) > latency_max)
        latency_max = int'(age);
      if (age != 4)
        fail($sformatf("channel read of entry %0d answered after %0d edges", request.entry, age));
      reads_done++;
      if (request.queued)
        queued_pending--;
      if (request.capture) begin
        chan_value[request.entry] = chan_rsp_data;
        chan_known[request.entry] = 1'b1;
        chan_capture[request.entry] = 1'b0;
      end else if (request.check) begin
        reads_checked++;
        if (chan_rsp_data !== request.expected)
          fail($sformatf("entry %0d read %h, expected %h", request.entry, chan_rsp_data, request.expected));
      end
    end else if (chan_outstanding.size() != 0) begin
      age = core_edge - chan_outstanding[0].edge_number;
      if (age >= 4 && !late_reported) begin
        fail($sformatf("no channel response 4 edges after the read of entry %0d", chan_outstanding[0].entry));
        late_reported = 1'b1;
      end
    end
  endfunction

  always @(posedge clk_core) begin
    chan_read_t request;
    core_edge++;
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    core_release_edges = rst_core_n ? core_release_edges + 1 : 0;
    beat_taken = (s_axis_tvalid && s_axis_tready) === 1'b1;
    chan_taken = (chan_req_valid && chan_req_ready) === 1'b1;
    result_taken = (res_valid && res_ready) === 1'b1;
    res_idle_edges = (res_valid === 1'b1) ? 0 : res_idle_edges + 1;

    if (core_checks_on) begin
      // no transfer in reset, nor at the two edges of the synchroniser's release
      if (!rst_core_n || core_release_edges <= 2) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready high in or right after core reset");
        if (chan_req_ready !== 1'b0)
          fail("chan_req_ready high in or right after core reset");
      end
      if (core_reset_edges > 1 && res_valid !== 1'b0)
        fail("res_valid high during core reset");
      if (core_reset_edges > 1 && chan_rsp_valid !== 1'b0)
        fail("chan_rsp_valid high during core reset");
      if (rst_core_n && $isunknown({s_axis_tready, chan_req_ready, chan_rsp_valid, res_valid})) begin
        fail($sformatf("unknown control output: tready %b chan_req_ready %b chan_rsp_valid %b res_valid %b",
                       s_axis_tready, chan_req_ready, chan_rsp_valid, res_valid));
      end

      // the bench's own stream duty: hold a beat until it is taken
      if (rst_core_n && core_reset_edges == 0 && prev_tvalid && !prev_beat_taken &&
          (!s_axis_tvalid || {s_axis_tlast, s_axis_tuser, s_axis_tdata} !== prev_beat))
        fail("bench changed a stream beat before it was taken");

      // beats
      if (rst_core_n && beat_taken) begin
        if (beat_position == 0 && s_axis_tuser[5:0] == 6'd0) begin
          if (s_axis_tuser[12])
            expected_active_slot = ctrl_shadow[0];
          last_group_user = s_axis_tuser[11:6];
        end
        if (measure_armed && !first_beat_seen) begin
          first_beat_seen = 1'b1;
          first_beat_edge = core_edge;
          first_beat_time = $realtime;
        end
        beat_position = (beat_position + 1) % 256;
        beats_accepted++;
      end

      // north results
      if (rst_core_n) begin
        if (prev_result_waiting) begin
          if (res_valid !== 1'b1)
            fail("res_valid dropped before res_ready");
          else if (res_data !== prev_result)
            fail($sformatf("res_data changed from %h to %h before res_ready", prev_result, res_data));
        end
        if (result_taken)
          take_result(res_data);
        prev_result_waiting = (res_valid === 1'b1) && (res_ready !== 1'b1);
        prev_result = res_data;
      end else begin
        prev_result_waiting = 1'b0;
      end

      // east reads
      if (!rst_core_n) begin
        foreach (chan_outstanding[i])
          if (chan_outstanding[i].queued)
            queued_pending--;
        chan_outstanding.delete();
        late_reported = 1'b0;
        accept_streak = 0;
        ready_since_reset = 1'b0;
      end else begin
        check_response();
        if (chan_taken) begin
          request.edge_number = core_edge;
          request.entry = int'(chan_req_addr);
          request.capture = chan_capture[request.entry];
          request.check = chan_known[request.entry];
          request.expected = chan_value[request.entry];
          request.queued = request_queued;
          chan_outstanding.push_back(request);
        end
        // A waiting write takes one edge, and only after 16 accepted reads in a row.
        if (ready_since_reset && chan_req_ready === 1'b0) begin
          ready_low_edges++;
          if (accept_streak < 16)
            fail($sformatf("chan_req_ready low after %0d accepted reads in a row", accept_streak));
        end
        accept_streak = chan_taken ? accept_streak + 1 : 0;
        ready_since_reset = ready_since_reset || chan_req_ready === 1'b1;
      end
    end

    if (!rst_core_n) begin
      beat_position = 0;
      expected_active_slot = 1'b0;
    end
    prev_tvalid = (s_axis_tvalid === 1'b1) && rst_core_n;
    prev_beat_taken = beat_taken;
    prev_beat = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  // register port: four-phase protocol
  // A change of reg_ack seen at an edge was made at the edge before, so it is judged against the
  // request and reset as they stood at that earlier edge.
  int     reg_reset_edges;
  bit     reg_checks_on;
  bit     prev_ack;
  bit     prev_req;
  bit     prev_reg_reset;
  bit     prev_read;
  logic [31:0] prev_rdata;
  logic [44:0] prev_request;
  bit     request_served;

  always @(posedge clk_reg) begin
    reg_reset_edges = rst_reg_n ? 0 : reg_reset_edges + 1;
    if (reg_checks_on) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end else begin
        if (reg_ack && !prev_ack) begin
          if (prev_reg_reset)
            fail("reg_ack rose during front-end reset");
          else if (!prev_req)
            fail("reg_ack rose without reg_req");
          else if (request_served)
            fail("second reg_ack for one request");
          request_served = 1'b1;
        end
        if (!reg_ack && prev_ack && prev_req && !prev_reg_reset)
          fail("reg_ack fell while reg_req was high");
        if (reg_ack && reg_reset_edges > 1)
          fail("reg_ack high during front-end reset");
        if (reg_ack && prev_ack && prev_read && reg_rdata !== prev_rdata)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", prev_rdata, reg_rdata));
      end
      if (!rst_reg_n) begin
        request_served = 1'b0;
      end else begin
        if (reg_req && !prev_req) begin
          request_served = 1'b0;
          if (reg_ack)
            fail("bench raised reg_req while reg_ack was high");
        end
        if (reg_req && prev_req && {reg_write, reg_addr, reg_write ? reg_wdata : 32'h0} !== prev_request)
          fail("bench changed a register request while it was raised");
      end
    end
    prev_ack = (reg_ack === 1'b1);
    prev_req = reg_req;
    prev_reg_reset = !rst_reg_n;
    prev_read = !reg_write;
    prev_rdata = reg_rdata;
    prev_request = {reg_write, reg_addr, reg_write ? reg_wdata : 32'h0};
  end

  // north consumer
  int     ready_hold;
  int     long_holds;
  longint quiet_count;

  always @(negedge clk_core) begin
    case (ready_mode)
      READY_HIGH: res_ready = 1'b1;
      READY_RANDOM: res_ready = ($urandom % 8) < 5;
      READY_LONG: begin
        // Each burst of results after a quiet spell meets a stall of over 1,000 cycles.
        if (ready_hold > 0) begin
          ready_hold--;
          res_ready = 1'b0;
          if (ready_hold == 0)
            long_holds++;
        end else if (res_valid === 1'b1 && quiet_count >= 100) begin
          ready_hold = 1000 + int'($urandom % 400);
          res_ready = 1'b0;
        end else begin
          res_ready = ($urandom % 2) == 0;
        end
        quiet_count = (res_valid === 1'b1) ? 0 : quiet_count + 1;
      end
      default: res_ready = 1'b1;
    endcase
  end

  // east reader
  int burst_phase;

  always @(negedge clk_core) begin
    int entry;
    if (chan_req_valid && !chan_taken) begin
      // hold the request until it is accepted
    end else if (chan_read_queue.size() != 0) begin
      entry = chan_read_queue.pop_front();
      chan_req_valid = 1'b1;
      chan_req_addr = entry[8:0];
      request_queued = 1'b1;
    end else begin
      request_queued = 1'b0;
      case (read_mode)
        READ_EVERY_CYCLE: chan_req_valid = 1'b1;
        READ_RANDOM: chan_req_valid = ($urandom % 3) == 0;
        READ_BURST: begin
          // Fifteen reads and an idle edge: a write that starts to wait on a burst's first read goes
          // out on the idle edge after exactly 15 accepted reads, with no forced slot after it.
          chan_req_valid = burst_phase != 15;
          burst_phase = (burst_phase + 1) % 16;
        end
        default: chan_req_valid = 1'b0;
      endcase
      if (chan_case_entries.size() != 0 && ($urandom % 2) == 0)
        chan_req_addr = chan_case_entries[$urandom % chan_case_entries.size()][8:0];
      else
        chan_req_addr = 9'($urandom);
    end
  end

  // resets
  realtime reg_free_time;
  longint  reg_request_count;
  bit      abort_case;

  function automatic void clear_expected();
    foreach (expected_results[i])
      expected_results[i].delete();
  endfunction

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    shadow_core_reset();
    clear_expected();
  endtask

  task automatic core_reset_pulse();
    @(negedge clk_core);
    assert_core_reset();
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Asserted now (asynchronously), held at least 8 clk_reg cycles, released on a falling edge.
  task automatic reg_reset_pulse();
    rst_reg_n = 1'b0;
    #(8 * (reg_high + reg_low));
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_free_time = $realtime;
  endtask

  // register access
  // One server process drives the port; callers queue a request and wait for its ticket. Keeping the
  // protocol in one place also keeps the simulator's code small.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
  } reg_request_t;

  reg_request_t reg_queue [$];
  longint       reg_tickets;
  longint       reg_completed;
  logic [31:0]  reg_results [64];
  bit           reg_results_done [64];
  event         reg_request_event;
  longint       access_edges;
  longint       transfer_edges;

  // Returns done = 0 when a front-end reset cut the access short.
  task automatic reg_xfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit done);
    reg_request_t request;
    longint ticket;
    ticket = reg_tickets;
    reg_tickets++;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    reg_queue.push_back(request);
    -> reg_request_event;
    wait (reg_completed > ticket);
    rdata = reg_results[ticket % 64];
    done = reg_results_done[ticket % 64];
  endtask

  task automatic register_server();
    reg_request_t request;
    longint start_edge;
    logic [31:0] rdata;
    bit done;
    forever begin
      while (reg_queue.size() == 0)
        @(reg_request_event);
      request = reg_queue.pop_front();
      done = 1'b0;
      rdata = 32'h0;
      // back to back: a request queued on the falling edge that ended the last one goes out at once
      if ($realtime != reg_free_time)
        @(negedge clk_reg);
      while (reg_ack !== 1'b0 || rst_reg_n !== 1'b1)
        @(negedge clk_reg);
      reg_write = request.write;
      reg_addr = request.address;
      reg_wdata = request.write ? request.wdata : $urandom;
      reg_req = 1'b1;
      reg_request_count++;
      start_edge = core_edge;
      forever begin
        @(negedge clk_reg);
        if (rst_reg_n !== 1'b1) begin
          reg_req = 1'b0;
          break;
        end
        if (reg_ack === 1'b1) begin
          rdata = reg_rdata;
          reg_req = 1'b0;
          done = 1'b1;
          break;
        end
      end
      access_edges = core_edge - start_edge;
      if (done) begin
        while (reg_ack !== 1'b0 && rst_reg_n === 1'b1)
          @(negedge clk_reg);
        if (request.write)
          shadow_write(request.address, request.wdata);
      end
      transfer_edges = core_edge - start_edge;
      reg_free_time = $realtime;
      reg_results[reg_completed % 64] = rdata;
      reg_results_done[reg_completed % 64] = done;
      reg_completed++;
    end
  endtask

  task automatic reg_wr(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit done;
    reg_xfer(1'b1, address, value, unused, done);
    if (!done)
      fail($sformatf("register write of %03h cut short", address));
  endtask

  task automatic reg_rd(input logic [11:0] address, output logic [31:0] value);
    bit done;
    reg_xfer(1'b0, address, 32'h0, value, done);
    if (!done)
      fail($sformatf("register read of %03h cut short", address));
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] value;
    logic [31:0] expected;
    bit known;
    reg_rd(address, value);
    known = shadow_read(address, expected);
    if (known && value !== expected)
      fail($sformatf("register %03h read %h, expected %h", address, value, expected));
  endtask

  task automatic status_check(input logic [31:0] expected, input string where);
    logic [31:0] value;
    reg_rd(STATUS, value);
    if (value !== expected)
      fail($sformatf("%s: STATUS %h, expected %h", where, value, expected));
  endtask

  task automatic info_check(input string where);
    logic [31:0] value;
    reg_rd(INFO, value);
    if (value[0] !== expected_active_slot)
      fail($sformatf("%s: INFO active slot %b, expected %b", where, value[0], expected_active_slot));
    if (int'(value[11:8]) != engines)
      fail($sformatf("%s: INFO engines %0d, first read %0d", where, value[11:8], engines));
    if (value[17:16] !== 2'b00)
      fail($sformatf("%s: INFO shows transforms in flight (%b)", where, value[17:16]));
    if ({value[31:18], value[15:12], value[7:1]} !== '0)
      fail($sformatf("%s: INFO reserved bits set: %h", where, value));
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    do
      reg_rd(INFO, value);
    while (value[17:16] !== 2'b00);
  endtask

  // input stream
  task automatic send_beat(input logic [31:0] data, input logic [15:0] user, input bit last, input bit continuing);
    int gap;
    if (!continuing)
      @(negedge clk_core);
    if (abort_case)
      return;
    if (gap_mode == GAP_RANDOM && ($urandom % 8) == 0) begin
      s_axis_tvalid = 1'b0;
      gap = 1 + int'($urandom % 4);
      for (int i = 0; i < gap; i++) begin
        @(negedge clk_core);
        if (abort_case)
          return;
      end
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    do
      @(negedge clk_core);
    while (!beat_taken && !abort_case);
  endtask

  // One transform of 256 beats; TLAST is placed on beat last_beat (256: never).
  task automatic send_transform(input int antenna, input int segment, input int user, input bit symbol_start,
                                input bit zero_data, input int last_beat);
    logic [15:0] tuser;
    tuser = {3'b0, symbol_start, 6'(user), 3'(segment), 3'(antenna)};
    for (int k = 0; k < 256; k++)
      send_beat(zero_data ? 32'h0 : $urandom, tuser, k == last_beat, k != 0);
    s_axis_tvalid = 1'b0;
  endtask

  // case files
  logic [63:0]  case_cmd [CMD_DEPTH];
  logic [63:0]  case_res [RES_DEPTH];
  logic [267:0] case_chan [CHAN_DEPTH];
  int           cmd_count;
  int           case_beats;
  int           last_beat_index;
  bit           case_streaming;

  function automatic bit load_case(input string name);
    int count;
    string prefix;
    prefix = {"tests/cases/", name};

    // Sentinels that no case file holds reveal a missing file.
    case_cmd[0] = 64'h0;
    case_res[0] = 64'hFE00_0000_0000_0000;
    case_chan[0] = {12'h800, 256'h0};
    $readmemh({prefix, ".cmd.hex"}, case_cmd);
    $readmemh({prefix, ".res.hex"}, case_res);
    $readmemh({prefix, ".chan.hex"}, case_chan);

    cmd_count = -1;
    case_beats = 0;
    last_beat_index = -1;
    for (int i = 0; i < CMD_DEPTH; i++) begin
      if (case_cmd[i][63:60] == 4'hF) begin
        cmd_count = i;
        break;
      end
      if (!(case_cmd[i][63:60] inside {4'd1, 4'd2, 4'd3})) begin
        fail($sformatf("%s.cmd.hex line %0d: unknown operation %h", name, i + 1, case_cmd[i]));
        return 1'b0;
      end
      if (case_cmd[i][63:60] == 4'd2) begin
        case_beats++;
        last_beat_index = i;
      end
    end
    if (cmd_count < 0) begin
      fail($sformatf("%s.cmd.hex has no end", name));
      return 1'b0;
    end

    clear_expected();
    count = -1;
    for (int i = 0; i < RES_DEPTH; i++) begin
      if (case_res[i] == 64'hFE00_0000_0000_0000) begin
        fail($sformatf("%s.res.hex missing", name));
        return 1'b0;
      end
      if (case_res[i] == '1) begin
        count = i;
        break;
      end
      expected_results[int'(case_res[i][5:0])].push_back(case_res[i]);
    end
    if (count < 0) begin
      fail($sformatf("%s.res.hex has no end", name));
      return 1'b0;
    end

    chan_case_entries.delete();
    chan_case_data.delete();
    count = -1;
    for (int i = 0; i < CHAN_DEPTH; i++) begin
      if (case_chan[i] == {12'h800, 256'h0}) begin
        fail($sformatf("%s.chan.hex missing", name));
        return 1'b0;
      end
      if (case_chan[i] == '1) begin
        count = i;
        break;
      end
      chan_case_entries.push_back(int'(case_chan[i][264:256]));
      chan_case_data.push_back(case_chan[i][255:0]);
    end
    if (count < 0) begin
      fail($sformatf("%s.chan.hex has no end", name));
      return 1'b0;
    end
    $display("case %s: %0d commands, %0d beats, %0d results, %0d channel entries",
             name, cmd_count, case_beats, results_expected(), chan_case_entries.size());
    return 1'b1;
  endfunction

  function automatic int results_expected();
    int total;
    total = 0;
    foreach (expected_results[i])
      total += expected_results[i].size();
    return total;
  endfunction

  // Wait for the preceding beats to finish: nothing in flight, then a quiet north port.
  task automatic drain(input bit final_drain);
    longint quiet_start;
    s_axis_tvalid = 1'b0;
    wait_idle();
    quiet_start = core_edge;
    if (final_drain) begin
      while (results_expected() != 0 && res_idle_edges < 2000)
        @(negedge clk_core);
    end
    while (res_idle_edges < 300 || core_edge - quiet_start < 300)
      @(negedge clk_core);
  endtask

  task automatic wait_reads();
    while (queued_pending > 0)
      @(negedge clk_core);
  endtask

  task automatic compare_channel(input string name);
    longint checked_before;
    checked_before = reads_checked;
    foreach (chan_case_entries[i]) begin
      chan_value[chan_case_entries[i]] = chan_case_data[i];
      chan_known[chan_case_entries[i]] = 1'b1;
      chan_capture[chan_case_entries[i]] = 1'b0;
      chan_read_queue.push_back(chan_case_entries[i]);
      queued_pending++;
    end
    wait_reads();
    if (reads_checked - checked_before < longint'(chan_case_entries.size()))
      fail($sformatf("%s: only %0d of %0d channel entries were read back", name,
                     reads_checked - checked_before, chan_case_entries.size()));
  endtask

  // Reads every entry once and takes what it returns as the expected value from then on.
  task automatic snapshot_channel();
    for (int e = 0; e < ENTRIES; e++) begin
      chan_known[e] = 1'b0;
      chan_capture[e] = 1'b1;
      chan_read_queue.push_back(e);
      queued_pending++;
    end
    wait_reads();
    for (int e = 0; e < ENTRIES; e++)
      if (!chan_known[e])
        fail($sformatf("snapshot: entry %0d not read", e));
  endtask

  function automatic void clear_known();
    foreach (chan_known[e]) begin
      chan_known[e] = 1'b0;
      chan_capture[e] = 1'b0;
    end
  endfunction

  function automatic logic [31:0] expected_status(input string name);
    if (name == "framing")
      return FRAMING;
    if (name == "lost")
      return LOST;
    return 32'h0;
  endfunction

  int held_writes;

  // A CONFIG write to a slot in flight must finish only once that slot has drained.
  task automatic config_write_checked(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] info;
    int slot;
    slot = int'(address[7]);
    reg_rd(INFO, info);
    if (info[16 + slot])
      held_writes++;
    reg_wr(address, value);
    reg_rd(INFO, info);
    if (info[16 + slot] !== 1'b0)
      fail($sformatf("CONFIG write %03h finished while slot %0d was in flight", address, slot));
  endtask

  // After the last beat, rewrite the header of the group in flight; its results keep the old configuration.
  task automatic held_header_write();
    logic [31:0] info;
    logic [63:0] original;
    logic [63:0] changed;
    int word;
    word = int'(expected_active_slot) * 64 + int'(last_group_user);
    original = config_shadow[word];
    changed = original ^ 64'h0000_0000_0000_0037;
    reg_rd(INFO, info);
    if (info[16 + int'(expected_active_slot)] !== 1'b1)
      fail("held write: the slot was not in flight after the last beat");
    reg_wr(CONFIG_BASE + 12'(2 * word), changed[31:0]);
    reg_wr(CONFIG_BASE + 12'(2 * word + 1), changed[63:32]);
    reg_rd(INFO, info);
    if (info[16 + int'(expected_active_slot)] !== 1'b0)
      fail("held write: CONFIG write finished while its slot was in flight");
    reg_check(CONFIG_BASE + 12'(2 * word));
    reg_check(CONFIG_BASE + 12'(2 * word + 1));
    reg_wr(CONFIG_BASE + 12'(2 * word), original[31:0]);
    reg_wr(CONFIG_BASE + 12'(2 * word + 1), original[63:32]);
  endtask

  // Cases run in one server process, as the register port does.
  string       case_names [$];
  int          case_options [$];
  logic [31:0] case_statuses [$];
  longint      case_tickets;
  longint      case_completed;
  event        case_event;

  task automatic run_case(input string name, input int options, input logic [31:0] status_expected);
    longint ticket;
    ticket = case_tickets;
    case_tickets++;
    case_names.push_back(name);
    case_options.push_back(options);
    case_statuses.push_back(status_expected);
    -> case_event;
    wait (case_completed > ticket);
  endtask

  task automatic case_server();
    forever begin
      while (case_names.size() == 0)
        @(case_event);
      case_body(case_names.pop_front(), case_options.pop_front(), case_statuses.pop_front());
      case_completed++;
    end
  endtask

  // Runs one case: returns early only when abort_case is raised.
  task automatic case_body(input string name, input int options, input logic [31:0] status_expected);
    logic [63:0] word;
    logic [11:0] address;
    bit burst;
    if (!load_case(name))
      return;
    if ((options & CASE_KEEP_KNOWN) == 0)
      clear_known();
    consistency_reads = (options & CASE_CONSISTENCY) != 0;
    case_streaming = 1'b0;
    reg_wr(STATUS, 32'h7);
    reg_wr(CTRL, 32'h0);
    if ((options & CASE_MEASURE) != 0) begin
      measure_armed = 1'b1;
      first_beat_seen = 1'b0;
    end
    burst = 1'b0;
    for (int i = 0; i < cmd_count; i++) begin
      if (abort_case)
        return;
      word = case_cmd[i];
      if (word[63:60] != 4'd2 && burst) begin
        s_axis_tvalid = 1'b0;
        burst = 1'b0;
      end
      case (word[63:60])
        4'd1: begin
          address = word[59:48];
          if ((options & CASE_CONTROL_ONLY) != 0 && (is_config(address) || is_sine(address))) begin
            // configuration and sine table live in macros and survive a core reset
          end else if ((options & CASE_HOLD_CHECK) != 0 && is_config(address) && address[0]) begin
            config_write_checked(address, word[31:0]);
          end else begin
            reg_wr(address, word[31:0]);
          end
        end
        4'd2: begin
          send_beat(word[31:0], word[47:32], word[48], burst);
          if (abort_case)
            return;
          burst = 1'b1;
          case_streaming = 1'b1;
          if (i == last_beat_index) begin
            s_axis_tvalid = 1'b0;
            burst = 1'b0;
            case_streaming = 1'b0;
            if ((options & CASE_HELD_WRITE) != 0)
              held_header_write();
          end
        end
        4'd3: drain(1'b0);
        default: ;
      endcase
    end
    if (abort_case)
      return;
    s_axis_tvalid = 1'b0;
    drain(1'b1);
    measure_armed = 1'b0;
    foreach (expected_results[u])
      if (expected_results[u].size() != 0)
        fail($sformatf("%s: user %0d is missing %0d results", name, u, expected_results[u].size()));
    compare_channel(name);
    status_check(status_expected, name);
    info_check(name);
    reg_wr(STATUS, 32'h7);
    consistency_reads = 1'b0;
  endtask

  // start-up
  task automatic startup();
    logic [31:0] value;
    // both resets at their minimum length from the first edge
    fork
      begin
        repeat (8) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        reg_free_time = $realtime;
      end
    join
    core_checks_on = 1'b1;
    reg_checks_on = 1'b1;
    shadow_core_reset();
    reg_check(CTRL);
    status_check(32'h0, "after reset");
    reg_rd(INFO, value);
    engines = int'(value[11:8]);
    if (engines < 3 || engines > 6)
      fail($sformatf("INFO engines %0d outside 3..6", engines));
    info_check("after reset");
  endtask

  // runs

  // Mutants outside the CI draw (signoff --seed 2 and 3) that change no output, so no run can catch
  // them:
  //   - the reset term of the fetch buffer's clock gates, whose flops have no reset
  //   - the IFFT's busy terms and a clock gate's test enable, which only keep clocks running
  //   - the sender's read request reset high, whose grants the idle sender ignores
  //   - the register core's request edge without its live term, which serves a request at most a
  //     cycle earlier
  //   - the front end's reset synchroniser with its first stage stuck, which releases a cycle early
  //   - the descriptor queue reading full, which is only looked at behind a pushed descriptor
  //   - an engine's busy term in its window test, or its add flag reset high, whose sums from
  //     before a window are cleared when the window starts

  task automatic run_workload();
    ready_mode = READY_HIGH;
    gap_mode = GAP_NONE;
    read_mode = READ_OFF;
    run_case("workload", CASE_MEASURE, 32'h0);
    // Each user's result follows its last channel write, so the last result bounds the symbol.
    if (!first_beat_seen)
      fail("workload: no beat accepted");
    else begin
      $display("FIGURE symbol_cycles %0d", last_result_edge - first_beat_edge);
      // the window of the symbol, for the activity that power analysis reads
      $display("FIGURE symbol_start_ns %0d", longint'(first_beat_time));
      $display("FIGURE symbol_end_ns %0d", longint'(last_result_time));
    end
  endtask

  task automatic run_comb2();
    ready_mode = READY_RANDOM;
    gap_mode = GAP_RANDOM;
    read_mode = READ_RANDOM;
    run_case("comb2", 0, 32'h0);
  endtask

  task automatic run_short();
    ready_mode = READY_HIGH;
    gap_mode = GAP_RANDOM;
    read_mode = READ_OFF;
    run_case("short", 0, 32'h0);
    run_case("rotation", 0, 32'h0);
  endtask

  task automatic run_reads();
    longint low_before;
    ready_mode = READY_RANDOM;
    gap_mode = GAP_RANDOM;
    read_mode = READ_EVERY_CYCLE;
    low_before = ready_low_edges;
    run_case("small", CASE_CONSISTENCY, 32'h0);
    if (ready_low_edges == low_before)
      fail("reads: chan_req_ready never dropped for a waiting write");
    $display("reads: chan_req_ready dropped at %0d edges for waiting writes", ready_low_edges - low_before);
    snapshot_channel();
    run_case("small", CASE_KEEP_KNOWN, 32'h0);
    read_mode = READ_RANDOM;
    run_case("small", CASE_KEEP_KNOWN, 32'h0);
    read_mode = READ_BURST;
    run_case("repeat", 0, 32'h0);
    read_mode = READ_OFF;
    $display("reads: %0d accepted, %0d compared", reads_done, reads_checked);
    $display("FIGURE read_latency_max %0d", latency_max);
  endtask

  task automatic run_backpressure();
    ready_mode = READY_LONG;
    gap_mode = GAP_RANDOM;
    read_mode = READ_RANDOM;
    run_case("repeat", 0, 32'h0);
    if (long_holds == 0)
      fail("backpressure: res_ready was never held low for 1,000 cycles");
  endtask

  // registers

  task automatic regs_ctrl();
    logic [31:0] values [5] = '{32'hFFFF_FFFF, 32'h0000_5A00, 32'h0000_0001, 32'h0000_A5FE, 32'h0};
    foreach (values[i]) begin
      reg_wr(CTRL, values[i]);
      reg_check(CTRL);
    end
  endtask

  task automatic regs_sweep();
    logic [31:0] value;
    for (int w = 0; w < 128; w++) begin
      reg_wr(CONFIG_BASE + 12'(2 * w), $urandom);
      reg_wr(CONFIG_BASE + 12'(2 * w + 1), $urandom);
    end
    for (int a = 0; a < 256; a++)
      reg_check(CONFIG_BASE + 12'(a));

    // one holding register serves every word
    reg_wr(CONFIG_BASE + 12'd10, 32'h1111_0A0A);
    reg_wr(CONFIG_BASE + 12'd154, 32'h2222_9A9A);
    reg_wr(CONFIG_BASE + 12'd11, 32'h3333_0B0B);
    reg_check(CONFIG_BASE + 12'd10);
    reg_check(CONFIG_BASE + 12'd11);
    reg_check(CONFIG_BASE + 12'd154);
    reg_check(CONFIG_BASE + 12'd155);

    for (int i = 0; i < 256; i++)
      reg_wr(SINE_BASE + 12'(i), $urandom);
    for (int i = 0; i < 256; i++)
      reg_check(SINE_BASE + 12'(i));

    for (int r = 0; r < 16; r++)
      reg_wr(ROW_BASE + 12'(r), $urandom);
    for (int r = 0; r < 16; r++) begin
      reg_rd(ROW_BASE + 12'(r), value);
      if (value !== row_shadow[r])
        fail($sformatf("ROW %03h read %h, expected %h", ROW_BASE + 12'(r), value, row_shadow[r]));
    end
  endtask

  task automatic regs_unmapped();
    logic [11:0] addresses [22] = '{12'h003, 12'h004, 12'h07F, 12'h0FF, 12'h310, 12'h3FF, 12'h400, 12'h401,
                                    12'h402, 12'h500, 12'h501, 12'h600, 12'h6FF, 12'h700, 12'h701, 12'h800,
                                    12'h900, 12'hA00, 12'hB00, 12'hC00, 12'hE00, 12'hFFF};
    logic [11:0] aliased [12] = '{12'h000, 12'h100, 12'h101, 12'h1FE, 12'h1FF, 12'h200, 12'h201, 12'h2FF,
                                  12'h300, 12'h301, 12'h30E, 12'h30F};
    logic [31:0] value;
    foreach (addresses[i]) begin
      reg_wr(addresses[i], 32'hFFFF_FFFF ^ {20'h0, addresses[i]});
      reg_rd(addresses[i], value);
      if (value !== 32'h0)
        fail($sformatf("unmapped address %03h read %h", addresses[i], value));
    end
    foreach (aliased[i])
      reg_check(aliased[i]);
    status_check(32'h0, "after unmapped writes");
    info_check("after unmapped writes");
  endtask

  // Reads follow each other without idle cycles while the value changes between them.
  task automatic regs_back_to_back();
    logic [31:0] patterns [8] = '{32'h0000_00FF, 32'h0000_0100, 32'hFFFF_FFFF, 32'h0000_0000,
                                  32'h7FFF_FFFF, 32'h8000_0000, 32'h0000_FFFF, 32'hFFFF_0000};
    logic [11:0] targets [3] = '{12'h2A5, 12'h304, 12'h000};
    foreach (targets[t])
      for (int repeat_index = 0; repeat_index < 3; repeat_index++)
        foreach (patterns[p]) begin
          reg_wr(targets[t], patterns[p] ^ (repeat_index[0] ? 32'h0F0F_0F0F : 32'h0));
          reg_check(targets[t]);
        end
    for (int repeat_index = 0; repeat_index < 3; repeat_index++)
      foreach (patterns[p]) begin
        reg_wr(12'h112, patterns[p]);
        reg_wr(12'h113, ~patterns[p]);
        reg_check(12'h112);
        reg_check(12'h113);
      end

    reg_wr(12'h2A0, 32'h00FF_00FF);
    reg_wr(12'h2A1, 32'hFF00_FF00);
    reg_wr(12'h120, 32'h0000_0100);
    reg_wr(12'h121, 32'h0000_00FF);
    reg_wr(CTRL, 32'h0000_FF01);
    for (int i = 0; i < 24; i++) begin
      reg_check(12'h2A0);
      reg_check(12'h2A1);
      reg_check(12'h120);
      reg_check(CTRL);
      reg_check(12'h121);
    end
    reg_wr(CTRL, 32'h0);
  endtask

  task automatic program_user(input int word, input logic [63:0] value);
    reg_wr(CONFIG_BASE + 12'(2 * word), value[31:0]);
    reg_wr(CONFIG_BASE + 12'(2 * word + 1), value[63:32]);
  endtask

  // A SINE read while a full segment streams without gaps waits for the end of the transform.
  task automatic sine_read_in_stream(input longint base);
    logic [31:0] value;
    wait (beats_accepted >= base + 16);
    reg_rd(SINE_BASE + 12'd77, value);
    if (value !== sine_shadow[77])
      fail($sformatf("SINE read during a transform: %h, expected %h", value, sine_shadow[77]));
    if (beats_accepted != base + 256)
      fail($sformatf("SINE read finished with %0d of 256 beats in, while the table was in use",
                     beats_accepted - base));
    sine_wait = access_edges;
  endtask

  // Place of user j in window chain order: users 0-3, 4-7 and 8-11 form three sets, two of which
  // take the first eight places, each rotated so that over the six orders a set meets every engine.
  function automatic int chain_position(input int order, input int j);
    int first [6] = '{0, 0, 0, 0, 1, 1};
    int second [6] = '{1, 1, 2, 2, 2, 2};
    int first_turn [6] = '{0, 1, 2, 3, 2, 3};
    int second_turn [6] = '{0, 1, 0, 1, 2, 3};
    if (j / 4 == first[order])
      return (j % 4 + first_turn[order]) % 4;
    if (j / 4 == second[order])
      return 4 + (j % 4 + second_turn[order]) % 4;
    return 8 + j % 4;
  endfunction

  // A group of twelve users without LAST sets CONFIG; twelve equal windows set LOST.
  task automatic regs_status();
    logic [63:0] header;
    logic [31:0] value;
    longint base;
    reg_wr(STATUS, 32'h7);
    reg_wr(CTRL, 32'h0);
    // MSC 256, L 32, Ls 8, NZC 47, root 1: QQ 21, RQ 37
    header = {1'b0, 11'd37, 10'd21, 11'd47, 6'd8, 5'd0, 11'd256, 1'b0, 8'd0};
    program_user(40, header);
    for (int u = 41; u < 52; u++)
      program_user(u, 64'h0);
    base = beats_accepted;
    fork
      send_transform(0, 0, 40, 1'b1, 1'b1, 255);
      sine_read_in_stream(base);
    join
    $display("regs: SINE read waited %0d cycles for the end of a transform", sine_wait);
    wait_idle();
    status_check(CONFIG_ERROR | LOST, "group without LAST");
    reg_wr(STATUS, 32'h0);
    status_check(CONFIG_ERROR | LOST, "STATUS write of 0");
    reg_wr(STATUS, FRAMING);
    status_check(CONFIG_ERROR | LOST, "STATUS clear of a clear bit");
    reg_wr(STATUS, CONFIG_ERROR);
    status_check(LOST, "STATUS clear of CONFIG");
    reg_wr(STATUS, LOST);
    status_check(32'h0, "STATUS clear of LOST");

    // early TLAST and no TLAST on beat 255
    send_transform(1, 0, 40, 1'b0, 1'b1, 100);
    wait_idle();
    status_check(FRAMING | LOST, "misplaced TLAST");
    reg_wr(STATUS, FRAMING);
    status_check(LOST, "STATUS clear of FRAMING");
    reg_wr(STATUS, 32'hFFFF_FFFF);
    status_check(32'h0, "STATUS clear of all");
    reg_rd(INFO, value);
    if (value[0] !== 1'b0 || value[17:16] !== 2'b00)
      fail($sformatf("INFO %h after the group without LAST", value));

    // Twelve windows of 32 taps, 8 apart from tap 64: with four engines each window takes the engine
    // that the window four before frees on that very tap, so none is lost. Six orders of the users
    // put every user on every engine in one of the first eight windows, whose starts are past tap 63
    // and whose engines are needed again. Each group start abandons the group before, and the
    // groups alternate between users 12 and 24.
    for (int order = 0; order < 6; order++) begin
      for (int j = 0; j < 12; j++)
        program_user(12 + 12 * (order % 2) + j,
                     {j == 0 ? header[63:9] : 55'h0, j == 11, 8'(64 + 8 * chain_position(order, j))});
      send_transform(0, 0, 12 + 12 * (order % 2), 1'b1, 1'b1, 255);
      wait_idle();
      status_check(engines < 4 ? FRAMING | LOST : FRAMING, $sformatf("window chain %0d", order));
      reg_wr(STATUS, 32'h7);
    end

    // The last group again, with every window rewritten to one tap: the block must use the new starts.
    for (int j = 0; j < 12; j++)
      program_user(24 + j, {j == 0 ? header[63:9] : 55'h0, j == 11, 8'd64});
    send_transform(0, 0, 24, 1'b1, 1'b1, 255);
    wait_idle();
    status_check(FRAMING | LOST, "window starts rewritten between two groups of the same users");
    reg_wr(STATUS, 32'h7);
  endtask

  longint sine_wait;

  // Accesses while the small case streams: CONFIG and SINE waits, held CONFIG write.
  task automatic regs_during_traffic();
    logic [31:0] info;
    int slot;
    int scratch;
    longint streaming_beats;
    wait (case_streaming);
    streaming_beats = beats_accepted;
    wait (beats_accepted >= streaming_beats + 64);
    slot = int'(expected_active_slot);
    reg_rd(INFO, info);
    if (info[16 + slot] !== 1'b1)
      fail("INFO does not show the streaming slot in flight");
    reg_check(CONFIG_BASE + 12'(128 * slot));
    reg_check(CONFIG_BASE + 12'(128 * slot + 1));
    reg_check(CONFIG_BASE + 12'(128 * (1 - slot) + 6));
    reg_wr(CONFIG_BASE + 12'(128 * (1 - slot) + 126), 32'h1357_9BDF);
    reg_wr(CONFIG_BASE + 12'(128 * (1 - slot) + 127), 32'h2468_ACE0);
    reg_check(CONFIG_BASE + 12'(128 * (1 - slot) + 126));
    reg_check(CONFIG_BASE + 12'(128 * (1 - slot) + 127));
    reg_check(CTRL);
    reg_check(ROW_BASE + 12'd3);
    reg_check(SINE_BASE + 12'd64);
    if (access_edges > SINE_WAIT_BOUND)
      fail($sformatf("SINE read waited %0d cycles", access_edges));
    reg_wr(SINE_BASE + 12'd65, sine_shadow[65]);

    // Same value into the streaming slot: held until the slot drains.
    scratch = 64 * slot + 63;
    reg_rd(INFO, info);
    if (info[16 + slot] === 1'b1)
      held_writes++;
    reg_wr(CONFIG_BASE + 12'(2 * scratch), config_shadow[scratch][31:0]);
    reg_wr(CONFIG_BASE + 12'(2 * scratch + 1), config_shadow[scratch][63:32]);
    reg_rd(INFO, info);
    if (info[16 + slot] !== 1'b0)
      fail("CONFIG write to the streaming slot finished while it was in flight");
  endtask

  task automatic run_regs();
    ready_mode = READY_HIGH;
    gap_mode = GAP_NONE;
    read_mode = READ_OFF;
    regs_ctrl();
    regs_sweep();
    regs_unmapped();
    regs_back_to_back();
    regs_status();
    // the open group above is abandoned by the next group start
    fork
      run_case("small", 0, FRAMING);
      regs_during_traffic();
    join
    regs_ctrl();
    resets_in_transfers(1'b0);
  endtask

  // resets

  // A beat of a transform that is no group start, held valid through a core reset.
  task automatic hold_junk_beat();
    s_axis_tvalid = 1'b1;
    s_axis_tdata = $urandom;
    s_axis_tuser = {10'h0, 3'd0, 3'd1};
    s_axis_tlast = 1'b0;
  endtask

  // Right after the release: the held beat goes in, then the rest of its transform. The aborted
  // case has let go of the stream by now, so the stream is the bench's again.
  task automatic stream_junk_after_reset();
    longint base;
    abort_case = 1'b0;
    base = beats_accepted;
    do
      @(negedge clk_core);
    while (!beat_taken);
    for (int k = 1; k < 256; k++)
      send_beat($urandom, {10'h0, 3'd0, 3'd1}, k == 255, 1'b1);
    s_axis_tvalid = 1'b0;
    if (beats_accepted - base != 256)
      fail($sformatf("the transform after the reset took %0d beats", beats_accepted - base));
  endtask

  task automatic check_after_core_reset(input string where);
    logic [31:0] info;
    reg_rd(INFO, info);
    if (info[17:16] !== 2'b00 || info[0] !== 1'b0)
      fail($sformatf("%s: INFO %h after a discarded transform", where, info));
    status_check(FRAMING, {where, ": discarded transform"});
    reg_wr(STATUS, 32'h7);
    reg_check(CTRL);
  endtask

  bit pending_done;

  task automatic pending_ctrl_write(input logic [31:0] value);
    logic [31:0] unused;
    bit done;
    pending_done = 1'b0;
    reg_xfer(1'b1, CTRL, value, unused, done);
    pending_done = 1'b1;
  endtask

  task automatic check_ctrl(input logic [31:0] expected, input logic [31:0] other, input string where);
    logic [31:0] value;
    reg_rd(CTRL, value);
    if (value !== expected && value !== other)
      fail($sformatf("%s: CTRL %h, expected %h", where, value, expected));
    ctrl_shadow = value;
  endtask

  task automatic prepare_reset_run();
    ready_mode = READY_RANDOM;
    gap_mode = GAP_RANDOM;
    read_mode = READ_RANDOM;
    run_case("small", 0, 32'h0);
    snapshot_channel();
    read_mode = READ_EVERY_CYCLE;
  endtask

  // Stops the case runner one edge ahead, so the reset meets a beat it is holding.
  task automatic stop_stream();
    @(negedge clk_core);
    abort_case = 1'b1;
    @(negedge clk_core);
  endtask

  // Core reset in mid-traffic while a CTRL write crosses; the core serves that write as new afterwards.
  task automatic run_reset_core();
    longint base;
    longint requests;
    prepare_reset_run();
    base = beats_accepted;
    abort_case = 1'b0;
    fork
      run_case("small", CASE_KEEP_KNOWN, 32'h0);
      begin
        wait (beats_accepted >= base + 1000);
        requests = reg_request_count;
        fork
          pending_ctrl_write(32'h0000_A501);
        join_none
        wait (reg_request_count > requests);
        stop_stream();
        assert_core_reset();
        hold_junk_beat();
        repeat (8) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        stream_junk_after_reset();
      end
    join
    abort_case = 1'b0;
    wait (pending_done);
    check_ctrl(32'h0000_A501, 32'h0000_A501, "core reset with a pending write");
    check_after_core_reset("core reset");
    run_case("small", CASE_KEEP_KNOWN | CASE_CONTROL_ONLY, 32'h0);
    read_mode = READ_OFF;
  endtask

  // Front-end reset in mid-traffic while a CONFIG write waits for its slot to drain.
  task automatic run_reset_reg();
    longint base;
    longint requests;
    logic [63:0] original;
    logic [63:0] changed;
    logic [31:0] value_high;
    logic [31:0] value_low;
    logic [31:0] unused;
    int scratch;
    bit done;
    prepare_reset_run();
    base = beats_accepted;
    fork
      run_case("small", CASE_KEEP_KNOWN, 32'h0);
      begin
        wait (beats_accepted >= base + 1000);
        // a word that no group reads, whose content is whatever the macro held
        scratch = 64 * int'(expected_active_slot) + 63;
        reg_rd(CONFIG_BASE + 12'(2 * scratch), original[31:0]);
        reg_rd(CONFIG_BASE + 12'(2 * scratch + 1), original[63:32]);
        changed = ~original;
        reg_wr(CONFIG_BASE + 12'(2 * scratch), changed[31:0]);
        requests = reg_request_count;
        fork
          reg_xfer(1'b1, CONFIG_BASE + 12'(2 * scratch + 1), changed[63:32], unused, done);
        join_none
        wait (reg_request_count > requests);
        repeat (2) @(negedge clk_reg);
        reg_reset_pulse();
        // an access in the first cycle after the reset
        reg_rd(CONFIG_BASE + 12'(2 * scratch + 1), value_high);
        reg_rd(CONFIG_BASE + 12'(2 * scratch), value_low);
        if ({value_high, value_low} !== original && {value_high, value_low} !== changed)
          fail($sformatf("front-end reset: CONFIG word %0d reads %h, expected %h or %h", scratch,
                         {value_high, value_low}, original, changed));
        config_shadow[scratch] = {value_high, value_low};
        config_known[scratch] = 1'b1;
        reg_check(CTRL);
      end
    join
    read_mode = READ_OFF;
  endtask

  int cut_writes_landed;
  int cut_writes_dropped;

  // A sine word written or read, with a reset placed offset core cycles after the request rises. Under
  // a core reset the read is of CTRL, whose value the reset changes while the access is in flight.
  task automatic reset_in_transfer(input bit core_side, input bit write, input int offset);
    logic [11:0] address;
    logic [31:0] original;
    logic [31:0] changed;
    logic [31:0] value;
    logic [31:0] read_value;
    longint requests;
    bit done;
    if (core_side && !write) begin
      reg_wr(CTRL, 32'h0000_C301);
      address = CTRL;
      original = 32'h0000_C301;
    end else begin
      address = 12'h2FF;
      original = sine_shadow[255];
    end
    changed = $urandom;
    requests = reg_request_count;
    done = 1'b0;
    read_value = 32'h0;
    fork
      reg_xfer(write, address, changed, read_value, done);
      begin
        wait (reg_request_count > requests);
        repeat (offset) @(negedge clk_core);
        if (core_side) begin
          core_reset_pulse();
        end else begin
          reg_reset_pulse();
          // an access in the first cycle after the reset
          reg_rd(12'h2FF, value);
          if (value !== original && (!write || value !== changed))
            fail($sformatf("front-end reset %0d cycles into a transfer: SINE word %h (%h before, %h written)",
                           offset, value, original, changed));
        end
      end
    join
    if (core_side && !done)
      fail($sformatf("core reset %0d cycles into a transfer: the access did not finish", offset));

    if (address == CTRL) begin
      // served before the reset or as new after it
      if (read_value !== original && read_value !== 32'h0)
        fail($sformatf("core reset %0d cycles into a read: CTRL read %h, expected %h or 0", offset, read_value,
                       original));
      reg_check(CTRL);
      return;
    end

    if (done && !write && read_value !== original)
      fail($sformatf("reset %0d cycles into a read: SINE read %h, expected %h", offset, read_value, original));
    reg_rd(12'h2FF, value);
    // With the request still high the core serves a write as new, so it must land.
    if (core_side ? value !== changed : (value !== original && (!write || value !== changed)))
      fail($sformatf("%s reset %0d cycles into a transfer: SINE word %h (%h before, %h written)",
                     core_side ? "core" : "front-end", offset, value, original, changed));
    if (!core_side && write) begin
      if (value === changed)
        cut_writes_landed++;
      else
        cut_writes_dropped++;
    end
    sine_shadow[255] = value;
    sine_known[255] = 1'b1;
    reg_check(CTRL);
  endtask

  // Listed mutant survivor: the front end's read data capture without its REQ qualifier, so reg_rdata
  // takes x_rdata whenever the synchronised acknowledge is high. The state machine reads the term only
  // in REQ and does not change. The extra captures fall in ACK or in SETTLE.
  //
  // In ACK the port shows reg_rdata, but the core changes x_rdata only when it finishes an access,
  // and a new access needs a new request, which the front end raises only from IDLE once the
  // acknowledge is low. The one other way is a core reset that cuts an acknowledged read. The core
  // then serves the request again if it is still high, but the shortest reset and the core's wake
  // count keep it from sampling the request until 15 core cycles (14 ns) after the reset asserts.
  // The front end has dropped the request 11 ns after the reset at the latest, two clk_reg cycles
  // after its synchroniser took the acknowledge, so x_rdata holds still through every extra capture.
  // The reg_rdata check of the register monitor, with the core resets at each cycle of a transfer in
  // the reset_both run, would see any change.
  //
  // In SETTLE reg_ack is low and reg_rdata is undefined, and the next read captures again in REQ.
  // At the specified clocks the core's acknowledge is low there anyway, because the core drops it a
  // few clk_core cycles after the request falls, far inside the 8 clk_reg cycles of the shortest
  // reset. No run at the specified clocks can tell the two apart.

  // A reset in each core cycle of a register transfer, of the front end alone or also of the core.
  task automatic resets_in_transfers(input bit core_too);
    longint length;
    reg_check(12'h2FF);
    length = transfer_edges + 4;
    $display("%s: a register transfer spans %0d core cycles", test_name, transfer_edges);
    cut_writes_landed = 0;
    cut_writes_dropped = 0;
    for (int offset = 0; offset <= int'(length); offset++)
      for (int kind = core_too ? 0 : 2; kind < 4; kind++)
        reset_in_transfer(kind < 2, kind % 2 == 0, offset);
    $display("%s: of the writes met by a front-end reset, %0d landed and %0d were dropped", test_name,
             cut_writes_landed, cut_writes_dropped);
    if (cut_writes_landed == 0 || cut_writes_dropped == 0)
      fail("the front-end resets did not span a whole transfer");
  endtask

  // Both resets together in mid-traffic, then a reset in each cycle of a register transfer.
  task automatic run_reset_both();
    longint base;
    longint requests;
    prepare_reset_run();
    base = beats_accepted;
    abort_case = 1'b0;
    fork
      run_case("small", CASE_KEEP_KNOWN, 32'h0);
      begin
        wait (beats_accepted >= base + 1000);
        requests = reg_request_count;
        fork
          pending_ctrl_write(32'h0000_A501);
        join_none
        wait (reg_request_count > requests);
        stop_stream();
        assert_core_reset();
        rst_reg_n = 1'b0;
        hold_junk_beat();
        fork
          begin
            repeat (8) @(posedge clk_core);
            @(negedge clk_core);
            rst_core_n = 1'b1;
            stream_junk_after_reset();
          end
          begin
            #(8 * (reg_high + reg_low));
            @(negedge clk_reg);
            rst_reg_n = 1'b1;
            reg_free_time = $realtime;
            // the core reset cleared CTRL, and the write cut by both resets may or may not land
            check_ctrl(32'h0, 32'h0000_A501, "both resets with a pending write");
          end
        join
      end
    join
    abort_case = 1'b0;
    wait (pending_done);
    check_after_core_reset("both resets");
    run_case("small", CASE_KEEP_KNOWN | CASE_CONTROL_ONLY, 32'h0);

    resets_in_transfers(1'b1);
    run_case("small", CASE_KEEP_KNOWN, 32'h0);
    read_mode = READ_OFF;
  endtask

  task automatic run_slots();
    ready_mode = READY_RANDOM;
    gap_mode = GAP_RANDOM;
    read_mode = READ_RANDOM;
    held_writes = 0;
    run_case("slots", CASE_HOLD_CHECK, 32'h0);
    run_case("small", CASE_HELD_WRITE, 32'h0);
    $display("slots: %0d CONFIG writes met their slot in flight", held_writes);
    if (held_writes == 0)
      fail("slots: no CONFIG write met its slot in flight");
  endtask

  // Listed mutant survivor: the writer's stage 3 transform tag stuck at 0, and stage 4's with it.
  // The tags of stages 3 and 4 only hold back the first job of the next transform, and only after
  // a last transform, because otherwise the memory reservations already do. Stuck, they let that job
  // start up to four cycles early after a group's last transform. This is harmless because the job
  // belongs to the next group, whose users the busy check keeps apart, and it initialises their words.
  // On a last transform of tag 1 the stuck tags slow the picks from three in twelve cycles to two in
  // ten. With four engines the fourth of four queued jobs is still picked twelve cycles after the
  // first, and every done slot is free long before its engine can close again 32 taps later, so
  // results and channel entries do not change. With six engines the slower picks would add six
  // cycles to the writer's 28-cycle wait for a done slot, past the 32, but the block is built with
  // four.
  //
  // What is left is timing, and the specification bounds none of it. It sets no result latency and
  // no writer rate. Its one throughput figure is the workload's symbol cycles, held to 35,348. The
  // result port may take any time, and orders words only per user and by the lowest waiting user.
  // With the stuck tag the workload run gives 33,436 symbol cycles against 33,433, and every run
  // gives the same result words in the same order, at most 3 cycles later. A check tighter than the
  // limit would only record this RTL's timing.
  task automatic run_framing();
    ready_mode = READY_HIGH;
    gap_mode = GAP_RANDOM;
    read_mode = READ_RANDOM;
    run_case("framing", 0, expected_status("framing"));
    run_case("lost", 0, expected_status("lost"));
    run_case("chain", 0, 32'h0);
    run_case("small", 0, 32'h0);
  endtask

  longint watchdog_cycles;

  initial begin
    error_count = 0;
    error_print_limit = 30;
    void'($value$plusargs("errors=%d", error_print_limit));
    first_error = "";
    core_edge = 0;
    core_reset_edges = 0;
    core_release_edges = 0;
    reg_reset_edges = 0;
    core_checks_on = 1'b0;
    reg_checks_on = 1'b0;
    beat_taken = 1'b0;
    chan_taken = 1'b0;
    result_taken = 1'b0;
    beats_accepted = 0;
    beat_position = 0;
    expected_active_slot = 1'b0;
    last_group_user = 6'd0;
    prev_tvalid = 1'b0;
    prev_beat_taken = 1'b0;
    prev_beat = '0;
    prev_result_waiting = 1'b0;
    prev_result = '0;
    res_idle_edges = 0;
    ready_low_edges = 0;
    accept_streak = 0;
    ready_since_reset = 1'b0;
    measure_armed = 1'b0;
    first_beat_seen = 1'b0;
    first_beat_edge = 0;
    last_result_edge = 0;
    first_beat_time = 0.0;
    last_result_time = 0.0;
    consistency_reads = 1'b0;
    latency_max = 0;
    reads_done = 0;
    reads_checked = 0;
    late_reported = 1'b0;
    burst_phase = 0;
    prev_ack = 1'b0;
    prev_req = 1'b0;
    prev_reg_reset = 1'b0;
    prev_read = 1'b0;
    prev_rdata = '0;
    prev_request = '0;
    request_served = 1'b0;
    ready_hold = 0;
    long_holds = 0;
    quiet_count = 1000;
    request_queued = 1'b0;
    queued_pending = 0;
    transfer_edges = 0;
    reg_free_time = -1.0;
    reg_request_count = 0;
    abort_case = 1'b0;
    access_edges = 0;
    cmd_count = 0;
    case_beats = 0;
    last_beat_index = -1;
    case_streaming = 1'b0;
    held_writes = 0;
    sine_wait = 0;
    pending_done = 1'b0;
    engines = 0;
    watchdog_cycles = 0;
    stop_cycles = 0;
    ctrl_shadow = '0;
    hold_shadow = '0;
    hold_known = 1'b0;
    foreach (config_known[i]) begin
      config_known[i] = 1'b0;
      config_shadow[i] = '0;
    end
    foreach (sine_known[i]) begin
      sine_known[i] = 1'b0;
      sine_shadow[i] = '0;
    end
    foreach (row_known[i]) begin
      row_known[i] = 1'b0;
      row_shadow[i] = '0;
    end
    foreach (chan_known[i]) begin
      chan_known[i] = 1'b0;
      chan_capture[i] = 1'b0;
      chan_value[i] = '0;
    end
    chan_outstanding.delete();
    chan_read_queue.delete();
    chan_case_entries.delete();
    chan_case_data.delete();
    clear_expected();
    reg_queue.delete();
    reg_tickets = 0;
    reg_completed = 0;
    case_names.delete();
    case_options.delete();
    case_statuses.delete();
    case_tickets = 0;
    case_completed = 0;

    // inputs, with both resets asserted from the start
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    chan_req_valid = 1'b0;
    chan_req_addr = '0;
    res_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    gap_mode = GAP_NONE;
    ready_mode = READY_HIGH;
    read_mode = READ_OFF;

    // plusargs
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    reg_period_ps = 5000;
    void'($value$plusargs("reg_ps=%d", reg_period_ps));
    void'($value$plusargs("stop_cycles=%d", stop_cycles));
    core_period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(seed));

    begin
      int core_ps;
      core_ps = int'(core_period_ns * 1000.0);
      core_high = (core_ps / 2) / 1000.0;
      core_low = (core_ps - core_ps / 2) / 1000.0;
      reg_high = (reg_period_ps / 2) / 1000.0;
      reg_low = (reg_period_ps - reg_period_ps / 2) / 1000.0;
    end
    $display("test %s, clk_core %0d ps, clk_reg %0d ps, seed %0d", test_name, int'(core_period_ns * 1000.0),
             reg_period_ps, seed);
    clk_core = 1'b0;
    clk_reg = 1'b0;
    start_clocks();
    fork
      register_server();
      case_server();
    join_none

    case (test_name)
      "workload": watchdog_cycles = 120000;
      "comb2": watchdog_cycles = 150000;
      "short": watchdog_cycles = 120000;
      "reads": watchdog_cycles = 150000;
      "backpressure": watchdog_cycles = 80000;
      "regs": watchdog_cycles = 240000;
      "reset_core": watchdog_cycles = 100000;
      "reset_reg": watchdog_cycles = 100000;
      "reset_both": watchdog_cycles = 200000;
      "slots": watchdog_cycles = 120000;
      "framing": watchdog_cycles = 180000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    fork
      begin
        while (core_edge < watchdog_cycles)
          @(posedge clk_core);
        fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, watchdog_cycles));
        finish_run();
      end
    join_none

    // A short run that only looks for unknown outputs after reset.
    if (stop_cycles > 0)
      fork
        begin
          wait (core_checks_on);
          repeat (int'(stop_cycles)) @(posedge clk_core);
          $display("stopped %0d cycles after reset", stop_cycles);
          finish_run();
        end
      join_none

    startup();
    case (test_name)
      "workload": run_workload();
      "comb2": run_comb2();
      "short": run_short();
      "reads": run_reads();
      "backpressure": run_backpressure();
      "regs": run_regs();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      "slots": run_slots();
      "framing": run_framing();
      default: ;
    endcase
    finish_run();
  end

endmodule
