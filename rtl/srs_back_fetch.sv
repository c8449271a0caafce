// Window table prefetch. While the next transform's taps are written into the
// reorder memory we read the start tap of each of its windows through
// configuration client B and derive, per window, whether it is open at the
// first readout tap, whether it wraps and its rank among windows opening at the
// same tap. The fetch buffer is copied into the current table at the first tap
// of the readout; the next descriptor appears only after that tap.
module srs_back_fetch
  import srs_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // segment, antenna and occupancy fields do not change the table
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             next_desc_valid,
  input  desc_t            next_desc,
  input  logic             tap_first,
  input  desc_t            tap_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic             cfg_b_req,
  output logic [6:0]       cfg_b_addr,
  input  logic             cfg_b_gnt,
  input  logic [7:0]       cfg_start,

  output logic [11:0][7:0] cur_start,
  output logic [11:0]      cur_open0,
  output logic [11:0]      cur_wrap,
  output logic [11:0][3:0] cur_rank,
  output logic [11:0]      cur_active,
  output logic [5:0]       cur_length_m1,
  output logic [5:0]       cur_lsig
);

  // fields that decide the table
  typedef struct packed {
    logic       slot;
    logic [5:0] u0;
    logic [3:0] count;
    logic [4:0] wlen;
    logic [7:0] n0;
  } key_t;

  key_t next_key;
  key_t tap_key;
  key_t key;
  logic used;
  logic done;

  // the harness checks that every readout finds its table ready
  /* verilator lint_off UNUSEDSIGNAL */
  logic hit;
  /* verilator lint_on UNUSEDSIGNAL */

  assign hit = done && key == tap_key;

  assign next_key = '{slot: next_desc.slot, u0: next_desc.u0, count: next_desc.count,
                      wlen: next_desc.wlen, n0: next_desc.n0};
  assign tap_key  = '{slot: tap_desc.slot, u0: tap_desc.u0, count: tap_desc.count,
                      wlen: tap_desc.wlen, n0: tap_desc.n0};

  logic [11:0][7:0] buffer_start;
  logic [11:0]      buffer_open0;
  logic [11:0]      buffer_wrap;
  logic [11:0][3:0] buffer_rank;

  logic        fetching;
  logic [3:0]  issued;
  logic [3:0]  returned;
  logic        data_valid;
  logic [3:0]  data_index;
  logic        word_valid;
  logic [3:0]  word_index;
  logic [7:0]  word_start;

  // a new descriptor starts a fetch, except in the cycle of a first tap
  logic start_fetch;
  logic finish;

  assign start_fetch = next_desc_valid && !(used && next_key == key) && !tap_first;
  assign finish = fetching && returned == key.count;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching   <= 1'b0;
      used       <= 1'b0;
      done       <= 1'b0;
      issued     <= '0;
      cfg_b_req  <= 1'b0;
      cfg_b_addr <= '0;
    end else if (start_fetch) begin
      fetching   <= 1'b1;
      used       <= 1'b1;
      done       <= 1'b0;
      issued     <= '0;
      cfg_b_req  <= 1'b1;
      cfg_b_addr <= {next_desc.slot, next_desc.u0};
    end else begin
      // every transform reads its starts again, since software may rewrite
      // them between two groups of the same users
      if (tap_first) begin
        used <= 1'b0;
      end
      if (cfg_b_req && cfg_b_gnt) begin
        issued     <= issued + 4'd1;
        cfg_b_req  <= (issued + 4'd1) < key.count;
        cfg_b_addr <= {key.slot, 6'(key.u0 + 6'(issued) + 6'd1)};
      end
      if (finish) begin
        fetching <= 1'b0;
        done     <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_fetch) begin
      key <= next_key;
    end
  end

  // returned words: register the start tap, then derive the window fields
  always_ff @(posedge clk) begin
    if (rst || start_fetch) begin
      data_valid <= 1'b0;
      word_valid <= 1'b0;
      returned   <= '0;
    end else begin
      data_valid <= cfg_b_req && cfg_b_gnt;
      word_valid <= data_valid;
      returned   <= returned + 4'(word_valid);
    end
    data_index <= issued;
    word_index <= data_index;
    word_start <= cfg_start;
  end

  logic [7:0] offset;
  logic       open0;
  logic       wrap;
  logic [3:0] rank;

  assign offset = key.n0 - word_start;
  assign open0 = offset <= 8'(6'd31 + 6'(key.wlen));
  assign wrap = open0 && (offset != 8'd0);

  always_comb begin
    rank = '0;
    for (int j = 0; j < 12; j++) begin
      if (4'(j) < word_index) begin
        if (open0 ? buffer_open0[j] : (!buffer_open0[j] && buffer_start[j] == word_start)) begin
          rank = rank + 4'd1;
        end
      end
    end
  end

  // one gated clock per buffer entry
  for (genvar j = 0; j < 12; j++) begin : g_entry
    logic entry_clk;

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((word_valid && word_index == 4'(j)) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0] start_q;
    logic       open0_q;
    logic       wrap_q;
    logic [3:0] rank_q;

    always_ff @(posedge entry_clk) begin
      start_q <= word_start;
      open0_q <= open0;
      wrap_q  <= wrap;
      rank_q  <= rank;
    end

    assign buffer_start[j] = start_q;
    assign buffer_open0[j] = open0_q;
    assign buffer_wrap[j]  = wrap_q;
    assign buffer_rank[j]  = rank_q;
  end

  // current table, switched at the first tap of a readout
  logic table_clk;

  srs_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (tap_first || rst),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      cur_active <= '0;
    end else begin
      for (int j = 0; j < 12; j++) begin
        cur_active[j] <= 4'(j) < tap_desc.count;
      end
    end
    cur_start     <= buffer_start;
    cur_open0     <= buffer_open0;
    cur_wrap      <= buffer_wrap;
    cur_rank      <= buffer_rank;
    cur_length_m1 <= 6'd31 + 6'(tap_desc.wlen);
    cur_lsig      <= tap_desc.lsig;
  end

endmodule
