// Integer log2 in 1/16 steps: 16*floor(log2 x) plus the four bits below the leading one
module srs_back_l2 #(
  parameter int WIDTH = 42
) (
  input  logic [WIDTH-1:0] value,
  output logic [9:0]       log2
);

  logic [5:0]       exponent;
  logic [WIDTH-1:0] normalised;

  // leading one
  always_comb begin
    exponent = '0;
    for (int b = 0; b < WIDTH; b++) begin
      if (value[b]) begin
        exponent = 6'(b);
      end
    end
  end

  // a zero value gives exponent 0 and fraction 0, the same as a value of 1
  assign normalised = value << (6'(WIDTH - 1) - exponent);
  assign log2 = {exponent, normalised[WIDTH-2 -: 4]};

endmodule
