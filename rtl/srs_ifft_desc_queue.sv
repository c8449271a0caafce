// Two-entry queue of transform descriptors between the IFFT input and the reorder writer
module srs_ifft_desc_queue (
  input  logic           clk,
  input  logic           rst,
  input  logic           push,
  input  srs_pkg::desc_t push_desc,
  input  logic           push_phantom,
  input  logic           pop,
  output logic           head_valid,
  output srs_pkg::desc_t head_desc,
  output logic           head_phantom
);

  srs_pkg::desc_t entry_desc [2];
  logic           entry_phantom [2];
  logic           write_pointer;
  logic           read_pointer;
  logic [1:0]     fill;
  logic           do_pop;

  assign do_pop = pop && fill != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fill <= 2'd0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (do_pop)
        read_pointer <= !read_pointer;
      if (push && !do_pop)
        fill <= fill + 2'd1;
      else if (do_pop && !push)
        fill <= fill - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_desc[write_pointer] <= push_desc;
      entry_phantom[write_pointer] <= push_phantom;
    end
  end

  assign head_valid = fill != 2'd0;
  assign head_desc = entry_desc[read_pointer];
  assign head_phantom = entry_phantom[read_pointer];

endmodule
