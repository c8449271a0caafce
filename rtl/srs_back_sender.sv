// North result sender and the per-user masks. A user whose last channel pair
// is in the channel store is unsent; the sender takes the lowest unsent user,
// reads its result word from the results memory in a free cycle and holds it on
// the north port until the handshake, which clears the user's unsent and busy
// bits.
module srs_back_sender (
  input  logic        clk,
  input  logic        rst,

  input  logic        unsent_set,
  input  logic [5:0]  unsent_user,
  input  logic        busy_set,
  input  logic [5:0]  busy_set_u0,
  input  logic [3:0]  busy_set_count,
  output logic [63:0] busy_mask,

  output logic        send_req,
  output logic [5:0]  send_user,
  input  logic        send_gnt,
  input  logic [63:0] send_data,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    DATA,
    HOLD,
    SETTLE
  } state_t;

  state_t      state;
  logic [63:0] unsent;
  logic        lowest_valid;
  logic [5:0]  lowest;
  logic        sent;

  assign sent = res_valid && res_ready;

  // lowest unsent user, registered
  always_ff @(posedge clk) begin
    if (rst) begin
      lowest_valid <= 1'b0;
    end else begin
      lowest_valid <= |unsent;
    end
    lowest <= '0;
    for (int u = 63; u >= 0; u--) begin
      if (unsent[u]) begin
        lowest <= 6'(u);
      end
    end
  end

  // masks
  logic [63:0] busy_new;
  logic [63:0] sent_bit;

  // users u0 .. u0+count-1 (mod 64): a run of count ones rotated by u0
  logic [11:0]  run;
  logic [127:0] shifted;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      run[k] = busy_set && 4'(k) < busy_set_count;
    end
  end

  assign shifted  = {116'd0, run} << busy_set_u0;
  assign busy_new = shifted[63:0] | shifted[127:64];

  always_comb begin
    for (int u = 0; u < 64; u++) begin
      sent_bit[u] = sent && send_user == 6'(u);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unsent    <= '0;
      busy_mask <= '0;
    end else begin
      busy_mask <= (busy_mask & ~sent_bit) | busy_new;
      unsent    <= (unsent & ~sent_bit)
                 | (unsent_set ? (64'd1 << unsent_user) : 64'd0);
    end
  end

  // read and hold
  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      send_req  <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (lowest_valid) begin
            state    <= REQUEST;
            send_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (send_gnt) begin
            state    <= DATA;
            send_req <= 1'b0;
          end
        end
        DATA: begin
          state     <= HOLD;
          res_valid <= 1'b1;
        end
        HOLD: begin
          if (res_ready) begin
            state     <= SETTLE;
            res_valid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
    if (state == IDLE) begin
      send_user <= lowest;
    end
    if (state == DATA) begin
      res_data <= send_data;
    end
  end

endmodule
