// Channel store: eight 256x64 memories as two depth banks of four columns.
// A read accepted at edge c reaches the memories at c+1, is registered beside
// them at c+2 and passes the bank multiplexer into the east output flops at
// c+3. Writes from the result writer wait in a queue and take the memory slot of
// any cycle without an accepted read. A write that has waited 16 cycles drops
// chan_req_ready for one cycle, so it cannot be starved by back-to-back reads.
//
// Queue depth: only odd-antenna transforms write, at most 12 pairs each, and
// consecutive odd-antenna transforms are at least 512 cycles apart. With reads
// every cycle a write needs at most 17 cycles, so 12 writes drain in 204 cycles
// and the queue never holds more than one transform's 12 pairs.
module srs_back_chan (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [8:0]   write_entry,
  input  logic [1:0]   write_column,
  input  logic [63:0]  write_data,
  input  logic         write_last,

  output logic         unsent_set,
  output logic [5:0]   unsent_user,

  input  logic         chan_req_valid,
  input  logic [8:0]   chan_req_addr,
  output logic         chan_req_ready,
  output logic         chan_rsp_valid,
  output logic [255:0] chan_rsp_data
);

  localparam int DEPTH = 12;

  // write queue
  logic [8:0]  queue_entry  [DEPTH];
  logic [1:0]  queue_column [DEPTH];
  logic [63:0] queue_data   [DEPTH];
  logic        queue_last   [DEPTH];
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [3:0]  fill;
  logic        pending;

  assign pending = fill != 4'd0;

  // read acceptance and write slot
  logic       ready_q;
  logic       accept;
  logic       issue;
  logic [3:0] waited;
  logic       force_slot;

  // the reset drops ready at once, before the first edge of the reset
  assign chan_req_ready = ready_q && !rst;
  assign accept = chan_req_valid && chan_req_ready;
  assign issue = pending && !accept;
  assign force_slot = pending && accept && waited == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      head           <= '0;
      tail           <= '0;
      fill           <= '0;
      waited         <= '0;
      ready_q        <= 1'b0;
    end else begin
      if (write_valid) begin
        tail <= tail == 4'(DEPTH - 1) ? 4'd0 : tail + 4'd1;
      end
      if (issue) begin
        head <= head == 4'(DEPTH - 1) ? 4'd0 : head + 4'd1;
      end
      fill <= fill + 4'(write_valid) - 4'(issue);
      if (issue || !pending) begin
        waited <= '0;
      end else begin
        waited <= waited + 4'd1;
      end
      ready_q        <= !force_slot;
    end
  end

  // one gated clock per queue entry
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_valid && tail == 4'(k)) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [8:0]  entry_q;
    logic [1:0]  column_q;
    logic [63:0] data_q;
    logic        last_q;

    always_ff @(posedge entry_clk) begin
      entry_q  <= write_entry;
      column_q <= write_column;
      data_q   <= write_data;
      last_q   <= write_last;
    end

    assign queue_entry[k]  = entry_q;
    assign queue_column[k] = column_q;
    assign queue_data[k]   = data_q;
    assign queue_last[k]   = last_q;
  end

  // memory request registers
  logic        read1;
  logic [8:0]  read_addr1;
  logic        write1;
  logic [8:0]  write_entry1;
  logic [1:0]  write_column1;
  logic [63:0] write_data1;
  logic        write_last1;

  logic issue_clk;

  srs_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue || rst),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read1  <= 1'b0;
      write1 <= 1'b0;
    end else begin
      read1  <= accept;
      write1 <= issue;
    end
    read_addr1 <= chan_req_addr;
  end

  always_ff @(posedge issue_clk) begin
    write_entry1  <= queue_entry[head];
    write_column1 <= queue_column[head];
    write_data1   <= queue_data[head];
    write_last1   <= queue_last[head];
  end

  // the last pair of a user is in the memory at this edge
  assign unsent_set  = write1 && write_last1;
  assign unsent_user = write_entry1[8:3];

  // memories, clock-gated by their access enables
  logic [7:0][63:0] memory_rdata;
  logic [7:0]       memory_ce;

  for (genvar m = 0; m < 8; m++) begin : g_memory
    logic gated_clk;

    assign memory_ce[m] = (read1 && read_addr1[8] == 1'(m / 4))
                        || (write1 && write_entry1[8] == 1'(m / 4) && write_column1 == 2'(m % 4));

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (memory_ce[m] || rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    srs_ram_256x64 u_ram (
      .clk   (gated_clk),
      .ce    (memory_ce[m]),
      .we    (write1),
      .addr  (write1 ? write_entry1[7:0] : read_addr1[7:0]),
      .wdata (write_data1),
      .rdata (memory_rdata[m])
    );
  end

  // registered beside the memories, then the bank multiplexer
  logic             read2;
  logic             bank2;
  logic [7:0][63:0] captured;
  logic             read3;
  logic             bank3;

  always_ff @(posedge clk) begin
    if (rst) begin
      read2 <= 1'b0;
      read3 <= 1'b0;
    end else begin
      read2 <= read1;
      read3 <= read2;
    end
    bank2 <= read_addr1[8];
    bank3 <= bank2;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_clk;

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((read2 && bank2 == 1'(b)) || rst),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    logic [3:0][63:0] captured_q;

    always_ff @(posedge bank_clk) begin
      captured_q <= memory_rdata[4*b+3:4*b];
    end

    assign captured[4*b+3:4*b] = captured_q;
  end

  logic output_clk;

  srs_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read3 || rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_rsp_valid <= 1'b0;
    end else begin
      chan_rsp_valid <= read3;
    end
  end

  always_ff @(posedge output_clk) begin
    chan_rsp_data <= bank3 ? captured[7:4] : captured[3:0];
  end

endmodule
