// Back end of the core: tap power, window scheduler and engines, result
// writer with the results memory, channel store with the east port, and the
// north result sender with the per-user busy and unsent masks.
module srs_back
  import srs_pkg::*;
#(
  parameter int N_ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tap_valid,
  input  logic         tap_first,
  input  logic         tap_last,
  input  logic [7:0]   tap_n,
  input  logic [19:0]  tap_re,
  input  logic [19:0]  tap_im,
  input  desc_t        tap_desc,
  input  logic         next_desc_valid,
  input  desc_t        next_desc,

  output logic         cfg_b_req,
  output logic [6:0]   cfg_b_addr,
  input  logic         cfg_b_gnt,
  // only the start tap field of a configuration word is read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  cfg_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [63:0]  busy_mask,
  input  logic         busy_set,
  input  logic [5:0]   busy_set_u0,
  input  logic [3:0]   busy_set_count,

  output logic         inflight_dec,
  output logic         inflight_dec_slot,
  output logic         status_lost,

  input  logic         chan_req_valid,
  input  logic [8:0]   chan_req_addr,
  output logic         chan_req_ready,
  output logic         chan_rsp_valid,
  output logic [255:0] chan_rsp_data,

  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready
);

  // window table
  logic [11:0][7:0] cur_start;
  logic [11:0]      cur_open0;
  logic [11:0]      cur_wrap;
  logic [11:0][3:0] cur_rank;
  logic [11:0]      cur_active;
  logic [5:0]       cur_length_m1;
  logic [5:0]       cur_lsig;

  srs_back_fetch u_fetch (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .next_desc_valid (next_desc_valid),
    .next_desc       (next_desc),
    .tap_first       (tap_valid && tap_first),
    .tap_desc        (tap_desc),
    .cfg_b_req       (cfg_b_req),
    .cfg_b_addr      (cfg_b_addr),
    .cfg_b_gnt       (cfg_b_gnt),
    .cfg_start       (cfg_rdata[7:0]),
    .cur_start       (cur_start),
    .cur_open0       (cur_open0),
    .cur_wrap        (cur_wrap),
    .cur_rank        (cur_rank),
    .cur_active      (cur_active),
    .cur_length_m1   (cur_length_m1),
    .cur_lsig        (cur_lsig)
  );

  // scheduler
  logic                      load_tag;
  logic [7:0]                tap_n3;
  logic [5:0]                length_m1_3;
  logic [5:0]                lsig3;
  logic                      signal_mask3;
  logic                      tag3;
  logic [N_ENGINES-1:0]      engine_busy3;
  logic [N_ENGINES-1:0]      engine_start3;
  logic [N_ENGINES-1:0]      engine_close3;
  logic [N_ENGINES-1:0][3:0] engine_index3;
  logic [N_ENGINES-1:0][7:0] engine_start_tap;
  logic [11:0]               lost3;
  logic                      lost_tag3;

  srs_back_sched #(.N_ENGINES(N_ENGINES)) u_sched (
    .clk              (clk),
    .rst              (rst),
    .tap_valid        (tap_valid),
    .tap_first        (tap_first),
    .tap_last         (tap_last),
    .tap_n            (tap_n),
    .load_tag         (load_tag),
    .cur_start        (cur_start),
    .cur_open0        (cur_open0),
    .cur_wrap         (cur_wrap),
    .cur_rank         (cur_rank),
    .cur_active       (cur_active),
    .cur_length_m1    (cur_length_m1),
    .cur_lsig         (cur_lsig),
    .tap_n3           (tap_n3),
    .length_m1_3      (length_m1_3),
    .lsig3            (lsig3),
    .signal_mask3     (signal_mask3),
    .tag3             (tag3),
    .engine_busy3     (engine_busy3),
    .engine_start3    (engine_start3),
    .engine_close3    (engine_close3),
    .engine_index3    (engine_index3),
    .engine_start_tap (engine_start_tap),
    .lost3            (lost3),
    .lost_tag3        (lost_tag3)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      status_lost <= 1'b0;
    end else begin
      status_lost <= |lost3;
    end
  end

  // tap power and fan-out
  logic [19:0] fan_re;
  logic [19:0] fan_im;
  logic [29:0] fan_power;

  srs_back_power u_power (
    .clk       (clk),
    .tap_re    (tap_re),
    .tap_im    (tap_im),
    .fan_re    (fan_re),
    .fan_im    (fan_im),
    .fan_power (fan_power)
  );

  // engines
  logic [N_ENGINES-1:0]       take;
  logic [N_ENGINES-1:0]       done_valid;
  logic [N_ENGINES-1:0]       done_tag;
  logic [N_ENGINES-1:0][3:0]  done_index;
  logic [N_ENGINES-1:0][35:0] done_signal;
  logic [N_ENGINES-1:0][35:0] done_noise;
  logic [N_ENGINES-1:0][5:0]  done_count;
  logic [N_ENGINES-1:0][29:0] done_peak;
  logic [N_ENGINES-1:0][5:0]  done_offset;
  logic [N_ENGINES-1:0][19:0] done_re;
  logic [N_ENGINES-1:0][19:0] done_im;

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    srs_back_engine u_engine (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .busy3        (engine_busy3[e]),
      .start3       (engine_start3[e]),
      .close3       (engine_close3[e]),
      .index3       (engine_index3[e]),
      .tag3         (tag3),
      .start_tap    (engine_start_tap[e]),
      .tap_n3       (tap_n3),
      .length_m1_3  (length_m1_3),
      .lsig3        (lsig3),
      .signal_mask3 (signal_mask3),
      .power4       (fan_power),
      .re4          (fan_re),
      .im4          (fan_im),
      .take         (take[e]),
      .done_valid   (done_valid[e]),
      .done_tag     (done_tag[e]),
      .done_index   (done_index[e]),
      .done_signal  (done_signal[e]),
      .done_noise   (done_noise[e]),
      .done_count   (done_count[e]),
      .done_peak    (done_peak[e]),
      .done_offset  (done_offset[e]),
      .done_re      (done_re[e]),
      .done_im      (done_im[e])
    );
  end

  // result writer
  logic        send_req;
  logic [5:0]  send_user;
  logic        send_gnt;
  logic [63:0] send_data;
  logic        chan_write;
  logic [8:0]  chan_entry;
  logic [1:0]  chan_column;
  logic [63:0] chan_data;
  logic        chan_last;

  srs_back_writer #(.N_ENGINES(N_ENGINES)) u_writer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .desc_load         (tap_valid && tap_first),
    .desc_load_tag     (load_tag),
    .desc_in           (tap_desc),
    .done_valid        (done_valid),
    .done_tag          (done_tag),
    .done_index        (done_index),
    .done_signal       (done_signal),
    .done_noise        (done_noise),
    .done_count        (done_count),
    .done_peak         (done_peak),
    .done_offset       (done_offset),
    .done_re           (done_re),
    .done_im           (done_im),
    .take              (take),
    .lost              (lost3),
    .lost_tag          (lost_tag3),
    .inflight_dec      (inflight_dec),
    .inflight_dec_slot (inflight_dec_slot),
    .send_req          (send_req),
    .send_user         (send_user),
    .send_gnt          (send_gnt),
    .send_data         (send_data),
    .chan_write        (chan_write),
    .chan_entry        (chan_entry),
    .chan_column       (chan_column),
    .chan_data         (chan_data),
    .chan_last         (chan_last)
  );

  // channel store
  logic       unsent_set;
  logic [5:0] unsent_user;

  srs_back_chan u_chan (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .write_valid    (chan_write),
    .write_entry    (chan_entry),
    .write_column   (chan_column),
    .write_data     (chan_data),
    .write_last     (chan_last),
    .unsent_set     (unsent_set),
    .unsent_user    (unsent_user),
    .chan_req_valid (chan_req_valid),
    .chan_req_addr  (chan_req_addr),
    .chan_req_ready (chan_req_ready),
    .chan_rsp_valid (chan_rsp_valid),
    .chan_rsp_data  (chan_rsp_data)
  );

  // north sender
  srs_back_sender u_sender (
    .clk            (clk),
    .rst            (rst),
    .unsent_set     (unsent_set),
    .unsent_user    (unsent_user),
    .busy_set       (busy_set),
    .busy_set_u0    (busy_set_u0),
    .busy_set_count (busy_set_count),
    .busy_mask      (busy_mask),
    .send_req       (send_req),
    .send_user      (send_user),
    .send_gnt       (send_gnt),
    .send_data      (send_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready)
  );

endmodule
