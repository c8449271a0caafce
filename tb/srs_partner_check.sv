// Partner word check, bound into every result writer. The writer proof leaves out an
// odd-antenna job whose index has had no even-antenna job since the last reset or scan shift,
// because the patched and the unpatched writer then send different partner words. This check
// fails on such a job.
module srs_partner_check (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,
  input logic       valid8,
  input logic [2:0] ant8,
  input logic [3:0] index8
);

  localparam int WINDOWS = 12;

  // indices whose partner word an even-antenna job has written
  logic [WINDOWS-1:0] written;

  always_ff @(posedge clk) begin
    for (int j = 0; j < WINDOWS; j++) begin
      written[j] <= !rst && ((valid8 && !ant8[0] && index8 == 4'(j)) || (written[j] && !scan_en));
    end
  end

  // counts for the closing line
  longint odd_jobs;
  longint even_jobs;
  longint resets;
  longint misses;
  logic   rst_before;

  initial begin
    odd_jobs = 0;
    even_jobs = 0;
    resets = 0;
    misses = 0;
    rst_before = 1'b0;
  end

  always @(posedge clk) begin
    if (rst && !rst_before) begin
      resets++;
    end
    rst_before <= rst;
    if (!rst && valid8 === 1'b1) begin
      if (ant8[0] === 1'b0) begin
        even_jobs++;
      end else begin
        odd_jobs++;
        if (!(index8 < 4'(WINDOWS) && written[index8] === 1'b1)) begin
          misses++;
          $error("partner check: %0.3f ns: odd-antenna job (antenna %0d, index %0d) with no even-antenna job of its index since the last reset",
                 $realtime, ant8, index8);
        end
      end
    end
  end

  final begin
    $display("PARTNER CHECK %m: %0d odd-antenna jobs, %0d even-antenna jobs, %0d resets, %0d without a partner",
             odd_jobs, even_jobs, resets, misses);
  end

endmodule

bind srs_back_writer srs_partner_check u_partner_check (
  .clk     (clk),
  .rst     (rst),
  .scan_en (scan_en),
  .valid8  (valid8),
  .ant8    (ant8),
  .index8  (index8)
);
