// The input sequencer passes beats through a two-entry skid buffer and counts
// them into 256-beat transforms, which are checked against the group framing. A
// group start waits at the head of the buffer while we scan its users in the
// configuration memory and until none of them is busy. Beats of good transforms
// are multiplied by the conjugate sequence and go to the IFFT, and after 32 idle
// cycles at a transform boundary a zero phantom transform pushes the last one out.
module srs_input
  import srs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        s_axis_tvalid,
  input  logic [31:0] s_axis_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axis_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic        cfg_a_req,
  output logic [6:0]  cfg_a_addr,
  input  logic        cfg_a_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cfg_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        ctrl_next_slot,
  input  logic [7:0]  ctrl_readout_start,
  output logic        active_slot,

  output logic        sine_rd_en,
  output logic [7:0]  sine_rd_addr,
  input  logic [31:0] sine_rd_data,

  output logic [2:0]  row_sel,
  input  logic [47:0] row_data,

  input  logic [63:0] busy_mask,
  output logic        busy_set,
  output logic [5:0]  busy_set_u0,
  output logic [3:0]  busy_set_count,

  output logic        inflight_inc,
  output logic        inflight_inc_slot,

  output logic        status_framing,
  output logic        status_config,

  output logic        fft_in_valid,
  output logic        fft_in_first,
  output logic        fft_in_phantom,
  output logic [29:0] fft_in_re,
  output logic [29:0] fft_in_im,
  output desc_t       fft_in_desc
);

  localparam int MAX_GROUP = 12;
  localparam int IDLE_LIMIT = 32;

  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_READ,
    SCAN_SETTLE,
    SCAN_WAIT
  } scan_state_t;

  // skid buffer
  logic        ready_q;
  logic [1:0]  held;
  logic [45:0] entry0;
  logic [45:0] entry1;
  logic        push;
  logic        pop;
  logic [45:0] in_beat;

  // head beat
  logic        head_valid;
  logic [31:0] head_data;
  logic [2:0]  head_ant;
  logic [2:0]  head_seg;
  logic [5:0]  head_group;
  logic        head_symbol;
  logic        head_last;
  logic        head_start;

  // transform framing
  logic [7:0]  beat;
  logic        at_boundary;
  logic        group_open;
  logic [2:0]  expect_seg;
  logic [2:0]  expect_ant;
  logic        is_next;
  logic        transform_real;
  logic        beat_real;
  logic        transform_ant7;
  logic        transform_last;
  logic        last_of_group;
  logic        tlast_error;
  logic        framing_event;
  logic [11:0] msc_left;
  logic [8:0]  occupied;
  logic        beat_zero;
  logic        step;
  logic [9:0]  idx;

  // group header
  logic        group_slot;
  logic [5:0]  group_u0;
  logic [3:0]  group_count;
  logic [10:0] group_msc;
  logic [4:0]  group_wlen;
  logic [5:0]  group_lsig;
  logic [10:0] group_nzc;
  logic [9:0]  group_qq;
  logic [10:0] group_rq;
  logic [3:0]  group_last_seg;
  logic        group_ready;

  // configuration scan
  scan_state_t scan_state;
  logic [3:0]  issue_count;
  logic [3:0]  return_count;
  logic        read_valid;
  logic        word_valid;
  logic [54:0] word;
  logic        word_last;
  logic        scan_done;
  logic        next_slot;
  logic [63:0] user_mask;
  logic [5:0]  return_user;
  logic        user_overflow;
  logic        busy_hit;

  // flush
  logic        phantom_active;
  logic [7:0]  phantom_beat;
  logic [4:0]  idle_count;
  logic        real_sent;
  logic        phantom_start;
  logic        phantom_next;

  // multiplier input stage
  logic        mult_valid;
  logic        mult_first;
  logic        mult_phantom;
  logic        mult_zero;
  logic [1:0]  mult_quadrant;
  logic [31:0] mult_x;

  desc_t       desc;

  // head of the skid buffer
  assign head_valid = held != 2'd0;
  assign head_data = entry0[31:0];
  assign head_ant = entry0[34:32];
  assign head_seg = entry0[37:35];
  assign head_group = entry0[43:38];
  assign head_symbol = entry0[44];
  assign head_last = entry0[45];

  assign at_boundary = beat == 8'd0;
  assign head_start = head_valid && at_boundary && head_seg == 3'd0 && head_ant == 3'd0;

  // a group start waits for its scan; a phantom holds everything
  assign pop = head_valid && !phantom_active && !(head_start && !group_ready);

  assign push = s_axis_tvalid && s_axis_tready;
  assign in_beat = {s_axis_tlast, s_axis_tuser[12:0], s_axis_tdata};

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 2'd0;
    end else begin
      held <= held + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry0 <= (held == 2'd2) ? entry1 : in_beat;
    end else if (push && held == 2'd0) begin
      entry0 <= in_beat;
    end
    if (push && (held == 2'd2 || (held == 2'd1 && !pop))) begin
      entry1 <= in_beat;
    end
  end

  // Ready is registered, so one more beat can arrive after the head stalls;
  // only a group start or a phantom stalls the head, so two entries are enough.
  assign phantom_next = phantom_start || (phantom_active && phantom_beat != 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !phantom_next && !(head_start && !pop);
    end
  end

  // no transfer while the core is in reset, also on the first edge of it
  assign s_axis_tready = ready_q && !rst;

  // framing of the transform at the head
  assign is_next = group_open && head_seg == expect_seg && head_ant == expect_ant;
  assign beat_real = at_boundary ? (head_start || is_next) : transform_real;
  assign last_of_group = {1'b0, head_seg} == group_last_seg && head_ant == 3'd7;
  assign tlast_error = head_last != (beat == 8'd255);
  assign framing_event = pop && (tlast_error || (at_boundary && (head_start ? group_open : !is_next)));
  assign step = pop && beat_real;

  // occupied length of the head's segment
  assign msc_left = {1'b0, group_msc} - {1'b0, head_seg, 8'd0};

  always_comb begin
    if (msc_left[11] || msc_left == 12'd0) begin
      occupied = 9'd0;
    end else if (msc_left >= 12'd256) begin
      occupied = 9'd256;
    end else begin
      occupied = msc_left[8:0];
    end
  end

  assign beat_zero = at_boundary ? (occupied == 9'd0) : ({1'b0, beat} >= desc.msc_seg);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 8'd0;
      group_open <= 1'b0;
      expect_seg <= 3'd0;
      expect_ant <= 3'd0;
      transform_real <= 1'b0;
      transform_ant7 <= 1'b0;
      transform_last <= 1'b0;
    end else if (pop) begin
      beat <= beat + 8'd1;
      if (at_boundary) begin
        transform_real <= head_start || is_next;
        transform_ant7 <= head_ant == 3'd7;
        transform_last <= last_of_group;
        if (head_start || is_next) begin
          group_open <= !last_of_group;
          expect_seg <= (head_ant == 3'd7) ? head_seg + 3'd1 : head_seg;
          expect_ant <= head_ant + 3'd1;
        end else begin
          group_open <= 1'b0;
        end
      end
    end
  end

  // descriptor, taken on beat 0
  always_ff @(posedge clk) begin
    if (rst || phantom_start) begin
      desc <= '0;
    end else if (step && at_boundary) begin
      desc.slot <= group_slot;
      desc.u0 <= group_u0;
      desc.count <= group_count;
      desc.seg <= head_seg;
      desc.ant <= head_ant;
      desc.msc_seg <= occupied;
      desc.wlen <= group_wlen;
      desc.lsig <= group_lsig;
      desc.n0 <= ctrl_readout_start;
      desc.first <= head_start;
      desc.last <= last_of_group;
    end
  end

  assign fft_in_desc = desc;

  // pulses to the registers and the back end
  always_ff @(posedge clk) begin
    if (rst) begin
      status_framing <= 1'b0;
      inflight_inc <= 1'b0;
      busy_set <= 1'b0;
    end else begin
      status_framing <= framing_event;
      inflight_inc <= step && at_boundary;
      busy_set <= step && beat == 8'd255 && transform_last;
    end
  end

  always_ff @(posedge clk) begin
    if (step && at_boundary) begin
      inflight_inc_slot <= group_slot;
    end
    if (step && beat == 8'd255) begin
      busy_set_u0 <= group_u0;
      busy_set_count <= group_count;
    end
  end

  // group start: slot, configuration scan, busy check
  assign next_slot = head_symbol ? ctrl_next_slot : active_slot;
  assign word_last = word[0];
  assign return_user = group_u0 + {2'b00, return_count};
  assign user_overflow = ({1'b0, group_u0} + {3'b000, return_count}) >= 7'd64;
  assign scan_done = scan_state == SCAN_READ && word_valid
                     && (word_last || return_count == 4'(MAX_GROUP - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_state <= SCAN_IDLE;
      group_ready <= 1'b0;
      active_slot <= 1'b0;
      cfg_a_req <= 1'b0;
      read_valid <= 1'b0;
      word_valid <= 1'b0;
      status_config <= 1'b0;
    end else begin
      read_valid <= cfg_a_req && cfg_a_gnt;
      word_valid <= read_valid;
      status_config <= scan_done && (!word_last || user_overflow);
      if (pop && at_boundary) begin
        group_ready <= 1'b0;
      end
      case (scan_state)
        SCAN_IDLE: begin
          if (head_start && !group_ready) begin
            active_slot <= next_slot;
            cfg_a_req <= 1'b1;
            scan_state <= SCAN_READ;
          end
        end
        SCAN_READ: begin
          if (cfg_a_req && cfg_a_gnt && issue_count == 4'(MAX_GROUP - 1)) begin
            cfg_a_req <= 1'b0;
          end
          if (scan_done) begin
            cfg_a_req <= 1'b0;
            scan_state <= SCAN_SETTLE;
          end
        end
        SCAN_SETTLE: begin
          scan_state <= SCAN_WAIT;
        end
        default: begin
          if (!busy_hit) begin
            group_ready <= 1'b1;
            scan_state <= SCAN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (scan_state == SCAN_IDLE && head_start && !group_ready) begin
      group_slot <= next_slot;
      group_u0 <= head_group;
      cfg_a_addr <= {next_slot, head_group};
      issue_count <= 4'd0;
      return_count <= 4'd0;
      user_mask <= '0;
    end else begin
      if (cfg_a_req && cfg_a_gnt) begin
        cfg_a_addr[5:0] <= cfg_a_addr[5:0] + 6'd1;
        issue_count <= issue_count + 4'd1;
      end
      if (scan_state == SCAN_READ && word_valid) begin
        return_count <= return_count + 4'd1;
        user_mask[return_user] <= 1'b1;
      end
    end
    if (read_valid) begin
      word <= cfg_rdata[62:8];
    end
    if (scan_state == SCAN_READ && word_valid && return_count == 4'd0) begin
      group_msc <= word[11:1];
      group_wlen <= word[16:12];
      group_lsig <= word[22:17];
      group_nzc <= word[33:23];
      group_rq <= word[54:44];
    end
    if (scan_done) begin
      group_count <= return_count + 4'd1;
    end
    if (scan_state == SCAN_SETTLE) begin
      group_last_seg <= (group_msc == 11'd0) ? 4'd8 : {1'b0, 3'((group_msc - 11'd1) >> 8)};
    end
    busy_hit <= |(busy_mask & user_mask);
  end

  // row select from reset on, so the row lookup never sees an unknown select
  always_ff @(posedge clk) begin
    if (rst) begin
      group_qq <= 10'd0;
    end else if (scan_state == SCAN_READ && word_valid && return_count == 4'd0) begin
      group_qq <= word[43:34];
    end
  end

  assign row_sel = group_qq[2:0];

  // sequence generator
  srs_input_zc u_zc (
    .clk          (clk),
    .load_group   (scan_state == SCAN_WAIT && !busy_hit),
    .step         (step),
    .first_beat   (at_boundary),
    .save_segment (transform_ant7 && beat == 8'd255),
    .nzc          (group_nzc),
    .qq           (group_qq),
    .rq           (group_rq),
    .beat         (beat),
    .row_data     (row_data),
    .idx          (idx)
  );

  // flush after an idle gap at a transform boundary
  assign phantom_start = !phantom_active && at_boundary && !pop && real_sent
                         && idle_count == 5'(IDLE_LIMIT - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      phantom_active <= 1'b0;
      phantom_beat <= 8'd0;
      idle_count <= 5'd0;
      real_sent <= 1'b0;
    end else begin
      phantom_active <= phantom_next;
      phantom_beat <= phantom_active ? phantom_beat + 8'd1 : 8'd0;
      if (pop || phantom_active || !at_boundary) begin
        idle_count <= 5'd0;
      end else if (idle_count != 5'(IDLE_LIMIT - 1)) begin
        idle_count <= idle_count + 5'd1;
      end
      if (phantom_start) begin
        real_sent <= 1'b0;
      end else if (step) begin
        real_sent <= 1'b1;
      end
    end
  end

  // table read and multiplier input
  always_ff @(posedge clk) begin
    if (rst) begin
      mult_valid <= 1'b0;
      sine_rd_en <= 1'b0;
    end else begin
      mult_valid <= step || phantom_active;
      sine_rd_en <= step && !beat_zero;
    end
  end

  always_ff @(posedge clk) begin
    mult_first <= phantom_active ? phantom_beat == 8'd0 : at_boundary;
    mult_phantom <= phantom_active;
    mult_zero <= phantom_active || beat_zero;
    mult_quadrant <= idx[9:8];
    mult_x <= (phantom_active || beat_zero) ? 32'd0 : head_data;
    sine_rd_addr <= idx[7:0];
  end

  srs_input_mult u_mult (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (mult_valid),
    .in_first     (mult_first),
    .in_phantom   (mult_phantom),
    .in_zero      (mult_zero),
    .in_quadrant  (mult_quadrant),
    .in_x         (mult_x),
    .sine_rd_data (sine_rd_data),
    .out_valid    (fft_in_valid),
    .out_first    (fft_in_first),
    .out_phantom  (fft_in_phantom),
    .out_re       (fft_in_re),
    .out_im       (fft_in_im)
  );

endmodule
