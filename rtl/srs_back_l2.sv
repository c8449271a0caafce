// Integer log2 in 1/16 steps: 16*floor(log2 x) plus the four bits below the leading one
module srs_back_l2 #(
  parameter int WIDTH     = 42,
  parameter int LOG_WIDTH = 10
) (
  input  logic [WIDTH-1:0]     value,
  output logic [LOG_WIDTH-1:0] log2
);

  logic [5:0] exponent;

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
  assign log2 = LOG_WIDTH'({exponent, 4'((value << (6'(WIDTH - 1) - exponent)) >> (WIDTH - 5))});

endmodule
