// Signed 16 x 17 multiply over two register stages: four byte-sized partial
// products first, then their sum. Only the low 31 bits of the product are kept.
module srs_input_product (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [16:0] b,
  output logic        [30:0] product
);

  logic signed [14:0] high_high;
  logic signed [16:0] high_low;
  logic signed [16:0] low_high;
  logic        [15:0] low_low;

  // partial products
  always_ff @(posedge clk) begin
    high_high <= $signed(a[15:8]) * $signed(b[16:8]);
    high_low <= $signed(a[15:8]) * $signed({1'b0, b[7:0]});
    low_high <= $signed({1'b0, a[7:0]}) * $signed(b[16:8]);
    low_low <= a[7:0] * b[7:0];
  end

  // sum
  always_ff @(posedge clk) begin
    product <= {high_high, 16'd0} + {23'(high_low), 8'd0} + {23'(low_high), 8'd0}
             + {15'd0, low_low};
  end

endmodule
