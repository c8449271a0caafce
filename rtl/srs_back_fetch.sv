// Window table prefetch. While the next transform's taps are written into the
// reorder memory we read the start tap of each of its windows through
// configuration client B and derive, per window, whether it is open at the
// first readout tap, whether it wraps and its rank among windows opening at the
// same tap. Two fetch buffers alternate, and the one whose descriptor matches
// the transform being read out is copied into the current table at its first tap.
module srs_back_fetch
  import srs_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             next_desc_valid,
  input  desc_t            next_desc,
  input  logic             tap_first,
  input  desc_t            tap_desc,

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

  // fetch buffers
  desc_t            buffer_desc   [2];
  logic             buffer_done   [2];
  logic [11:0][7:0] buffer_start  [2];
  logic [11:0]      buffer_open0  [2];
  logic [11:0]      buffer_wrap   [2];
  logic [11:0][3:0] buffer_rank   [2];
  logic             buffer_used   [2];

  logic        fetching;
  logic        target;
  logic        latest;
  logic [3:0]  issued;
  logic [3:0]  returned;
  logic        data_valid;
  logic [3:0]  data_index;
  logic        word_valid;
  logic [3:0]  word_index;
  logic [7:0]  word_start;

  // start a fetch for every new descriptor
  logic  new_desc;
  logic  start_fetch;
  logic  restart_target;

  assign new_desc = next_desc_valid
                  && !(buffer_used[latest] && next_desc == buffer_desc[latest]);
  assign start_fetch = new_desc && !tap_first;
  assign restart_target = fetching ? target : !latest;

  // request side
  always_ff @(posedge clk) begin
    if (rst) begin
      fetching   <= 1'b0;
      target     <= 1'b0;
      latest     <= 1'b0;
      issued     <= '0;
      cfg_b_req  <= 1'b0;
      cfg_b_addr <= '0;
      buffer_used[0] <= 1'b0;
      buffer_used[1] <= 1'b0;
    end else if (start_fetch) begin
      fetching   <= 1'b1;
      target     <= restart_target;
      latest     <= restart_target;
      issued     <= '0;
      cfg_b_req  <= 1'b1;
      cfg_b_addr <= {next_desc.slot, next_desc.u0};
      buffer_used[restart_target] <= 1'b1;
    end else if (cfg_b_req && cfg_b_gnt) begin
      issued     <= issued + 4'd1;
      cfg_b_req  <= (issued + 4'd1) < buffer_desc[target].count;
      cfg_b_addr <= {buffer_desc[target].slot, 6'(buffer_desc[target].u0 + 6'(issued) + 6'd1)};
    end
    if (!rst && !start_fetch && fetching && returned == buffer_desc[target].count) begin
      fetching <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_fetch) begin
      buffer_desc[restart_target] <= next_desc;
    end
  end

  // returned words: register the start tap, then derive the window fields
  always_ff @(posedge clk) begin
    if (rst || start_fetch) begin
      data_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      data_valid <= cfg_b_req && cfg_b_gnt;
      word_valid <= data_valid;
    end
    data_index <= issued;
    word_index <= data_index;
    word_start <= cfg_start;
  end

  logic [7:0] offset;
  logic [5:0] length_m1;
  logic       open0;
  logic       wrap;
  logic [3:0] rank;

  assign length_m1 = 6'd31 + 6'(buffer_desc[target].wlen);
  assign offset = buffer_desc[target].n0 - word_start;
  assign open0 = offset <= {2'b00, length_m1};
  assign wrap = open0 && (offset != 8'd0);

  always_comb begin
    rank = '0;
    for (int j = 0; j < 12; j++) begin
      if (4'(j) < word_index) begin
        if (open0 ? buffer_open0[target][j]
                  : (!buffer_open0[target][j] && buffer_start[target][j] == word_start)) begin
          rank = rank + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_fetch) begin
      returned <= '0;
    end else if (word_valid) begin
      returned <= returned + 4'd1;
    end
    if (word_valid) begin
      buffer_start[target][word_index] <= word_start;
      buffer_open0[target][word_index] <= open0;
      buffer_wrap[target][word_index]  <= wrap;
      buffer_rank[target][word_index]  <= rank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_done[0] <= 1'b0;
      buffer_done[1] <= 1'b0;
    end else begin
      if (start_fetch) begin
        buffer_done[restart_target] <= 1'b0;
      end
      if (fetching && !start_fetch && returned == buffer_desc[target].count) begin
        buffer_done[target] <= 1'b1;
      end
    end
  end

  // current table, switched at the first tap of a readout
  logic match0;
  logic match1;
  logic pick;

  assign match0 = buffer_used[0] && buffer_done[0] && buffer_desc[0] == tap_desc;
  assign match1 = buffer_used[1] && buffer_done[1] && buffer_desc[1] == tap_desc;
  assign pick = match1 || (!match0 && latest);

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_active <= '0;
    end else if (tap_first) begin
      for (int j = 0; j < 12; j++) begin
        cur_active[j] <= 4'(j) < tap_desc.count;
      end
    end
    if (tap_first) begin
      cur_start     <= buffer_start[pick];
      cur_open0     <= buffer_open0[pick];
      cur_wrap      <= buffer_wrap[pick];
      cur_rank      <= buffer_rank[pick];
      cur_length_m1 <= 6'd31 + 6'(tap_desc.wlen);
      cur_lsig      <= tap_desc.lsig;
    end
  end

endmodule
