// Tap power (I^2 + Q^2) >> 8 with the squares split over two stages, then one
// more register stage that fans the tap and its power out to the engines.
module srs_back_power (
  input  logic        clk,
  input  logic [19:0] tap_re,
  input  logic [19:0] tap_im,
  output logic [19:0] fan_re,
  output logic [19:0] fan_im,
  output logic [29:0] fan_power
);

  logic signed [19:0] re1;
  logic signed [19:0] im1;
  logic signed [19:0] re2;
  logic signed [19:0] im2;
  logic signed [19:0] re3;
  logic signed [19:0] im3;
  logic [29:0]        power3;

  // split each component into a signed high and an unsigned low half
  logic signed [9:0]  re_high;
  logic signed [10:0] re_low;
  logic signed [9:0]  im_high;
  logic signed [10:0] im_low;

  assign re_high = re1[19:10];
  assign re_low  = {1'b0, re1[9:0]};
  assign im_high = im1[19:10];
  assign im_low  = {1'b0, im1[9:0]};

  logic [18:0]        re_hh_product;
  logic signed [20:0] re_hl_product;
  logic [19:0]        re_ll_product;
  logic [18:0]        im_hh_product;
  logic signed [20:0] im_hl_product;
  logic [19:0]        im_ll_product;

  assign re_hh_product = re_high * re_high;
  assign re_hl_product = re_high * re_low;
  assign re_ll_product = re1[9:0] * re1[9:0];
  assign im_hh_product = im_high * im_high;
  assign im_hl_product = im_high * im_low;
  assign im_ll_product = im1[9:0] * im1[9:0];

  logic [18:0]        re_hh;
  logic signed [20:0] re_hl;
  logic [19:0]        re_ll;
  logic [18:0]        im_hh;
  logic signed [20:0] im_hl;
  logic [19:0]        im_ll;

  // partial squares
  always_ff @(posedge clk) begin
    re1   <= tap_re;
    im1   <= tap_im;
    re2   <= re1;
    im2   <= im1;
    re_hh <= re_hh_product;
    re_hl <= re_hl_product;
    re_ll <= re_ll_product;
    im_hh <= im_hh_product;
    im_hl <= im_hl_product;
    im_ll <= im_ll_product;
  end

  // sum of both squares
  logic signed [41:0] high_sum;
  logic signed [41:0] middle_sum;
  logic signed [41:0] low_sum;

  assign high_sum   = signed'({23'd0, re_hh}) + signed'({23'd0, im_hh});
  assign middle_sum = 42'(re_hl) + 42'(im_hl);
  assign low_sum    = signed'({22'd0, re_ll}) + signed'({22'd0, im_ll});

  always_ff @(posedge clk) begin
    re3    <= re2;
    im3    <= im2;
    power3 <= 30'(((high_sum <<< 20) + (middle_sum <<< 11) + low_sum) >>> 8);
  end

  // fan-out stage
  always_ff @(posedge clk) begin
    fan_re    <= re3;
    fan_im    <= im3;
    fan_power <= power3;
  end

endmodule
