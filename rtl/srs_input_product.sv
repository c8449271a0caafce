// Signed multiply over two register stages: four partial products on the low
// bytes and the rest of each operand first, then their sum. Only the low 31 bits
// of the product are kept.
module srs_input_product #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 17
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic        [30:0]        product
);

  localparam int HIGH_LOW = A_WIDTH + 1;
  localparam int LOW_HIGH = B_WIDTH + 1;

  logic signed [14:0]         high_high;
  logic signed [HIGH_LOW-1:0] high_low;
  logic signed [LOW_HIGH-1:0] low_high;
  logic        [15:0]         low_low;

  // partial products
  always_ff @(posedge clk) begin
    high_high <= $signed(a[A_WIDTH-1:8]) * $signed(b[B_WIDTH-1:8]);
    high_low <= $signed(a[A_WIDTH-1:8]) * $signed({1'b0, b[7:0]});
    low_high <= $signed({1'b0, a[7:0]}) * $signed(b[B_WIDTH-1:8]);
    low_low <= a[7:0] * b[7:0];
  end

  // sum
  always_ff @(posedge clk) begin
    product <= {high_high, 16'd0} + {23'(high_low), 8'd0} + {23'(low_high), 8'd0}
             + {15'd0, low_low};
  end

endmodule
