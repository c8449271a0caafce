// Radix-2 butterfly stage of the IFFT with a short feedback line in flops.
// The line is a shift register that moves on every input sample: the first DEPTH samples
// of each block of 2*DEPTH are stored while the previous block's differences go out, the
// second DEPTH samples leave the sum and store the difference. With TRIVIAL set, the last
// quarter of each output block is turned by +j. The line's clock runs only on input samples.
module srs_ifft_bf_reg #(
  parameter int DEPTH    = 16,
  parameter int IN_WIDTH = 23,
  parameter bit TRIVIAL  = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic signed [IN_WIDTH-1:0] in_re,
  input  logic signed [IN_WIDTH-1:0] in_im,
  output logic                       out_valid,
  output logic signed [IN_WIDTH:0]   out_re,
  output logic signed [IN_WIDTH:0]   out_im
);

  localparam int OUT_WIDTH = IN_WIDTH + 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH) + 1;

  // position in the block of 2*DEPTH
  logic [COUNT_WIDTH-1:0] position;

  always_ff @(posedge clk) begin
    if (rst)
      position <= '0;
    else if (in_valid)
      position <= position + 1'b1;
  end

  // feedback line
  logic                   line_clk;
  logic [2*OUT_WIDTH-1:0] line [DEPTH];
  logic [2*OUT_WIDTH-1:0] line_in;

  srs_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= line_in;
    for (int i = 1; i < DEPTH; i++)
      line[i] <= line[i-1];
  end

  // butterfly
  logic signed [OUT_WIDTH-1:0] head_re;
  logic signed [OUT_WIDTH-1:0] head_im;
  logic signed [OUT_WIDTH-1:0] sample_re;
  logic signed [OUT_WIDTH-1:0] sample_im;
  logic                        second_half;
  logic                        rotate;

  assign head_re = line[DEPTH-1][OUT_WIDTH-1:0];
  assign head_im = line[DEPTH-1][2*OUT_WIDTH-1:OUT_WIDTH];
  assign sample_re = OUT_WIDTH'(in_re);
  assign sample_im = OUT_WIDTH'(in_im);
  assign second_half = position[COUNT_WIDTH-1];

  if (TRIVIAL && DEPTH > 1) begin : g_rotate
    assign rotate = !position[COUNT_WIDTH-1] && position[COUNT_WIDTH-2];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  assign line_in = second_half ? {head_im - sample_im, head_re - sample_re} : {sample_im, sample_re};

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (second_half) begin
      out_re <= head_re + sample_re;
      out_im <= head_im + sample_im;
    end else if (rotate) begin
      out_re <= -head_im;
      out_im <= head_re;
    end else begin
      out_re <= head_re;
      out_im <= head_im;
    end
  end

endmodule
