// Result writer. Window jobs (engine done slots and lost windows) are taken
// transform by transform; each job reads the user's two accumulator words from
// the results memory, updates or initialises them, and writes them back, while
// the peak tap is rotated into the channel coefficient. On the group's last
// transform the final result word replaces word0. Every job reserves its memory
// cycles when it is picked, so jobs overlap without ever colliding, and the
// sender reads in the cycles left free.
//
// Throughput: a job needs four memory cycles, and back-to-back jobs are picked
// in pairs two cycles apart every eight cycles (every four on a last
// transform). A job reads its engine's done slot until stage 4 and frees it
// then. An engine closes at most once in 32 cycles (windows of at least 32
// taps). Engines are served in turn ahead of lost windows, so a filled done slot
// waits at most 6 cycles for the running pick pattern, 18 cycles for the other
// five engines' picks and 4 cycles to stage 4: 28 cycles with six engines, less
// than the 32 before its engine can close again. Jobs are taken transform by
// transform, and a job of the next transform starts only when the previous
// transform's jobs are past stage 4, which keeps each user's read-modify-write
// in order.
module srs_back_writer
  import srs_pkg::*;
#(
  parameter int N_ENGINES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        desc_load,
  input  logic                        desc_load_tag,
  // window, n0 and length fields belong to the scheduler
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t                       desc_in,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [N_ENGINES-1:0]        done_valid,
  input  logic [N_ENGINES-1:0]        done_tag,
  input  logic [N_ENGINES-1:0][3:0]   done_index,
  input  logic [N_ENGINES-1:0][35:0]  done_signal,
  input  logic [N_ENGINES-1:0][35:0]  done_noise,
  input  logic [N_ENGINES-1:0][5:0]   done_count,
  input  logic [N_ENGINES-1:0][29:0]  done_peak,
  input  logic [N_ENGINES-1:0][5:0]   done_offset,
  input  logic [N_ENGINES-1:0][19:0]  done_re,
  input  logic [N_ENGINES-1:0][19:0]  done_im,
  output logic [N_ENGINES-1:0]        take,

  input  logic [11:0]                 lost,
  input  logic                        lost_tag,

  output logic                        inflight_dec,
  output logic                        inflight_dec_slot,

  input  logic                        send_req,
  input  logic [5:0]                  send_user,
  output logic                        send_gnt,
  output logic [63:0]                 send_data,

  output logic                        chan_write,
  output logic [8:0]                  chan_entry,
  output logic [1:0]                  chan_column,
  output logic [63:0]                 chan_data,
  output logic                        chan_last
);

  // descriptor fields and lost windows per transform parity
  typedef struct packed {
    logic       slot;
    logic [5:0] u0;
    logic [3:0] count;
    logic [2:0] seg;
    logic [2:0] ant;
    logic [7:0] occupied_m1;
    logic [5:0] lsig;
    logic       first;
    logic       last;
  } job_desc_t;

  job_desc_t   desc_buffer [2];
  logic [11:0] lost_mask   [2];

  for (genvar t = 0; t < 2; t++) begin : g_desc
    logic desc_clk;

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((desc_load && desc_load_tag == 1'(t)) || rst),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    job_desc_t desc_q;

    always_ff @(posedge desc_clk) begin
      desc_q <= '{
        slot:        desc_in.slot,
        u0:          desc_in.u0,
        count:       desc_in.count,
        seg:         desc_in.seg,
        ant:         desc_in.ant,
        occupied_m1: 8'(desc_in.msc_seg - 9'd1),
        lsig:        desc_in.lsig,
        first:       desc_in.first,
        last:        desc_in.last
      };
    end

    assign desc_buffer[t] = desc_q;
  end

  // job selection
  logic                 current;
  logic [3:0]           picked;
  logic [N_ENGINES-1:0] rotate;
  job_desc_t            desc;
  logic [N_ENGINES-1:0] candidate;
  logic [11:0]          lost_pending;
  logic [8:0]           reserved;
  logic [8:0]           need;
  logic                 pipe_other;
  logic                 pick;
  logic                 pick_lost;
  logic [N_ENGINES-1:0] pick_engine;
  logic [11:0]          pick_window;
  logic                 pick_retire;

  assign desc = desc_buffer[current];
  assign lost_pending = lost_mask[current];

  // a done slot stays with its engine until its job leaves stage 4
  logic [N_ENGINES-1:0] engine1;
  logic [N_ENGINES-1:0] engine2;
  logic [N_ENGINES-1:0] engine3;
  logic [N_ENGINES-1:0] engine4;
  logic [N_ENGINES-1:0] held;

  assign held = engine1 | engine2 | engine3 | engine4;

  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      candidate[e] = done_valid[e] && !held[e] && done_tag[e] == current;
    end
  end

  // memory cycles used: reads at +1 and +2, writes at +5 and +6; on the last
  // transform word1 at +7 and the result word at +8, so that such jobs can
  // follow each other every four cycles
  assign need = desc.last ? 9'b110000110 : 9'b001100110;

  // round robin over the engines, then the lowest lost window
  always_comb begin
    logic found;
    pick_engine = '0;
    found = 1'b0;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (!found && candidate[e] && rotate[e]) begin
        pick_engine[e] = 1'b1;
        found = 1'b1;
      end
    end
    for (int e = 0; e < N_ENGINES; e++) begin
      if (!found && candidate[e]) begin
        pick_engine[e] = 1'b1;
        found = 1'b1;
      end
    end
    pick_window = '0;
    for (int j = 0; j < 12; j++) begin
      if (!found && lost_pending[j]) begin
        pick_window[j] = 1'b1;
        found = 1'b1;
      end
    end
    pick = found && (reserved & need) == 9'd0 && !pipe_other;
    pick_lost = !(|pick_engine);
  end

  assign pick_retire = picked + 4'd1 >= desc.count;
  assign take = engine4;

  always_ff @(posedge clk) begin
    if (rst) begin
      current      <= 1'b0;
      picked       <= '0;
      rotate       <= '1;
      reserved     <= '0;
      lost_mask[0] <= '0;
      lost_mask[1] <= '0;
    end else begin
      reserved <= {1'b0, reserved[8:1]} | (pick ? {1'b0, need[8:1]} : 9'd0);
      if (pick) begin
        if (pick_retire) begin
          current <= !current;
          picked  <= '0;
        end else begin
          picked <= picked + 4'd1;
        end
        if (!pick_lost) begin
          rotate <= '0;
          for (int e = 0; e < N_ENGINES; e++) begin
            for (int f = 0; f < N_ENGINES; f++) begin
              if (pick_engine[f] && e > f) begin
                rotate[e] <= 1'b1;
              end
            end
          end
        end
      end
      for (int t = 0; t < 2; t++) begin
        lost_mask[t] <= (lost_mask[t]
                         & ~((pick && pick_lost && current == 1'(t)) ? pick_window : 12'd0))
                      | (lost_tag == 1'(t) ? lost : 12'd0);
      end
    end
  end

  // picked job
  logic [3:0]  job_index;

  always_comb begin
    job_index = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (pick_engine[e]) begin
        job_index = job_index | done_index[e];
      end
    end
    for (int j = 0; j < 12; j++) begin
      if (pick_window[j] && pick_lost) begin
        job_index = job_index | 4'(j);
      end
    end
  end

  // stage 1: read word0, peak log and rotation index
  logic        valid1;
  logic        tag1;
  logic        retire1;
  logic        slot1;
  logic [5:0]  user1;
  logic [3:0]  index1;
  logic        lost1;
  logic        first1;
  logic        last1;
  logic [2:0]  seg1;
  logic [2:0]  ant1;
  logic [7:0]  occupied_m1_1;
  logic [5:0]  lsig1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1  <= 1'b0;
      engine1 <= '0;
      engine2 <= '0;
      engine3 <= '0;
      engine4 <= '0;
    end else begin
      valid1  <= pick;
      engine1 <= (pick && !pick_lost) ? pick_engine : '0;
      engine2 <= engine1;
      engine3 <= engine2;
      engine4 <= engine3;
    end
    tag1          <= current;
    retire1       <= pick_retire;
    slot1         <= desc.slot;
    user1         <= desc.u0 + 6'(job_index);
    index1        <= job_index;
    lost1         <= pick_lost;
    first1        <= desc.first;
    last1         <= desc.last;
    seg1          <= desc.seg;
    ant1          <= desc.ant;
    occupied_m1_1 <= desc.occupied_m1;
    lsig1         <= desc.lsig;
  end

  // fields read from the held done slot; a lost window reads zeros
  logic [29:0] peak1;
  logic [5:0]  offset1;
  logic [5:0]  offset4;
  logic [35:0] signal4;
  logic [35:0] noise4;
  logic [5:0]  count4;

  always_comb begin
    peak1   = '0;
    offset1 = '0;
    offset4 = '0;
    signal4 = '0;
    noise4  = '0;
    count4  = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (engine1[e]) begin
        peak1   = peak1 | done_peak[e];
        offset1 = offset1 | done_offset[e];
      end
      if (engine4[e]) begin
        offset4 = offset4 | done_offset[e];
        signal4 = signal4 | done_signal[e];
        noise4  = noise4 | done_noise[e];
        count4  = count4 | done_count[e];
      end
    end
  end

  logic [8:0]  peak_log1;
  logic [9:1]  phase1;

  srs_back_l2 #(.WIDTH(30), .LOG_WIDTH(9)) u_peak_log (
    .value (peak1),
    .log2  (peak_log1)
  );

  // index -2*(M-1)*k mod 1024, always even
  assign phase1 = 9'd0 - 9'(9'(occupied_m1_1) * 9'(offset1));

  // stage 2: read word1, rotation table
  logic        valid2;
  logic        tag2;
  logic        retire2;
  logic        slot2;
  logic [5:0]  user2;
  logic [3:0]  index2;
  logic        lost2;
  logic        first2;
  logic        last2;
  logic [2:0]  seg2;
  logic [2:0]  ant2;
  logic [5:0]  lsig2;
  logic [8:0]  peak_log2;
  logic [9:1]  phase2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
    tag2      <= tag1;
    retire2   <= retire1;
    slot2     <= slot1;
    user2     <= user1;
    index2    <= index1;
    lost2     <= lost1;
    first2    <= first1;
    last2     <= last1;
    seg2      <= seg1;
    ant2      <= ant1;
    lsig2     <= lsig1;
    peak_log2 <= peak_log1;
    phase2    <= phase1;
  end

  logic [15:0] table_cos;
  logic [15:0] table_sin;
  logic [15:0] cosine2;
  logic [15:0] sine2;

  srs_back_rotrom u_rotrom (
    .address (phase2[7:1]),
    .cosine  (table_cos),
    .sine    (table_sin)
  );

  // quadrant
  always_comb begin
    case (phase2[9:8])
      2'd0: begin
        cosine2 = table_cos;
        sine2   = table_sin;
      end
      2'd1: begin
        cosine2 = 16'd0 - table_sin;
        sine2   = table_cos;
      end
      2'd2: begin
        cosine2 = 16'd0 - table_cos;
        sine2   = 16'd0 - table_sin;
      end
      default: begin
        cosine2 = table_sin;
        sine2   = 16'd0 - table_cos;
      end
    endcase
  end

  // stage 3: word0 arrives, partial products of the rotation
  logic        valid3;
  logic        tag3;
  logic        retire3;
  logic        slot3;
  logic [5:0]  user3;
  logic [3:0]  index3;
  logic        lost3;
  logic        first3;
  logic        last3;
  logic [2:0]  seg3;
  logic [2:0]  ant3;
  logic [5:0]  lsig3;
  logic [8:0]  peak_log3;
  logic signed [15:0] cosine3;
  logic signed [15:0] sine3;
  logic [63:0] word0_3;
  logic [63:0] memory_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
    tag3      <= tag2;
    retire3   <= retire2;
    slot3     <= slot2;
    user3     <= user2;
    index3    <= index2;
    lost3     <= lost2;
    first3    <= first2;
    last3     <= last2;
    seg3      <= seg2;
    ant3      <= ant2;
    lsig3     <= lsig2;
    peak_log3 <= peak_log2;
    cosine3   <= cosine2;
    sine3     <= sine2;
    word0_3   <= memory_rdata;
  end

  // rotation multipliers, shared by the two stages of a job: xI*c and xQ*s in
  // stage 3, xI*s and xQ*c in stage 4 (jobs are at least two cycles apart).
  // The operands are registered the cycle before, so the multipliers start
  // from flops.
  logic                 valid4;
  logic [N_ENGINES-1:0] operand_engine;
  logic signed [19:0]   operand_x;
  logic signed [19:0]   operand_y;
  logic signed [19:0]   factor_re;
  logic signed [19:0]   factor_im;
  logic signed [15:0]   coef_for_re;
  logic signed [15:0]   coef_for_im;
  logic signed [28:0]   re_high;
  logic signed [28:0]   re_low;
  logic signed [28:0]   im_high;
  logic signed [28:0]   im_low;

  assign operand_engine = valid3 ? engine3 : engine2;

  always_comb begin
    operand_x = '0;
    operand_y = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (operand_engine[e]) begin
        operand_x = operand_x | done_re[e];
        operand_y = operand_y | done_im[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    factor_re   <= operand_x;
    factor_im   <= operand_y;
    coef_for_re <= valid3 ? sine3 : cosine2;
    coef_for_im <= valid3 ? cosine3 : sine2;
  end

  assign re_high = factor_re * signed'(coef_for_re[15:8]);
  assign re_low  = factor_re * signed'({1'b0, coef_for_re[7:0]});
  assign im_high = factor_im * signed'(coef_for_im[15:8]);
  assign im_low  = factor_im * signed'({1'b0, coef_for_im[7:0]});

  // stage 4: word1 arrives, accumulator update and coefficient sum
  logic        tag4;
  logic        retire4;
  logic        slot4;
  logic [5:0]  user4;
  logic [3:0]  index4;
  logic        lost4;
  logic        first4;
  logic        last4;
  logic [2:0]  seg4;
  logic [2:0]  ant4;
  logic [5:0]  lsig4;
  logic [8:0]  peak_log4;
  logic [63:0] word0_4;
  logic [54:0] word1_4;
  logic signed [28:0] products [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
    tag4         <= tag3;
    retire4      <= retire3;
    slot4        <= slot3;
    user4        <= user3;
    index4       <= index3;
    lost4        <= lost3;
    first4       <= first3;
    last4        <= last3;
    seg4         <= seg3;
    ant4         <= ant3;
    lsig4        <= lsig3;
    peak_log4    <= peak_log3;
    word0_4      <= word0_3;
    word1_4      <= memory_rdata[54:0];
    products[0]  <= re_high;
    products[1]  <= re_low;
    products[2]  <= im_high;
    products[3]  <= im_low;
  end

  // rotated coefficient, rounded to 16 bits: RI in stage 4, RQ in stage 5
  logic signed [37:0] re_part;
  logic signed [37:0] im_part;
  logic signed [37:0] rotated;
  logic [15:0]        rounded;

  assign re_part = (38'(products[0]) <<< 8) + 38'(products[1]);
  assign im_part = (38'(products[2]) <<< 8) + 38'(products[3]);
  assign rotated = valid4 ? re_part - im_part : re_part + im_part;
  assign rounded = 16'((rotated + 38'sd131072) >>> 18);

  // accumulators
  logic [41:0] old_sacc;
  logic [8:0]  old_lpk;
  logic [5:0]  old_kpk;
  logic [6:0]  old_t;
  logic [41:0] old_nacc;
  logic [11:0] old_ncacc;
  logic        old_lostf;
  logic [41:0] new_sacc;
  logic [8:0]  new_lpk;
  logic [5:0]  new_kpk;
  logic [6:0]  new_t;
  logic [41:0] new_nacc;
  logic [11:0] new_ncacc;
  logic        new_lostf;

  assign old_sacc  = word0_4[41:0];
  assign old_lpk   = word0_4[50:42];
  assign old_kpk   = word0_4[56:51];
  assign old_t     = word0_4[63:57];
  assign old_nacc  = word1_4[41:0];
  assign old_ncacc = word1_4[53:42];
  assign old_lostf = word1_4[54];

  always_comb begin
    if (first4) begin
      new_sacc  = lost4 ? '0 : 42'(signal4);
      new_nacc  = lost4 ? '0 : 42'(noise4);
      new_ncacc = lost4 ? '0 : 12'(count4);
      new_lpk   = lost4 ? '0 : peak_log4;
      new_kpk   = lost4 ? '0 : offset4;
      new_t     = lost4 ? 7'd0 : 7'd1;
      new_lostf = lost4;
    end else if (lost4) begin
      new_sacc  = old_sacc;
      new_nacc  = old_nacc;
      new_ncacc = old_ncacc;
      new_lpk   = old_lpk;
      new_kpk   = old_kpk;
      new_t     = old_t;
      new_lostf = 1'b1;
    end else begin
      new_sacc  = old_sacc + 42'(signal4);
      new_nacc  = old_nacc + 42'(noise4);
      new_ncacc = old_ncacc + 12'(count4);
      new_lpk   = peak_log4 > old_lpk ? peak_log4 : old_lpk;
      new_kpk   = peak_log4 > old_lpk ? offset4 : old_kpk;
      new_t     = old_t + 7'd1;
      new_lostf = old_lostf;
    end
  end

  // stage 5: write word0 (not on the last transform), logs
  logic        valid5;
  logic        retire5;
  logic        slot5;
  logic [5:0]  user5;
  logic [3:0]  index5;
  logic        last5;
  logic [2:0]  seg5;
  logic [2:0]  ant5;
  logic [5:0]  lsig5;
  logic [15:0] coef_re5;
  logic [63:0] word0_5;
  logic [63:0] word1_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
    retire5 <= retire4;
    slot5   <= slot4;
    user5   <= user4;
    index5  <= index4;
    last5   <= last4;
    seg5    <= seg4;
    ant5    <= ant4;
    lsig5   <= lsig4;
    coef_re5 <= rounded;
    word0_5 <= {new_t, new_kpk, new_lpk, new_sacc};
    word1_5 <= {9'd0, new_lostf, new_ncacc, new_nacc};
  end

  logic [9:0]  signal_log5;
  logic [9:0]  noise_log5;
  logic [7:0]  count_log5;
  logic [12:0] reference5;

  srs_back_l2 #(.WIDTH(42)) u_signal_log (
    .value (word0_5[41:0]),
    .log2  (signal_log5)
  );

  srs_back_l2 #(.WIDTH(42)) u_noise_log (
    .value (word1_5[41:0]),
    .log2  (noise_log5)
  );

  srs_back_l2 #(.WIDTH(12), .LOG_WIDTH(8)) u_count_log (
    .value (word1_5[53:42]),
    .log2  (count_log5)
  );

  assign reference5 = lsig5 * word0_5[63:57];

  // stage 6: write word1, log difference
  logic        valid6;
  logic        retire6;
  logic        slot6;
  logic [5:0]  user6;
  logic [3:0]  index6;
  logic        last6;
  logic [2:0]  seg6;
  logic [2:0]  ant6;
  logic [31:0] coef6;
  logic [63:0] word1_6;
  logic [9:0]  signal_log6;
  logic [9:0]  noise_log6;
  logic [7:0]  count_log6;
  logic [12:0] reference6;
  logic [5:0]  kpk6;
  logic [6:0]  t6;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
    retire6     <= retire5;
    slot6       <= slot5;
    user6       <= user5;
    index6      <= index5;
    last6       <= last5;
    seg6        <= seg5;
    ant6        <= ant5;
    coef6       <= {rounded, coef_re5};
    word1_6     <= word1_5;
    signal_log6 <= signal_log5;
    noise_log6  <= noise_log5;
    count_log6  <= count_log5;
    reference6  <= reference5;
    kpk6        <= word0_5[56:51];
    t6          <= word0_5[63:57];
  end

  logic [7:0]         reference_log6;
  logic signed [11:0] difference6;

  srs_back_l2 #(.WIDTH(13), .LOG_WIDTH(8)) u_reference_log (
    .value (reference6),
    .log2  (reference_log6)
  );

  assign difference6 = signed'({2'b00, signal_log6}) + signed'({4'b0000, count_log6})
                     - signed'({2'b00, noise_log6}) - signed'({4'b0000, reference_log6});

  // stage 7: SNR in 1/16 dB
  logic               valid7;
  logic               retire7;
  logic               slot7;
  logic [5:0]         user7;
  logic [3:0]         index7;
  logic               last7;
  logic [2:0]         seg7;
  logic [2:0]         ant7;
  logic [31:0]        coef7;
  logic signed [11:0] difference7;
  logic [54:0]        word1_7;
  logic [9:0]         signal_log7;
  logic [5:0]         kpk7;
  logic [6:0]         t7;
  logic               lostf7;
  logic               nonoise7;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid7 <= 1'b0;
    end else begin
      valid7 <= valid6;
    end
    retire7     <= retire6;
    slot7       <= slot6;
    user7       <= user6;
    index7      <= index6;
    last7       <= last6;
    seg7        <= seg6;
    ant7        <= ant6;
    coef7       <= coef6;
    difference7 <= difference6;
    signal_log7 <= signal_log6;
    kpk7        <= kpk6;
    t7          <= t6;
    word1_7     <= word1_6[54:0];
    lostf7      <= word1_6[54];
    nonoise7    <= word1_6[53:42] == 12'd0;
  end

  logic signed [26:0] scaled7;
  logic [15:0]        snr7;

  assign scaled7 = 27'(difference7) * 27'sd12330 + 27'sd2048;
  assign snr7    = 16'(scaled7 >>> 12);

  // stage 8: write the result word, channel pair, retire
  logic        valid8;
  logic        retire8;
  logic        slot8;
  logic [5:0]  user8;
  logic [3:0]  index8;
  logic        last8;
  logic [2:0]  seg8;
  logic [2:0]  ant8;
  logic [31:0] coef8;
  logic [63:0] result8;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid8 <= 1'b0;
    end else begin
      valid8 <= valid7;
    end
    retire8 <= retire7;
    slot8   <= slot7;
    user8   <= user7;
    index8  <= index7;
    last8   <= last7;
    seg8    <= seg7;
    ant8    <= ant7;
    coef8   <= coef7;
    result8 <= {7'd0, nonoise7, lostf7, t7, snr7, 6'd0, signal_log7, 2'd0, kpk7, 2'd0, user7};
  end

  // even-antenna coefficients wait here for their odd partner
  logic [31:0] hold [12];

  for (genvar j = 0; j < 12; j++) begin : g_hold
    logic hold_clk;

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((valid8 && !ant8[0] && index8 == 4'(j)) || rst),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    logic [31:0] hold_q;

    always_ff @(posedge hold_clk) begin
      hold_q <= coef8;
    end

    assign hold[j] = hold_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_write   <= 1'b0;
      inflight_dec <= 1'b0;
    end else begin
      chan_write   <= valid8 && ant8[0];
      inflight_dec <= valid8 && retire8;
    end
    chan_entry        <= {user8, seg8};
    chan_column       <= ant8[2:1];
    chan_data         <= {coef8, hold[index8]};
    chan_last         <= last8;
    inflight_dec_slot <= slot8;
  end

  // a job of the next transform reads a user's words only after every job of
  // the previous transform has written them (from stage 5 on, its reads come later)
  assign pipe_other = (valid1 && tag1 != current) || (valid2 && tag2 != current)
                   || (valid3 && tag3 != current) || (valid4 && tag4 != current);

  // results memory port
  logic        memory_ce;
  logic        memory_we;
  logic [6:0]  memory_addr;
  logic [63:0] memory_wdata;
  logic        memory_clk;

  always_comb begin
    memory_ce    = 1'b1;
    memory_we    = 1'b0;
    memory_addr  = {send_user, 1'b0};
    memory_wdata = result8;
    send_gnt     = 1'b0;
    if (valid1) begin
      memory_addr = {user1, 1'b0};
    end else if (valid2) begin
      memory_addr = {user2, 1'b1};
    end else if (valid5 && !last5) begin
      memory_we    = 1'b1;
      memory_addr  = {user5, 1'b0};
      memory_wdata = word0_5;
    end else if (valid6 && !last6) begin
      memory_we    = 1'b1;
      memory_addr  = {user6, 1'b1};
      memory_wdata = word1_6;
    end else if (valid7 && last7) begin
      memory_we    = 1'b1;
      memory_addr  = {user7, 1'b1};
      memory_wdata = {9'd0, word1_7};
    end else if (valid8 && last8) begin
      memory_we    = 1'b1;
      memory_addr  = {user8, 1'b0};
    end else begin
      memory_ce = send_req;
      send_gnt  = send_req;
    end
  end

  srs_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (memory_ce || rst),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  srs_ram_128x64 u_results (
    .clk   (memory_clk),
    .ce    (memory_ce),
    .we    (memory_we),
    .addr  (memory_addr),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  assign send_data = memory_rdata;

endmodule
