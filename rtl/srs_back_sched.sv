// Window scheduler. Taps arrive in readout order; a window opens at the first
// readout tap when that tap lies inside it (plain or wrapped), otherwise at its
// start tap. Windows opening on the same tap are served in increasing j, each
// taking the lowest free engine, and a window that finds no free engine is lost.
// The opening test and the per-window signal mask are computed one stage ahead
// of the allocation so that the allocation loop stays short.
module srs_back_sched #(
  parameter int N_ENGINES = 4
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            tap_valid,
  input  logic                            tap_first,
  input  logic                            tap_last,
  input  logic [7:0]                      tap_n,
  output logic                            load_tag,

  input  logic [11:0][7:0]                cur_start,
  input  logic [11:0]                     cur_open0,
  input  logic [11:0]                     cur_wrap,
  input  logic [11:0][3:0]                cur_rank,
  input  logic [11:0]                     cur_active,
  input  logic [5:0]                      cur_length_m1,
  input  logic [5:0]                      cur_lsig,

  // engine controls, aligned with the tap in the third stage
  output logic [7:0]                      tap_n3,
  output logic [5:0]                      length_m1_3,
  output logic [5:0]                      lsig3,
  output logic                            signal_mask3,
  output logic                            tag3,
  output logic [N_ENGINES-1:0]            engine_busy3,
  output logic [N_ENGINES-1:0]            engine_start3,
  output logic [N_ENGINES-1:0]            engine_close3,
  output logic [N_ENGINES-1:0][3:0]       engine_index3,
  output logic [N_ENGINES-1:0][7:0]       engine_start_tap,

  output logic [11:0]                     lost3,
  output logic                            lost_tag3
);

  // transform parity, used as the tag of every window job
  logic parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b1;
    end else if (tap_valid && tap_first) begin
      parity <= !parity;
    end
  end

  assign load_tag = !parity;

  // stage 1
  logic       valid1;
  logic       first1;
  logic       last1;
  logic [7:0] n1;
  logic       tag1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= tap_valid;
    end
    first1 <= tap_valid && tap_first;
    last1  <= tap_valid && tap_last;
    n1     <= tap_n;
    tag1   <= tap_first ? !parity : parity;
  end

  // opening test and signal mask
  logic [11:0]                opening1;
  logic [N_ENGINES-1:0][11:0] select1;
  logic [11:0]                signal1;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      opening1[j] = valid1 && cur_active[j]
                  && (cur_open0[j] ? first1 : (n1 == cur_start[j]));
      signal1[j] = cur_active[j] && (8'(n1 - cur_start[j]) < {2'b00, cur_lsig});
    end
    for (int m = 0; m < N_ENGINES; m++) begin
      for (int j = 0; j < 12; j++) begin
        select1[m][j] = opening1[j] && (cur_rank[j] == 4'(m));
      end
    end
  end

  // stage 2
  logic                       valid2;
  logic                       last2;
  logic [7:0]                 n2;
  logic                       tag2;
  logic [5:0]                 length_m1_2;
  logic [5:0]                 lsig2;
  logic [11:0]                opening2;
  logic [N_ENGINES-1:0][11:0] select2;
  logic [11:0]                signal2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2   <= 1'b0;
      opening2 <= '0;
      select2  <= '0;
    end else begin
      valid2   <= valid1;
      opening2 <= opening1;
      select2  <= select1;
    end
    last2       <= last1;
    n2          <= n1;
    tag2        <= tag1;
    length_m1_2 <= cur_length_m1;
    lsig2       <= cur_lsig;
    signal2     <= signal1;
  end

  // allocation: the m-th opener takes the m-th free engine
  logic [N_ENGINES-1:0]       busy;
  logic [N_ENGINES-1:0]       wrap;
  logic [N_ENGINES-1:0][3:0]  index;
  logic [N_ENGINES-1:0][7:0]  start_tap;
  logic [N_ENGINES-1:0]       free;
  logic [N_ENGINES-1:0][11:0] grant;
  logic [N_ENGINES-1:0]       start;
  logic [N_ENGINES-1:0]       close;
  logic [11:0]                assigned;
  logic [N_ENGINES-1:0][3:0]  new_index;
  logic [N_ENGINES-1:0][7:0]  new_start;
  logic [N_ENGINES-1:0]       new_wrap;

  assign free = ~busy;

  always_comb begin
    assigned = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      int rank;
      rank = 0;
      for (int b = 0; b < e; b++) begin
        rank = rank + int'(free[b]);
      end
      grant[e] = free[e] ? select2[rank] : 12'd0;
      start[e] = |grant[e];
      assigned = assigned | grant[e];
      new_index[e] = '0;
      new_start[e] = '0;
      new_wrap[e]  = 1'b0;
      for (int j = 0; j < 12; j++) begin
        if (grant[e][j]) begin
          new_index[e] = new_index[e] | 4'(j);
          new_start[e] = new_start[e] | cur_start[j];
          new_wrap[e]  = new_wrap[e] | cur_wrap[j];
        end
      end
    end
  end

  // a wrapped window closes at the last readout tap, any other after L taps
  always_comb begin
    for (int e = 0; e < N_ENGINES; e++) begin
      close[e] = valid2 && busy[e]
               && (last2 || (!wrap[e] && 8'(n2 - start_tap[e]) == {2'b00, length_m1_2}));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~close) | start;
    end
    for (int e = 0; e < N_ENGINES; e++) begin
      if (start[e]) begin
        index[e]     <= new_index[e];
        start_tap[e] <= new_start[e];
        wrap[e]      <= new_wrap[e];
      end
    end
  end

  assign engine_start_tap = start_tap;

  // stage 3
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_busy3  <= '0;
      engine_start3 <= '0;
      engine_close3 <= '0;
      lost3         <= '0;
    end else begin
      engine_busy3  <= valid2 ? (busy | start) : '0;
      engine_start3 <= start;
      engine_close3 <= close;
      lost3         <= opening2 & ~assigned;
    end
    for (int e = 0; e < N_ENGINES; e++) begin
      engine_index3[e] <= start[e] ? new_index[e] : index[e];
    end
    tap_n3       <= n2;
    length_m1_3  <= length_m1_2;
    lsig3        <= lsig2;
    signal_mask3 <= |signal2;
    tag3         <= tag2;
    lost_tag3    <= tag2;
  end

endmodule
