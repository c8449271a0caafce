// Core-side registers. We keep the control, status, info and sequence-row
// registers here, own the configuration and sine-table memories, and count the
// transforms in flight per configuration slot. A register access from the
// clk_reg side is taken on the rising edge of the synchronised request, waits
// for a free memory cycle where it needs one, and is answered with a level
// acknowledge that falls after the request falls. A request that falls before
// its access is served is dropped without an acknowledge.
module srs_regs #(
  parameter int N_ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        xreq,
  input  logic        x_write,
  input  logic [11:0] x_addr,
  input  logic [31:0] x_wdata,
  output logic        xack,
  output logic [31:0] x_rdata,

  input  logic        cfg_a_req,
  input  logic [6:0]  cfg_a_addr,
  input  logic        cfg_b_req,
  input  logic [6:0]  cfg_b_addr,
  output logic        cfg_a_gnt,
  output logic        cfg_b_gnt,
  output logic [63:0] cfg_rdata,

  input  logic        sine_rd_en,
  input  logic [7:0]  sine_rd_addr,
  output logic [31:0] sine_rd_data,

  input  logic [2:0]  row_sel,
  output logic [47:0] row_data,

  output logic        ctrl_next_slot,
  output logic [7:0]  ctrl_readout_start,
  input  logic        active_slot,

  input  logic        inflight_inc,
  input  logic        inflight_inc_slot,
  input  logic        inflight_dec,
  input  logic        inflight_dec_slot,

  input  logic        status_framing,
  input  logic        status_config,
  input  logic        status_lost
);

  typedef enum logic [1:0] {
    IDLE,
    PEND,
    RDATA,
    ACK
  } state_t;

  // request synchroniser and edge
  logic       req_sync;
  logic [2:0] wake_count;
  logic       req_live;
  logic       req_seen;
  logic       req_rise;

  srs_sync2 u_req_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (xreq),
    .sync_out (req_sync)
  );

  // After a core reset we ignore the request for a few cycles. A request that
  // was acknowledged just before the reset is then still being read on the
  // clk_reg side when we serve it again, and x_rdata must not change under it.
  always_ff @(posedge clk) begin
    if (rst) begin
      wake_count <= 3'd0;
    end else if (wake_count != 3'd7) begin
      wake_count <= wake_count + 3'd1;
    end
  end

  assign req_live = req_sync && wake_count == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_live;
    end
  end

  assign req_rise = req_live & ~req_seen;

  // access capture
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;

  always_ff @(posedge clk) begin
    if (req_rise) begin
      acc_write <= x_write;
      acc_addr  <= x_addr;
      acc_wdata <= x_wdata;
    end
  end

  // address decode
  logic sel_ctrl;
  logic sel_status;
  logic sel_info;
  logic sel_config;
  logic sel_sine;
  logic sel_row;
  logic cfg_low_write;

  assign sel_ctrl      = acc_addr == 12'h000;
  assign sel_status    = acc_addr == 12'h001;
  assign sel_info      = acc_addr == 12'h002;
  assign sel_config    = acc_addr[11:8] == 4'h1;
  assign sel_sine      = acc_addr[11:8] == 4'h2;
  assign sel_row       = acc_addr[11:4] == 8'h30;
  assign cfg_low_write = sel_config & acc_write & ~acc_addr[0];

  // in-flight transforms per slot
  logic [5:0] inflight [2];
  logic [1:0] slot_active;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (rst) begin
        inflight[slot] <= '0;
      end else if (inflight_inc && inflight_inc_slot == slot[0] && !(inflight_dec && inflight_dec_slot == slot[0])) begin
        inflight[slot] <= inflight[slot] + 6'd1;
      end else if (inflight_dec && inflight_dec_slot == slot[0] && !(inflight_inc && inflight_inc_slot == slot[0])) begin
        inflight[slot] <= inflight[slot] - 6'd1;
      end
    end
  end

  assign slot_active[0] = inflight[0] != '0;
  assign slot_active[1] = inflight[1] != '0;

  // access sequencing
  state_t state;
  logic   pending;
  logic   cfg_free;
  logic   cfg_go;
  logic   sine_go;
  logic   macro_go;
  logic   finish_now;
  logic   write_now;

  assign pending  = state == PEND && req_live;
  assign cfg_free = ~cfg_a_req & ~cfg_b_req;

  // A CONFIG write that reaches the memory waits for its slot to drain, so
  // words that the pipeline reads back per transform stay consistent.
  assign cfg_go   = pending & sel_config & ~cfg_low_write & cfg_free & ~(acc_write & slot_active[acc_addr[7]]);
  assign sine_go  = pending & sel_sine & ~sine_rd_en;
  assign macro_go = cfg_go | sine_go;

  assign finish_now = pending & ((~sel_config & ~sel_sine) | cfg_low_write | (macro_go & acc_write));
  assign write_now  = finish_now & acc_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      xack  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_rise) begin
            state <= PEND;
          end
        end
        PEND: begin
          if (!req_live) begin
            state <= IDLE;
          end else if (finish_now) begin
            state <= ACK;
            xack  <= 1'b1;
          end else if (macro_go) begin
            state <= RDATA;
          end
        end
        RDATA: begin
          if (!req_live) begin
            state <= IDLE;
          end else begin
            state <= ACK;
            xack  <= 1'b1;
          end
        end
        default: begin
          if (!req_live) begin
            state <= IDLE;
            xack  <= 1'b0;
          end
        end
      endcase
    end
  end

  // control, status and rows
  logic        next_slot;
  logic [7:0]  readout_start;
  logic [2:0]  status;
  logic [2:0]  status_clear;
  logic [47:0] rows [8];

  assign status_clear = (write_now & sel_status) ? acc_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot     <= 1'b0;
      readout_start <= 8'd0;
      status        <= 3'b000;
    end else begin
      if (write_now && sel_ctrl) begin
        next_slot     <= acc_wdata[0];
        readout_start <= acc_wdata[15:8];
      end
      status <= (status & ~status_clear) | {status_config, status_lost, status_framing};
    end
  end

  always_ff @(posedge clk) begin
    if (write_now && sel_row) begin
      if (acc_addr[0]) begin
        rows[acc_addr[3:1]][47:32] <= acc_wdata[15:0];
      end else begin
        rows[acc_addr[3:1]][31:0] <= acc_wdata;
      end
    end
  end

  assign ctrl_next_slot     = next_slot;
  assign ctrl_readout_start = readout_start;
  assign row_data           = rows[row_sel];

  // configuration memory: client A, then client B, then register access
  logic [31:0] cfg_hold;
  logic        cfg_ce;
  logic        cfg_we;
  logic [6:0]  cfg_addr;
  logic        cfg_clk;

  always_ff @(posedge clk) begin
    if (write_now && cfg_low_write) begin
      cfg_hold <= acc_wdata;
    end
  end

  assign cfg_a_gnt = cfg_a_req;
  assign cfg_b_gnt = cfg_b_req & ~cfg_a_req;
  assign cfg_ce    = (cfg_a_req | cfg_b_req | cfg_go) & ~rst;
  assign cfg_we    = cfg_go & acc_write;

  always_comb begin
    if (cfg_a_req) begin
      cfg_addr = cfg_a_addr;
    end else if (cfg_b_req) begin
      cfg_addr = cfg_b_addr;
    end else begin
      cfg_addr = acc_addr[7:1];
    end
  end

  srs_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_ce | rst),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  srs_ram_128x64 u_cfg_ram (
    .clk   (cfg_clk),
    .ce    (cfg_ce),
    .we    (cfg_we),
    .addr  (cfg_addr),
    .wdata ({acc_wdata, cfg_hold}),
    .rdata (cfg_rdata)
  );

  // sine table: the sequence generator first
  logic       sine_ce;
  logic [7:0] sine_addr;
  logic       sine_clk;

  assign sine_ce   = (sine_rd_en | sine_go) & ~rst;
  assign sine_addr = sine_rd_en ? sine_rd_addr : acc_addr[7:0];

  srs_clock_gate u_sine_gate (
    .clk         (clk),
    .enable      (sine_ce | rst),
    .test_enable (scan_en),
    .gated_clk   (sine_clk)
  );

  srs_ram_256x32 u_sine_ram (
    .clk   (sine_clk),
    .ce    (sine_ce),
    .we    (sine_go & acc_write),
    .addr  (sine_addr),
    .wdata (acc_wdata),
    .rdata (sine_rd_data)
  );

  // read data
  logic [31:0] reg_value;
  logic [31:0] macro_value;
  logic [47:0] row_read;

  assign row_read = rows[acc_addr[3:1]];

  always_comb begin
    reg_value = '0;
    if (sel_ctrl) begin
      reg_value[0]    = next_slot;
      reg_value[15:8] = readout_start;
    end
    if (sel_status) begin
      reg_value[2:0] = status;
    end
    if (sel_info) begin
      reg_value[0]     = active_slot;
      reg_value[11:8]  = 4'(N_ENGINES);
      reg_value[17:16] = slot_active;
    end
    if (sel_row) begin
      reg_value = acc_addr[0] ? {16'd0, row_read[47:32]} : row_read[31:0];
    end
  end

  always_comb begin
    if (sel_sine) begin
      macro_value = sine_rd_data;
    end else if (acc_addr[0]) begin
      macro_value = cfg_rdata[63:32];
    end else begin
      macro_value = cfg_rdata[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (finish_now) begin
      x_rdata <= acc_write ? 32'd0 : reg_value;
    end else if (state == RDATA) begin
      x_rdata <= macro_value;
    end
  end

endmodule
