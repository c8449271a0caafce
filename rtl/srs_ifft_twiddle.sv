// Twiddle multiplier between two butterfly pairs of the IFFT.
// Every sample is multiplied by the twiddle of its position in the block and rounded
// half up by SHIFT bits. The twiddle for the next sample is looked up in advance, the
// first cycle forms partial products of the high and low halves of the sample, the
// second adds them with the rounding constant.
module srs_ifft_twiddle #(
  parameter int BLOCK     = 256,
  parameter int START     = 0,
  parameter int SHIFT     = 24,
  parameter int IN_WIDTH  = 32,
  parameter int OUT_WIDTH = 22
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_valid,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  output logic                        out_valid,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im,
  output logic                        busy
);

  localparam int INDEX_WIDTH = $clog2(BLOCK);
  localparam int LOW = IN_WIDTH / 2;
  localparam int HIGH = IN_WIDTH - LOW;
  localparam int HIGH_PRODUCT = HIGH + 16;
  localparam int LOW_PRODUCT = LOW + 17;
  localparam int SUM = SHIFT + OUT_WIDTH;
  localparam logic signed [SUM-1:0] HALF = SUM'(1) <<< (SHIFT - 1);

  // position of the next sample in its block
  logic [INDEX_WIDTH-1:0] position;
  logic [INDEX_WIDTH-1:0] rom_index;
  logic signed [15:0]     rom_re;
  logic signed [15:0]     rom_im;
  logic signed [15:0]     w_re;
  logic signed [15:0]     w_im;

  assign rom_index = rst ? INDEX_WIDTH'(START) : position + 1'b1;

  srs_ifft_twiddle_rom #(
    .BLOCK (BLOCK)
  ) u_rom (
    .index (rom_index),
    .w_re  (rom_re),
    .w_im  (rom_im)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= INDEX_WIDTH'(START);
      w_re <= rom_re;
      w_im <= rom_im;
    end else if (in_valid) begin
      position <= rom_index;
      w_re <= rom_re;
      w_im <= rom_im;
    end
  end

  // partial products
  logic signed [HIGH-1:0] re_high;
  logic signed [HIGH-1:0] im_high;
  logic signed [LOW:0]    re_low;
  logic signed [LOW:0]    im_low;

  assign re_high = in_re[IN_WIDTH-1:LOW];
  assign im_high = in_im[IN_WIDTH-1:LOW];
  assign re_low = {1'b0, in_re[LOW-1:0]};
  assign im_low = {1'b0, in_im[LOW-1:0]};

  logic                           product_valid;
  logic signed [HIGH_PRODUCT-1:0] rr_high;
  logic signed [HIGH_PRODUCT-1:0] ii_high;
  logic signed [HIGH_PRODUCT-1:0] ri_high;
  logic signed [HIGH_PRODUCT-1:0] ir_high;
  logic signed [LOW_PRODUCT-1:0]  rr_low;
  logic signed [LOW_PRODUCT-1:0]  ii_low;
  logic signed [LOW_PRODUCT-1:0]  ri_low;
  logic signed [LOW_PRODUCT-1:0]  ir_low;

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    rr_high <= HIGH_PRODUCT'(re_high * w_re);
    ii_high <= HIGH_PRODUCT'(im_high * w_im);
    ri_high <= HIGH_PRODUCT'(re_high * w_im);
    ir_high <= HIGH_PRODUCT'(im_high * w_re);
    rr_low <= LOW_PRODUCT'(re_low * w_re);
    ii_low <= LOW_PRODUCT'(im_low * w_im);
    ri_low <= LOW_PRODUCT'(re_low * w_im);
    ir_low <= LOW_PRODUCT'(im_low * w_re);
  end

  // sums with rounding
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM-1:0] sum_re;
  logic signed [SUM-1:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_re = (SUM'(rr_high) <<< LOW) - (SUM'(ii_high) <<< LOW) + SUM'(rr_low) - SUM'(ii_low) + HALF;
  assign sum_im = (SUM'(ri_high) <<< LOW) + (SUM'(ir_high) <<< LOW) + SUM'(ri_low) + SUM'(ir_low) + HALF;

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    out_re <= sum_re[SUM-1:SHIFT];
    out_im <= sum_im[SUM-1:SHIFT];
  end

  assign busy = product_valid | out_valid;

endmodule
