// Sandbank-SRS top level: reset synchronisers and the five units
module sandbank_srs #(
  parameter int N_ENGINES = 4
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [31:0]  s_axis_tdata,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tlast,

  input  logic         chan_req_valid,
  output logic         chan_req_ready,
  input  logic [8:0]   chan_req_addr,
  output logic         chan_rsp_valid,
  output logic [255:0] chan_rsp_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  import srs_pkg::*;

  // resets
  logic rst_core;
  logic rst_reg;

  srs_reset_sync u_rst_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  srs_reset_sync u_rst_reg (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .rst   (rst_reg)
  );

  // scan chains are stitched by the layout flow
  assign scan_out = '0;

  // register port crossing
  logic        xreq;
  logic        x_write;
  logic [11:0] x_addr;
  logic [31:0] x_wdata;
  logic        xack;
  logic [31:0] x_rdata;

  // configuration memory clients
  logic        cfg_a_req;
  logic [6:0]  cfg_a_addr;
  logic        cfg_a_gnt;
  logic        cfg_b_req;
  logic [6:0]  cfg_b_addr;
  logic        cfg_b_gnt;
  logic [63:0] cfg_rdata;

  // sine table and sequence rows
  logic        sine_rd_en;
  logic [7:0]  sine_rd_addr;
  logic [31:0] sine_rd_data;
  logic [2:0]  row_sel;
  logic [47:0] row_data;

  // control and status
  logic        ctrl_next_slot;
  logic [7:0]  ctrl_readout_start;
  logic        active_slot;
  logic        inflight_inc;
  logic        inflight_inc_slot;
  logic        inflight_dec;
  logic        inflight_dec_slot;
  logic        status_framing;
  logic        status_config;
  logic        status_lost;

  // user busy bits
  logic [63:0] busy_mask;
  logic        busy_set;
  logic [5:0]  busy_set_u0;
  logic [3:0]  busy_set_count;

  // IFFT input
  logic        fft_in_valid;
  logic        fft_in_first;
  logic        fft_in_phantom;
  logic [29:0] fft_in_re;
  logic [29:0] fft_in_im;
  desc_t       fft_in_desc;

  // taps
  logic        tap_valid;
  logic        tap_first;
  logic        tap_last;
  logic [7:0]  tap_n;
  logic [19:0] tap_re;
  logic [19:0] tap_im;
  desc_t       tap_desc;
  logic        next_desc_valid;
  desc_t       next_desc;

  srs_reg_frontend u_frontend (
    .clk       (clk_reg),
    .rst       (rst_reg),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .xreq      (xreq),
    .x_write   (x_write),
    .x_addr    (x_addr),
    .x_wdata   (x_wdata),
    .xack      (xack),
    .x_rdata   (x_rdata)
  );

  srs_regs #(
    .N_ENGINES (N_ENGINES)
  ) u_regs (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .xreq               (xreq),
    .x_write            (x_write),
    .x_addr             (x_addr),
    .x_wdata            (x_wdata),
    .xack               (xack),
    .x_rdata            (x_rdata),
    .cfg_a_req          (cfg_a_req),
    .cfg_a_addr         (cfg_a_addr),
    .cfg_b_req          (cfg_b_req),
    .cfg_b_addr         (cfg_b_addr),
    .cfg_a_gnt          (cfg_a_gnt),
    .cfg_b_gnt          (cfg_b_gnt),
    .cfg_rdata          (cfg_rdata),
    .sine_rd_en         (sine_rd_en),
    .sine_rd_addr       (sine_rd_addr),
    .sine_rd_data       (sine_rd_data),
    .row_sel            (row_sel),
    .row_data           (row_data),
    .ctrl_next_slot     (ctrl_next_slot),
    .ctrl_readout_start (ctrl_readout_start),
    .active_slot        (active_slot),
    .inflight_inc       (inflight_inc),
    .inflight_inc_slot  (inflight_inc_slot),
    .inflight_dec       (inflight_dec),
    .inflight_dec_slot  (inflight_dec_slot),
    .status_framing     (status_framing),
    .status_config      (status_config),
    .status_lost        (status_lost)
  );

  srs_input u_input (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .cfg_a_req          (cfg_a_req),
    .cfg_a_addr         (cfg_a_addr),
    .cfg_a_gnt          (cfg_a_gnt),
    .cfg_rdata          (cfg_rdata),
    .ctrl_next_slot     (ctrl_next_slot),
    .ctrl_readout_start (ctrl_readout_start),
    .active_slot        (active_slot),
    .sine_rd_en         (sine_rd_en),
    .sine_rd_addr       (sine_rd_addr),
    .sine_rd_data       (sine_rd_data),
    .row_sel            (row_sel),
    .row_data           (row_data),
    .busy_mask          (busy_mask),
    .busy_set           (busy_set),
    .busy_set_u0        (busy_set_u0),
    .busy_set_count     (busy_set_count),
    .inflight_inc       (inflight_inc),
    .inflight_inc_slot  (inflight_inc_slot),
    .status_framing     (status_framing),
    .status_config      (status_config),
    .fft_in_valid       (fft_in_valid),
    .fft_in_first       (fft_in_first),
    .fft_in_phantom     (fft_in_phantom),
    .fft_in_re          (fft_in_re),
    .fft_in_im          (fft_in_im),
    .fft_in_desc        (fft_in_desc)
  );

  srs_ifft u_ifft (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .in_valid        (fft_in_valid),
    .in_first        (fft_in_first),
    .in_phantom      (fft_in_phantom),
    .in_re           (fft_in_re),
    .in_im           (fft_in_im),
    .in_desc         (fft_in_desc),
    .tap_valid       (tap_valid),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_n           (tap_n),
    .tap_re          (tap_re),
    .tap_im          (tap_im),
    .tap_desc        (tap_desc),
    .next_desc_valid (next_desc_valid),
    .next_desc       (next_desc)
  );

  srs_back #(
    .N_ENGINES (N_ENGINES)
  ) u_back (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .tap_valid         (tap_valid),
    .tap_first         (tap_first),
    .tap_last          (tap_last),
    .tap_n             (tap_n),
    .tap_re            (tap_re),
    .tap_im            (tap_im),
    .tap_desc          (tap_desc),
    .next_desc_valid   (next_desc_valid),
    .next_desc         (next_desc),
    .cfg_b_req         (cfg_b_req),
    .cfg_b_addr        (cfg_b_addr),
    .cfg_b_gnt         (cfg_b_gnt),
    .cfg_rdata         (cfg_rdata),
    .busy_mask         (busy_mask),
    .busy_set          (busy_set),
    .busy_set_u0       (busy_set_u0),
    .busy_set_count    (busy_set_count),
    .inflight_dec      (inflight_dec),
    .inflight_dec_slot (inflight_dec_slot),
    .status_lost       (status_lost),
    .chan_req_valid    (chan_req_valid),
    .chan_req_addr     (chan_req_addr),
    .chan_req_ready    (chan_req_ready),
    .chan_rsp_valid    (chan_rsp_valid),
    .chan_rsp_data     (chan_rsp_data),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_ready         (res_ready)
  );

endmodule
