// Transforms leave the last butterfly of the IFFT in bit-reversed order and are written at
// their tap index into one of two memories, alternating per transform. Once the last tap of
// a real transform is written, its readout runs for 256 cycles in natural order from the
// start tap n0 of its descriptor. Phantom transforms are written but never read.
module srs_ifft_reorder (
  input  logic                clk,
  input  logic                bank_clk [2],
  input  logic                rst,
  input  logic                in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [23:0]  in_re,
  input  logic signed [23:0]  in_im,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                pop,
  input  logic                head_valid,
  input  srs_pkg::desc_t      head_desc,
  input  logic                head_phantom,
  output logic                tap_valid,
  output logic                tap_first,
  output logic                tap_last,
  output logic [7:0]          tap_n,
  output logic signed [19:0]  tap_re,
  output logic signed [19:0]  tap_im,
  output srs_pkg::desc_t      tap_desc,
  output logic                next_desc_valid,
  output srs_pkg::desc_t      next_desc,
  output logic                busy
);

  // array position of the incoming sample; the first 255 after reset belong to no transform
  logic [7:0] position;
  logic [7:0] tap_index;

  always_ff @(posedge clk) begin
    if (rst)
      position <= 8'd1;
    else if (in_valid)
      position <= position + 8'd1;
  end

  for (genvar b = 0; b < 8; b++) begin : g_bitrev
    assign tap_index[b] = position[7-b];
  end

  // transform being written
  logic           write_open;
  logic           write_real;
  logic           write_bank;
  srs_pkg::desc_t write_desc;
  logic           write_now;
  logic           write_to;
  logic           write_done;

  assign pop = in_valid && position == 8'd0;
  assign write_now = pop ? head_valid : in_valid && write_open;
  assign write_to = pop ? !write_bank : write_bank;
  assign write_done = in_valid && position == 8'd255 && write_open;

  logic           write_open_next;
  logic           write_real_next;
  srs_pkg::desc_t write_desc_next;

  always_comb begin
    write_open_next = write_open;
    write_real_next = write_real;
    write_desc_next = write_desc;
    if (pop) begin
      write_open_next = head_valid;
      write_real_next = head_valid && !head_phantom;
      write_desc_next = head_desc;
    end else if (write_done) begin
      write_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_open <= 1'b0;
      write_real <= 1'b0;
      write_bank <= 1'b0;
    end else begin
      write_open <= write_open_next;
      write_real <= write_real_next;
      if (pop)
        write_bank <= !write_bank;
    end
  end

  always_ff @(posedge clk) begin
    write_desc <= write_desc_next;
  end

  // readout sequencer
  logic           read_run;
  logic [7:0]     read_index;
  logic           read_bank;
  srs_pkg::desc_t read_desc;
  logic           read_start;
  logic [7:0]     read_addr;

  assign read_start = write_done && write_real;
  assign read_addr = read_desc.n0 + read_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_run <= 1'b0;
      read_index <= 8'd0;
    end else if (read_start) begin
      read_run <= 1'b1;
      read_index <= 8'd0;
    end else if (read_run) begin
      read_index <= read_index + 8'd1;
      if (read_index == 8'd255)
        read_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_bank <= write_bank;
      read_desc <= write_desc;
    end
  end

  // memory controls
  logic [1:0]  ram_ce;
  logic [1:0]  ram_we;
  logic [7:0]  ram_addr [2];
  logic [39:0] ram_wdata;
  logic [63:0] ram_rdata [2];
  logic [19:0] rounded_re;
  logic [19:0] rounded_im;

  assign rounded_re = in_re[23:4] + 20'(in_re[3]);
  assign rounded_im = in_im[23:4] + 20'(in_im[3]);

  for (genvar m = 0; m < 2; m++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_now && write_to == 1'(m);
    assign read_here = read_run && read_bank == 1'(m);

    always_ff @(posedge clk) begin
      if (rst) begin
        ram_ce[m] <= 1'b0;
        ram_we[m] <= 1'b0;
      end else begin
        ram_ce[m] <= write_here || read_here;
        ram_we[m] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      ram_addr[m] <= write_here ? tap_index : read_addr;
    end

    srs_ram_256x64 u_ram (
      .clk   (bank_clk[m]),
      .ce    (ram_ce[m]),
      .we    (ram_we[m]),
      .addr  (ram_addr[m]),
      .wdata ({24'd0, ram_wdata}),
      .rdata (ram_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    ram_wdata <= {rounded_im, rounded_re};
  end

  // read pipeline: control issued, then memory data
  logic       issue_valid;
  logic       issue_first;
  logic       issue_last;
  logic       issue_bank;
  logic [7:0] issue_n;
  logic       data_valid;
  logic       data_first;
  logic       data_last;
  logic       data_bank;
  logic [7:0] data_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      data_valid <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      issue_valid <= read_run;
      data_valid <= issue_valid;
      tap_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_first <= read_index == 8'd0;
    issue_last <= read_index == 8'd255;
    issue_bank <= read_bank;
    issue_n <= read_addr;
    data_first <= issue_first;
    data_last <= issue_last;
    data_bank <= issue_bank;
    data_n <= issue_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_first <= 1'b0;
      tap_last <= 1'b0;
    end else begin
      tap_first <= data_valid && data_first;
      tap_last <= data_valid && data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      tap_n <= data_n;
      tap_re <= ram_rdata[data_bank][19:0];
      tap_im <= ram_rdata[data_bank][39:20];
    end
    if (data_valid && data_first)
      tap_desc <= read_desc;
  end

  // descriptor of the next readout: the one waiting for its readout, else the one being written
  logic wait_readout;
  logic wait_readout_next;

  assign wait_readout_next = read_start || (wait_readout && !(data_valid && data_first));

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_readout <= 1'b0;
      next_desc_valid <= 1'b0;
    end else begin
      wait_readout <= wait_readout_next;
      next_desc_valid <= wait_readout_next || (write_open_next && write_real_next);
    end
  end

  always_ff @(posedge clk) begin
    if (read_start)
      next_desc <= write_desc;
    else if (!wait_readout_next)
      next_desc <= write_desc_next;
  end

  assign busy = in_valid | read_run | issue_valid | data_valid | ram_ce[0] | ram_ce[1];

endmodule
