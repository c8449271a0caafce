// One window engine. For every tap of its window it adds the tap power to the
// signal or the noise sum and keeps the running peak of the signal part (ties
// go to the smaller offset, which only happens in a wrapped window). At the
// closing tap the totals move into a done slot that the result writer empties.
module srs_back_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // third stage: engine control and tap index
  input  logic        busy3,
  input  logic        start3,
  input  logic        close3,
  input  logic [3:0]  index3,
  input  logic        tag3,
  input  logic [7:0]  start_tap,
  input  logic [7:0]  tap_n3,
  input  logic [5:0]  length_m1_3,
  input  logic [5:0]  lsig3,
  input  logic        signal_mask3,

  // fourth stage: tap and power
  input  logic [29:0] power4,
  input  logic [19:0] re4,
  input  logic [19:0] im4,

  input  logic        take,
  output logic        done_valid,
  output logic        done_tag,
  output logic [3:0]  done_index,
  output logic [35:0] done_signal,
  output logic [35:0] done_noise,
  output logic [5:0]  done_count,
  output logic [29:0] done_peak,
  output logic [5:0]  done_offset,
  output logic [19:0] done_re,
  output logic [19:0] done_im
);

  // tap classification
  logic [7:0] offset3;
  logic       inside3;
  logic       signal3;

  assign offset3 = tap_n3 - start_tap;
  assign inside3 = busy3 && offset3 <= {2'b00, length_m1_3};
  assign signal3 = offset3 < {2'b00, lsig3};

  logic       add_signal;
  logic       add_noise;
  logic [5:0] offset4;
  logic       start4;
  logic       close4;
  logic [3:0] index4;
  logic       tag4;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_signal <= 1'b0;
      add_noise  <= 1'b0;
      start4     <= 1'b0;
      close4     <= 1'b0;
    end else begin
      add_signal <= inside3 && signal3;
      add_noise  <= inside3 && !signal3 && !signal_mask3;
      start4     <= start3;
      close4     <= close3;
    end
    offset4 <= offset3[5:0];
    index4  <= index3;
    tag4    <= tag3;
  end

  // accumulate and peak
  logic [35:0] signal_sum;
  logic [35:0] noise_sum;
  logic [5:0]  noise_count;
  logic        have_peak;
  logic [29:0] peak;
  logic [5:0]  peak_offset;
  logic [19:0] peak_re;
  logic [19:0] peak_im;

  logic [35:0] signal_base;
  logic [35:0] noise_base;
  logic [5:0]  count_base;
  logic        have_base;
  logic [29:0] peak_base;
  logic [5:0]  offset_base;
  logic [19:0] re_base;
  logic [19:0] im_base;
  logic        better;

  assign signal_base = start4 ? '0 : signal_sum;
  assign noise_base  = start4 ? '0 : noise_sum;
  assign count_base  = start4 ? '0 : noise_count;
  assign have_base   = start4 ? 1'b0 : have_peak;
  assign peak_base   = start4 ? '0 : peak;
  assign offset_base = start4 ? '0 : peak_offset;
  assign re_base     = start4 ? '0 : peak_re;
  assign im_base     = start4 ? '0 : peak_im;

  assign better = add_signal
               && (!have_base || power4 > peak_base
                   || (power4 == peak_base && offset4 < offset_base));

  logic [35:0] signal_next;
  logic [35:0] noise_next;
  logic [5:0]  count_next;
  logic        have_next;
  logic [29:0] peak_next;
  logic [5:0]  offset_next;
  logic [19:0] re_next;
  logic [19:0] im_next;

  assign signal_next = signal_base + (add_signal ? 36'(power4) : 36'd0);
  assign noise_next  = noise_base + (add_noise ? 36'(power4) : 36'd0);
  assign count_next  = count_base + 6'(add_noise);
  assign have_next   = have_base || better;
  assign peak_next   = better ? power4 : peak_base;
  assign offset_next = better ? offset4 : offset_base;
  assign re_next     = better ? re4 : re_base;
  assign im_next     = better ? im4 : im_base;

  // idle engines stop their accumulator and done slot clocks
  logic accumulate_clk;
  logic done_clk;

  srs_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (start4 || add_signal || add_noise || rst),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  srs_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (close4 || rst),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (rst) begin
      have_peak <= 1'b0;
    end else begin
      have_peak <= have_next;
    end
    signal_sum  <= signal_next;
    noise_sum   <= noise_next;
    noise_count <= count_next;
    peak        <= peak_next;
    peak_offset <= offset_next;
    peak_re     <= re_next;
    peak_im     <= im_next;
  end

  always_ff @(posedge done_clk) begin
    done_tag    <= tag4;
    done_index  <= index4;
    done_signal <= signal_next;
    done_noise  <= noise_next;
    done_count  <= count_next;
    done_peak   <= peak_next;
    done_offset <= offset_next;
    done_re     <= re_next;
    done_im     <= im_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else if (close4) begin
      done_valid <= 1'b1;
    end else if (take) begin
      done_valid <= 1'b0;
    end
  end

endmodule
