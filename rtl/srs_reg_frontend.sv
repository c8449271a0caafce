// Register port front end in clk_reg. We take the port's four-phase request
// into our own address, data and write flops and pass it to the core as a level
// request. The core's acknowledge comes back through a synchroniser, and its
// read data is captured on the synchronised acknowledge, after which the port
// is acknowledged and the internal request is dropped. The port acknowledge
// falls only once the core's acknowledge has fallen too, and after a reset of
// this side alone we wait for a low acknowledge before the first request.
module srs_reg_frontend (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xreq,
  output logic        x_write,
  output logic [11:0] x_addr,
  output logic [31:0] x_wdata,
  input  logic        xack,
  input  logic [31:0] x_rdata
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    REQ,
    ACK
  } state_t;

  // port request flop
  logic req_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  // acknowledge synchroniser
  logic ack_sync;

  srs_sync2 u_ack_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (xack),
    .sync_out (ack_sync)
  );

  // The synchroniser reads low while it refills after our reset, so we wait
  // until it has sampled the real acknowledge before trusting a low.
  logic [1:0] settle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 2'd0;
    end else if (settle_count != 2'd3) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // handshake
  state_t state;
  logic   start;
  logic   done;

  assign start = state == IDLE && req_in && !ack_sync;
  assign done  = state == REQ && ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= SETTLE;
      xreq    <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (settle_count == 2'd3 && !ack_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            state <= REQ;
            xreq  <= 1'b1;
          end
        end
        REQ: begin
          if (done) begin
            state   <= ACK;
            xreq    <= 1'b0;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          if (!req_in && !ack_sync) begin
            state   <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // held access and read data
  always_ff @(posedge clk) begin
    if (start) begin
      x_write <= reg_write;
      x_addr  <= reg_addr;
      x_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      reg_rdata <= x_rdata;
    end
  end

endmodule
