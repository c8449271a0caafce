// Phase of the conjugate sequence for each beat, as a 1024-step lookup index.
// Zadoff-Chu groups run a second-order recurrence on an integer phase and its
// remainder modulo NZC, restarting each transform from the segment-start state,
// which moves on after the transform of antenna 7. Short groups take the beat's
// two-bit phase code from the selected row instead.
module srs_input_zc (
  input  logic        clk,
  input  logic        load_group,
  input  logic        step,
  input  logic        first_beat,
  input  logic        save_segment,
  input  logic [10:0] nzc,
  input  logic [9:0]  qq,
  input  logic [10:0] rq,
  input  logic [7:0]  beat,
  input  logic [47:0] row_data,
  output logic [9:0]  idx
);

  logic [9:0]  phase_q;
  logic [10:0] phase_r;
  logic [9:0]  delta_q;
  logic [10:0] delta_r;

  logic [9:0]  start_phase_q;
  logic [10:0] start_phase_r;
  logic [9:0]  start_delta_q;
  logic [10:0] start_delta_r;

  logic [9:0]  cur_phase_q;
  logic [10:0] cur_phase_r;
  logic [9:0]  cur_delta_q;
  logic [10:0] cur_delta_r;

  logic [11:0] twice_r;
  logic        round_up;
  logic [9:0]  zc_idx;

  logic [10:0] sum_phase;
  logic [11:0] excess_phase;
  logic        carry_phase;
  logic [10:0] sum_delta;
  logic [11:0] excess_delta;
  logic        carry_delta;
  logic [9:0]  sum_q;
  logic [9:0]  sum_qd;

  logic [9:0]  next_phase_q;
  logic [10:0] next_phase_r;
  logic [9:0]  next_delta_q;
  logic [10:0] next_delta_r;

  logic [1:0]  code;
  logic [9:0]  short_idx;

  // state of this beat
  assign cur_phase_q = first_beat ? start_phase_q : phase_q;
  assign cur_phase_r = first_beat ? start_phase_r : phase_r;
  assign cur_delta_q = first_beat ? start_delta_q : delta_q;
  assign cur_delta_r = first_beat ? start_delta_r : delta_r;

  // index, rounded on the remainder
  assign twice_r = {cur_phase_r, 1'b0};
  assign round_up = twice_r >= {1'b0, nzc};
  assign zc_idx = cur_phase_q + {9'd0, round_up};

  // Recurrence. Remainders stay below NZC, so R + RD - NZC fits 12 signed bits;
  // the sums with and without the carry are formed side by side for speed.
  assign sum_phase = cur_phase_r + cur_delta_r;
  assign excess_phase = {1'b0, cur_phase_r} + {1'b0, cur_delta_r} - {1'b0, nzc};
  assign carry_phase = ~excess_phase[11];
  assign next_phase_r = carry_phase ? excess_phase[10:0] : sum_phase;
  assign sum_q = cur_phase_q + cur_delta_q;
  assign next_phase_q = carry_phase ? sum_q + 10'd1 : sum_q;

  assign sum_delta = cur_delta_r + rq;
  assign excess_delta = {1'b0, cur_delta_r} + {1'b0, rq} - {1'b0, nzc};
  assign carry_delta = ~excess_delta[11];
  assign next_delta_r = carry_delta ? excess_delta[10:0] : sum_delta;
  assign sum_qd = cur_delta_q + qq;
  assign next_delta_q = carry_delta ? sum_qd + 10'd1 : sum_qd;

  always_ff @(posedge clk) begin
    if (step) begin
      phase_q <= next_phase_q;
      phase_r <= next_phase_r;
      delta_q <= next_delta_q;
      delta_r <= next_delta_r;
    end
  end

  // segment start
  always_ff @(posedge clk) begin
    if (load_group) begin
      start_phase_q <= 10'd0;
      start_phase_r <= 11'd0;
      start_delta_q <= qq;
      start_delta_r <= rq;
    end else if (step && save_segment) begin
      start_phase_q <= next_phase_q;
      start_phase_r <= next_phase_r;
      start_delta_q <= next_delta_q;
      start_delta_r <= next_delta_r;
    end
  end

  // short sequence code of this beat
  always_comb begin
    code = 2'b00;
    for (int entry = 0; entry < 24; entry++) begin
      if (beat == 8'(entry)) begin
        code = row_data[2*entry +: 2];
      end
    end
  end

  // phase (2*code-3)*pi/4, conjugated
  assign short_idx = {code[1], ~code[0], 8'h80};

  assign idx = (nzc == 11'd0) ? short_idx : zc_idx;

endmodule
