// Shift through every scan chain of the netlist and compare each scan output
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, CHAIN_CLOCK, CHAIN_LENGTH and CHAIN_INVERSIONS, from the chain file
  `include "scan_chains.svh"

  localparam int CHECKED_BITS = 128;
  localparam realtime HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs float: with scan_en high no flop takes its D input.
  nardoo_mcb dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift period, in phase, so one loop serves every chain
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) pclk = ~pclk;

  // Pattern bit of a chain at a shift cycle, from an integer hash
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] mix;
    mix = 32'(cycle) * 32'h9E3779B1 + 32'(chain) * 32'h85EBCA77 + 32'h165667B1;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    return mix[9];
  endfunction

  int longest;
  int errors [CHAINS];
  int cell_errors [CHAINS];
  int first_cell_error [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];
  int failed_chains;

  // Flop at a position of a chain (1 at scan_in), read by name after the last shift
  function automatic void check_cell(int chain, int position, logic value, int cycle);
    logic expected;
    expected = pattern_bit(chain, cycle - position + 1) ^ position[0];
    if (value !== expected) begin
      if (cell_errors[chain] == 0) first_cell_error[chain] = position;
      cell_errors[chain]++;
    end
  endfunction

  `include "scan_cells.svh"

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
      cell_errors[chain] = 0;
      first_cell_error[chain] = -1;
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end

    // After the edge of cycle c the last flop holds the bit that entered at cycle c - length + 1.
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;
        bit_index = cycle - CHAIN_LENGTH[chain] + 1;
        if (bit_index >= 0 && bit_index < CHECKED_BITS) begin
          expected = pattern_bit(chain, bit_index) ^ CHAIN_INVERSIONS[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) first_error[chain] = bit_index;
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle + 1);
      end
    end

    // The chain file's order, flop by flop, holds only if every flop has its own bit now.
    check_cells(longest + CHECKED_BITS - 1);

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] == CHECKED_BITS && cell_errors[chain] == 0) begin
        $display("chain %0d on %s: length %0d, %0d inversions, %0d bits out, every flop in order: PASS", chain,
                 CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], CHAIN_INVERSIONS[chain], checked[chain]);
      end else begin
        failed_chains++;
        $display("chain %0d on %s: length %0d, %0d inversions, %s, %s: FAIL", chain, CHAIN_CLOCK[chain],
                 CHAIN_LENGTH[chain], CHAIN_INVERSIONS[chain],
                 $sformatf("%0d of %0d bits out wrong (first %0d)", errors[chain], checked[chain], first_error[chain]),
                 $sformatf("%0d flops out of order (first at position %0d)", cell_errors[chain],
                           first_cell_error[chain]));
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
