// Conjugate multiplier: each beat is multiplied by the table's cosine and sine
// of its index, mapped to the index's quadrant, and rounded to 30-bit I/Q. The
// beat's index went to the sine table in the cycle of in_valid, so the table word
// arrives one cycle later. The complex product takes three real multiplies of
// two stages each, and their sums a third.
module srs_input_mult (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_phantom,
  input  logic        in_zero,
  input  logic [1:0]  in_quadrant,
  input  logic [31:0] in_x,
  input  logic [31:0] sine_rd_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_phantom,
  output logic [29:0] out_re,
  output logic [29:0] out_im
);

  logic [5:1] valid;
  logic [5:1] first;
  logic [5:1] phantom;
  logic [2:1] zero;
  logic [1:0] quadrant [2:1];

  logic               data_clk;
  logic [31:0]        x1;
  logic [31:0]        x2;
  logic [31:0]        table2;
  logic signed [16:0] x3_sum;
  logic signed [15:0] x3_re;
  logic signed [15:0] x3_im;
  logic signed [16:0] cos3;
  logic signed [17:0] cos_plus_sin3;
  logic signed [17:0] sin_minus_cos3;

  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;
  logic signed [16:0] cos_mapped;
  logic signed [16:0] sin_mapped;

  logic [30:0] sum_cos;
  logic [30:0] re_diff;
  logic [30:0] im_sum;

  // bit 0 drops out in the rounding
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] product_re;
  logic [30:0] product_im;
  /* verilator lint_on UNUSEDSIGNAL */

  // control pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      first <= '0;
      phantom <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_phantom <= 1'b0;
    end else begin
      valid <= {valid[4:1], in_valid};
      first <= {first[4:1], in_first};
      phantom <= {phantom[4:1], in_phantom};
      out_valid <= valid[5];
      out_first <= first[5];
      out_phantom <= phantom[5];
    end
  end

  always_ff @(posedge clk) begin
    zero <= {zero[1], in_zero};
    quadrant[1] <= in_quadrant;
    quadrant[2] <= quadrant[1];
  end

  // data registers run only while a beat is in the pipeline
  srs_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rst | in_valid | (|valid)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // table word of the beat
  always_ff @(posedge data_clk) begin
    x1 <= in_x;
    x2 <= x1;
    table2 <= sine_rd_data;
  end

  // quadrant mapping; a masked beat gets a zero operand
  assign table_cos = table2[31:16];
  assign table_sin = table2[15:0];

  always_comb begin
    case (quadrant[2])
      2'd0: begin
        cos_mapped = 17'(table_cos);
        sin_mapped = 17'(table_sin);
      end
      2'd1: begin
        cos_mapped = -17'(table_sin);
        sin_mapped = 17'(table_cos);
      end
      2'd2: begin
        cos_mapped = -17'(table_cos);
        sin_mapped = -17'(table_sin);
      end
      default: begin
        cos_mapped = 17'(table_sin);
        sin_mapped = -17'(table_cos);
      end
    endcase
  end

  always_ff @(posedge data_clk) begin
    x3_sum <= zero[2] ? 17'sd0 : 17'($signed(x2[15:0])) + 17'($signed(x2[31:16]));
    x3_re <= zero[2] ? 16'sd0 : x2[15:0];
    x3_im <= zero[2] ? 16'sd0 : x2[31:16];
    cos3 <= zero[2] ? 17'sd0 : cos_mapped;
    cos_plus_sin3 <= zero[2] ? 18'sd0 : 18'(cos_mapped) + 18'(sin_mapped);
    sin_minus_cos3 <= zero[2] ? 18'sd0 : 18'(sin_mapped) - 18'(cos_mapped);
  end

  // Three products, two stages each:
  //   xI*c - xQ*s = c*(xI+xQ) - xQ*(c+s) and xI*s + xQ*c = c*(xI+xQ) + xI*(s-c)
  srs_input_product #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_sum_cos (
    .clk     (data_clk),
    .a       (x3_sum),
    .b       (cos3),
    .product (sum_cos)
  );

  srs_input_product #(
    .A_WIDTH (16),
    .B_WIDTH (18)
  ) u_re_diff (
    .clk     (data_clk),
    .a       (x3_re),
    .b       (sin_minus_cos3),
    .product (re_diff)
  );

  srs_input_product #(
    .A_WIDTH (16),
    .B_WIDTH (18)
  ) u_im_sum (
    .clk     (data_clk),
    .a       (x3_im),
    .b       (cos_plus_sin3),
    .product (im_sum)
  );

  // rounded half up; only the low 31 bits of each sum are needed
  assign product_re = sum_cos - im_sum + 31'd1;
  assign product_im = sum_cos + re_diff + 31'd1;

  always_ff @(posedge data_clk) begin
    out_re <= product_re[30:1];
    out_im <= product_im[30:1];
  end

endmodule
