// 256-point inverse FFT of the SRS core: radix-2^2 single-path delay feedback pipeline.
// Eight butterfly stages (feedback lines 128, 64 and 32 in register files, 16 to 1 in
// flops) with twiddle multipliers after stages 2, 4 and 6 turn one sample per valid beat
// into one tap, in bit-reversed order, which the reorder writes into ping-pong memories
// and reads out in natural order. Every stage moves only on its own input valid, so a
// transform's last taps are pushed out by the next transform's beats (real or phantom).
module srs_ifft (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_phantom,
  input  logic signed [29:0] in_re,
  input  logic signed [29:0] in_im,
  input  srs_pkg::desc_t     in_desc,
  output logic               tap_valid,
  output logic               tap_first,
  output logic               tap_last,
  output logic [7:0]         tap_n,
  output logic signed [19:0] tap_re,
  output logic signed [19:0] tap_im,
  output srs_pkg::desc_t     tap_desc,
  output logic               next_desc_valid,
  output srs_pkg::desc_t     next_desc
);

  // input register
  logic               input_valid;
  logic               input_first;
  logic               input_phantom;
  logic signed [29:0] input_re;
  logic signed [29:0] input_im;
  srs_pkg::desc_t     input_desc;

  always_ff @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    input_first <= in_first;
    input_phantom <= in_phantom;
    input_re <= in_re;
    input_im <= in_im;
    input_desc <= in_desc;
  end

  // memory clocks, on while samples or readouts are in flight
  // The enable is registered: every memory access is issued from a register whose valid
  // bit was somewhere in the pipeline, or on in_valid, one cycle earlier.
  logic pipeline_busy;
  logic reorder_busy;
  logic active;
  logic active_enable;
  logic line_clk [3];
  logic bank_clk [2];

  always_ff @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else
      active <= pipeline_busy;
  end

  assign active_enable = active | rst;

  for (genvar g = 0; g < 3; g++) begin : g_line_gate
    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (active_enable),
      .test_enable (scan_en),
      .gated_clk   (line_clk[g])
    );
  end

  for (genvar g = 0; g < 2; g++) begin : g_bank_gate
    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (active_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[g])
    );
  end

  // stage pair 0
  // After reset the feedback lines ahead of the three multipliers first emit 192, 240 and
  // 252 stale samples, so their position counters start at -192, -240 and -252 modulo
  // the block size.
  logic               s1_valid;
  logic signed [30:0] s1_re;
  logic signed [30:0] s1_im;
  logic               s1_busy;
  logic               s2_valid;
  logic signed [31:0] s2_re;
  logic signed [31:0] s2_im;
  logic               s2_busy;
  logic               t1_valid;
  logic signed [21:0] t1_re;
  logic signed [21:0] t1_im;
  logic               t1_busy;

  srs_ifft_bf_rf #(
    .DEPTH    (128),
    .IN_WIDTH (30),
    .TRIVIAL  (1'b1)
  ) u_stage_1 (
    .clk       (clk),
    .mem_clk   (line_clk[0]),
    .rst       (rst),
    .in_valid  (input_valid),
    .in_re     (input_re),
    .in_im     (input_im),
    .out_valid (s1_valid),
    .out_re    (s1_re),
    .out_im    (s1_im),
    .busy      (s1_busy)
  );

  srs_ifft_bf_rf #(
    .DEPTH    (64),
    .IN_WIDTH (31),
    .TRIVIAL  (1'b0)
  ) u_stage_2 (
    .clk       (clk),
    .mem_clk   (line_clk[1]),
    .rst       (rst),
    .in_valid  (s1_valid),
    .in_re     (s1_re),
    .in_im     (s1_im),
    .out_valid (s2_valid),
    .out_re    (s2_re),
    .out_im    (s2_im),
    .busy      (s2_busy)
  );

  srs_ifft_twiddle #(
    .BLOCK     (256),
    .START     (64),
    .SHIFT     (24),
    .IN_WIDTH  (32),
    .OUT_WIDTH (22)
  ) u_twiddle_1 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (s2_valid),
    .in_re     (s2_re),
    .in_im     (s2_im),
    .out_valid (t1_valid),
    .out_re    (t1_re),
    .out_im    (t1_im),
    .busy      (t1_busy)
  );

  // stage pair 1
  logic               s3_valid;
  logic signed [22:0] s3_re;
  logic signed [22:0] s3_im;
  logic               s3_busy;
  logic               s4_valid;
  logic signed [23:0] s4_re;
  logic signed [23:0] s4_im;
  logic               t2_valid;
  logic signed [21:0] t2_re;
  logic signed [21:0] t2_im;
  logic               t2_busy;

  srs_ifft_bf_rf #(
    .DEPTH    (32),
    .IN_WIDTH (22),
    .TRIVIAL  (1'b1)
  ) u_stage_3 (
    .clk       (clk),
    .mem_clk   (line_clk[2]),
    .rst       (rst),
    .in_valid  (t1_valid),
    .in_re     (t1_re),
    .in_im     (t1_im),
    .out_valid (s3_valid),
    .out_re    (s3_re),
    .out_im    (s3_im),
    .busy      (s3_busy)
  );

  srs_ifft_bf_reg #(
    .DEPTH    (16),
    .IN_WIDTH (23),
    .TRIVIAL  (1'b0)
  ) u_stage_4 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (s3_valid),
    .in_re     (s3_re),
    .in_im     (s3_im),
    .out_valid (s4_valid),
    .out_re    (s4_re),
    .out_im    (s4_im)
  );

  srs_ifft_twiddle #(
    .BLOCK     (64),
    .START     (16),
    .SHIFT     (16),
    .IN_WIDTH  (24),
    .OUT_WIDTH (22)
  ) u_twiddle_2 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (s4_valid),
    .in_re     (s4_re),
    .in_im     (s4_im),
    .out_valid (t2_valid),
    .out_re    (t2_re),
    .out_im    (t2_im),
    .busy      (t2_busy)
  );

  // stage pair 2
  logic               s5_valid;
  logic signed [22:0] s5_re;
  logic signed [22:0] s5_im;
  logic               s6_valid;
  logic signed [23:0] s6_re;
  logic signed [23:0] s6_im;
  logic               t3_valid;
  logic signed [21:0] t3_re;
  logic signed [21:0] t3_im;
  logic               t3_busy;

  srs_ifft_bf_reg #(
    .DEPTH    (8),
    .IN_WIDTH (22),
    .TRIVIAL  (1'b1)
  ) u_stage_5 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (t2_valid),
    .in_re     (t2_re),
    .in_im     (t2_im),
    .out_valid (s5_valid),
    .out_re    (s5_re),
    .out_im    (s5_im)
  );

  srs_ifft_bf_reg #(
    .DEPTH    (4),
    .IN_WIDTH (23),
    .TRIVIAL  (1'b0)
  ) u_stage_6 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (s5_valid),
    .in_re     (s5_re),
    .in_im     (s5_im),
    .out_valid (s6_valid),
    .out_re    (s6_re),
    .out_im    (s6_im)
  );

  srs_ifft_twiddle #(
    .BLOCK     (16),
    .START     (4),
    .SHIFT     (16),
    .IN_WIDTH  (24),
    .OUT_WIDTH (22)
  ) u_twiddle_3 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (s6_valid),
    .in_re     (s6_re),
    .in_im     (s6_im),
    .out_valid (t3_valid),
    .out_re    (t3_re),
    .out_im    (t3_im),
    .busy      (t3_busy)
  );

  // stage pair 3
  logic               s7_valid;
  logic signed [22:0] s7_re;
  logic signed [22:0] s7_im;
  logic               s8_valid;
  logic signed [23:0] s8_re;
  logic signed [23:0] s8_im;

  srs_ifft_bf_reg #(
    .DEPTH    (2),
    .IN_WIDTH (22),
    .TRIVIAL  (1'b1)
  ) u_stage_7 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (t3_valid),
    .in_re     (t3_re),
    .in_im     (t3_im),
    .out_valid (s7_valid),
    .out_re    (s7_re),
    .out_im    (s7_im)
  );

  srs_ifft_bf_reg #(
    .DEPTH    (1),
    .IN_WIDTH (23),
    .TRIVIAL  (1'b0)
  ) u_stage_8 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (s7_valid),
    .in_re     (s7_re),
    .in_im     (s7_im),
    .out_valid (s8_valid),
    .out_re    (s8_re),
    .out_im    (s8_im)
  );

  // descriptors from the first beat to the reorder
  logic           queue_pop;
  logic           queue_valid;
  srs_pkg::desc_t queue_desc;
  logic           queue_phantom;

  srs_ifft_desc_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .push         (input_valid && input_first),
    .push_desc    (input_desc),
    .push_phantom (input_phantom),
    .pop          (queue_pop),
    .head_valid   (queue_valid),
    .head_desc    (queue_desc),
    .head_phantom (queue_phantom)
  );

  // reorder and readout
  srs_ifft_reorder u_reorder (
    .clk             (clk),
    .bank_clk        (bank_clk),
    .rst             (rst),
    .in_valid        (s8_valid),
    .in_re           (s8_re),
    .in_im           (s8_im),
    .pop             (queue_pop),
    .head_valid      (queue_valid),
    .head_desc       (queue_desc),
    .head_phantom    (queue_phantom),
    .tap_valid       (tap_valid),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_n           (tap_n),
    .tap_re          (tap_re),
    .tap_im          (tap_im),
    .tap_desc        (tap_desc),
    .next_desc_valid (next_desc_valid),
    .next_desc       (next_desc),
    .busy            (reorder_busy)
  );

  assign pipeline_busy = in_valid | input_valid | s1_busy | s2_busy | t1_busy | s3_busy | s4_valid | t2_busy
                       | s5_valid | s6_valid | t3_busy | s7_valid | s8_valid | reorder_busy;

endmodule
