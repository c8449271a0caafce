// Scan shift bench of the stitched netlist, every chain at once with both clocks at 10 ns

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam real PERIOD = 10.0;

  // Ports of the netlist
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  sandbank_srs u_dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(1'b1),
    .rst_reg_n(1'b1),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tdata(32'd0),
    .s_axis_tuser(16'd0),
    .s_axis_tlast(1'b0),
    .chan_req_valid(1'b0),
    .chan_req_ready(),
    .chan_req_addr(9'd0),
    .chan_rsp_valid(),
    .chan_rsp_data(),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .reg_req(1'b0),
    .reg_ack(),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_rdata(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths from the chain report
  int length [CHAINS];
  int margin;
  int longest;
  int flush_cycles;
  int pattern_cycles;
  int total_cycles;

  // Bits shifted in and seen at the outputs, one entry a cycle
  bit stimulus [CHAINS][];
  logic captured [CHAINS][];

  function automatic bit [31:0] xorshift(input bit [31:0] state);
    bit [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // True when the output equals the input delayed by delay cycles and inverted by
  // polarity, over the whole span where a bit of the pattern is due out
  function automatic bit shifts_as(input int chain, input int delay, input bit polarity);
    int first;
    int last;
    first = delay;
    last = flush_cycles + pattern_cycles + delay - 1;
    for (int cycle = first; cycle <= last; cycle++) begin
      if (captured[chain][cycle] !== (stimulus[chain][cycle - delay] ^ polarity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int failures;
    string clock_name;

    // Settings
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan shift: no valid +chain_length_%0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 32;
    end

    // Flush with zeros long enough to clear every flop, then a random pattern, then zeros
    // until the pattern's last bit has left the longest chain. The margin at the end lets a
    // chain longer than its report be measured.
    flush_cycles = longest + margin;
    pattern_cycles = longest + margin;
    total_cycles = flush_cycles + pattern_cycles + longest + margin;

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      stimulus[chain] = new[total_cycles];
      captured[chain] = new[total_cycles];
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < total_cycles; cycle++) begin
        state = xorshift(state);
        stimulus[chain][cycle] = (cycle >= flush_cycles && cycle < flush_cycles + pattern_cycles) ? state[16] : 1'b0;
      end
    end

    // Shift
    // Outputs are sampled and inputs changed with both clocks low, a quarter period
    // away from either edge.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
      #(PERIOD / 4);
      clk_core = 1'b1;
      clk_reg = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
      clk_reg = 1'b0;
    end

    // Verdict per chain
    // Every flop drives the next scan input from QN, so a chain inverts when its length is odd.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit polarity;
      int unknown;
      int mismatches;
      int first_mismatch;
      int found_delay;
      bit found_polarity;

      clock_name = chain < CORE_CHAINS ? "clk_core" : "clk_reg";
      polarity = length[chain][0];
      unknown = 0;
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = length[chain]; cycle < total_cycles; cycle++) begin
        if ($isunknown(captured[chain][cycle])) begin
          unknown++;
        end
        if (captured[chain][cycle] !== (stimulus[chain][cycle - length[chain]] ^ polarity)) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end

      if (mismatches == 0) begin
        $display("scan chain %0d (%s, %0d flops): PASS, %0d bits out as shifted in, %s",
                 chain, clock_name, length[chain], total_cycles - length[chain],
                 polarity ? "inverted" : "not inverted");
        continue;
      end

      failures++;
      found_delay = -1;
      found_polarity = 1'b0;
      for (int delay = 1; delay <= total_cycles - flush_cycles - pattern_cycles && found_delay < 0; delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (found_delay < 0 && shifts_as(chain, delay, inverted[0])) begin
            found_delay = delay;
            found_polarity = inverted[0];
          end
        end
      end
      if (found_delay >= 0) begin
        $display("scan chain %0d (%s, %0d flops): FAIL, shifts through %0d flops %s",
                 chain, clock_name, length[chain], found_delay,
                 found_polarity ? "inverted" : "not inverted");
      end else begin
        $display("scan chain %0d (%s, %0d flops): FAIL, does not shift (%0d of %0d bits wrong, %0d unknown, first at cycle %0d)",
                 chain, clock_name, length[chain], mismatches, total_cycles - length[chain], unknown, first_mismatch);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, total_cycles);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
