// Radix-2 butterfly stage of the IFFT with its feedback line in a register-file macro.
// The first DEPTH samples of each block of 2*DEPTH go into the line while the stored
// differences of the previous block go out; the second DEPTH samples meet their partners
// from the line, the sum goes out and the difference is stored. The line word for a sample
// is read when the sample enters and travels with it for two cycles, so input gaps need no
// special handling. With TRIVIAL set, the last quarter of each output block is turned by +j.
module srs_ifft_bf_rf #(
  parameter int DEPTH    = 128,
  parameter int IN_WIDTH = 30,
  parameter bit TRIVIAL  = 1'b1
) (
  input  logic                       clk,
  input  logic                       mem_clk,
  input  logic                       rst,
  input  logic                       in_valid,
  input  logic signed [IN_WIDTH-1:0] in_re,
  input  logic signed [IN_WIDTH-1:0] in_im,
  output logic                       out_valid,
  output logic signed [IN_WIDTH:0]   out_re,
  output logic signed [IN_WIDTH:0]   out_im,
  output logic                       busy
);

  localparam int OUT_WIDTH = IN_WIDTH + 1;
  localparam int ADDR_WIDTH = $clog2(DEPTH);

  // position in the block of 2*DEPTH
  logic [ADDR_WIDTH:0] position;

  always_ff @(posedge clk) begin
    if (rst)
      position <= '0;
    else if (in_valid)
      position <= position + 1'b1;
  end

  // sample waits for its line word
  logic                       valid_1;
  logic                       valid_2;
  logic [ADDR_WIDTH:0]        position_1;
  logic [ADDR_WIDTH:0]        position_2;
  logic signed [IN_WIDTH-1:0] re_1;
  logic signed [IN_WIDTH-1:0] im_1;
  logic signed [IN_WIDTH-1:0] re_2;
  logic signed [IN_WIDTH-1:0] im_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    position_1 <= position;
    position_2 <= position_1;
    re_1 <= in_re;
    im_1 <= in_im;
    re_2 <= re_1;
    im_2 <= im_1;
  end

  // feedback line
  logic [2*OUT_WIDTH-1:0] line_rdata;
  logic [2*OUT_WIDTH-1:0] line_word;
  logic                   line_wen;
  logic [ADDR_WIDTH-1:0]  line_waddr;
  logic [2*OUT_WIDTH-1:0] line_wdata;

  if (DEPTH == 128) begin : g_rf_128
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    srs_rf_128x64 u_line (
      .clk   (mem_clk),
      .ren   (in_valid),
      .raddr (position[ADDR_WIDTH-1:0]),
      .rdata (rdata),
      .wen   (line_wen),
      .waddr (line_waddr),
      .wdata (64'(line_wdata))
    );
    assign line_rdata = rdata[2*OUT_WIDTH-1:0];
  end else if (DEPTH == 64) begin : g_rf_64
    logic [63:0] rdata;
    srs_rf_64x64 u_line (
      .clk   (mem_clk),
      .ren   (in_valid),
      .raddr (position[ADDR_WIDTH-1:0]),
      .rdata (rdata),
      .wen   (line_wen),
      .waddr (line_waddr),
      .wdata (64'(line_wdata))
    );
    assign line_rdata = rdata[2*OUT_WIDTH-1:0];
  end else begin : g_rf_32
    logic [45:0] rdata;
    srs_rf_32x46 u_line (
      .clk   (mem_clk),
      .ren   (in_valid),
      .raddr (position[ADDR_WIDTH-1:0]),
      .rdata (rdata),
      .wen   (line_wen),
      .waddr (line_waddr),
      .wdata (46'(line_wdata))
    );
    assign line_rdata = rdata[2*OUT_WIDTH-1:0];
  end

  // read data registered for the butterfly
  always_ff @(posedge clk) begin
    line_word <= line_rdata;
  end

  // butterfly
  logic signed [OUT_WIDTH-1:0] head_re;
  logic signed [OUT_WIDTH-1:0] head_im;
  logic signed [OUT_WIDTH-1:0] sample_re;
  logic signed [OUT_WIDTH-1:0] sample_im;
  logic                        second_half;
  logic                        rotate;

  assign head_re = line_word[OUT_WIDTH-1:0];
  assign head_im = line_word[2*OUT_WIDTH-1:OUT_WIDTH];
  assign sample_re = OUT_WIDTH'(re_2);
  assign sample_im = OUT_WIDTH'(im_2);
  assign second_half = position_2[ADDR_WIDTH];
  assign rotate = TRIVIAL && !position_2[ADDR_WIDTH] && position_2[ADDR_WIDTH-1];

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= valid_2;
  end

  always_ff @(posedge clk) begin
    if (second_half) begin
      out_re <= head_re + sample_re;
      out_im <= head_im + sample_im;
      line_wdata <= {head_im - sample_im, head_re - sample_re};
    end else begin
      if (rotate) begin
        out_re <= -head_im;
        out_im <= head_re;
      end else begin
        out_re <= head_re;
        out_im <= head_im;
      end
      line_wdata <= {sample_im, sample_re};
    end
    line_waddr <= position_2[ADDR_WIDTH-1:0];
  end

  assign line_wen = out_valid;
  assign busy = valid_1 | valid_2 | out_valid;

endmodule
