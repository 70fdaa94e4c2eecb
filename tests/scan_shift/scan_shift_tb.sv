// Scan shift of a gate-level netlist: every chain shifts a pattern as long as itself, round and round,
// with scan_en and test_mode held as the shift mode says. scan_out is checked on every edge once the
// chain is full, COMPARE bits at least; at the end every flop's QN is checked, so that a break shows
// where it is.
// scan_shift.py sets the parameters and writes scan_shift_dut.svh (instance, chain table, flop probes).
`timescale 1ns/1ps
module scan_shift_tb;

  parameter int CHAINS = 1;
  parameter int WIDTH = 1;
  parameter int MAX_LENGTH = 1;
  parameter int FLOPS = 1;
  parameter int COMPARE = MAX_LENGTH;

  logic shift_clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;

  // Chain table: scan_in and scan_out bits, flops, first probe, inversion from scan_in to scan_out
  int chain_in [CHAINS];
  int chain_out [CHAINS];
  int chain_length [CHAINS];
  int chain_offset [CHAINS];
  bit chain_invert [CHAINS];
  logic [FLOPS-1:0] flop_invert;

  `include "scan_shift_dut.svh"

  logic [MAX_LENGTH-1:0] pattern [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong_edge [CHAINS];
  int edges;
  int length;
  int first_flop;
  logic expected;
  logic [15:0] lfsr;

  initial begin
    // A 16-bit LFSR pattern a chain, each from its own seed, so that crossed chains differ
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hCA5B ^ 16'(chain * 16'h1F3D);
      for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong_edge[chain] = -1;
    end

    // Shift at 10 ns; after edge e the output of a chain of n flops shows the bit driven before edge e - n + 1
    edges = MAX_LENGTH + COMPARE - 1;
    #1;
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain_in[chain]] = pattern[chain][(edge_number - 1) % chain_length[chain]];
      #4 shift_clk = 1'b1;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length[chain];
        if (edge_number >= length) begin
          expected = pattern[chain][(edge_number - length) % length] ^ chain_invert[chain];
          compared[chain]++;
          if (scan_out[chain_out[chain]] !== expected) begin
            wrong[chain]++;
            if (first_wrong_edge[chain] < 0)
              first_wrong_edge[chain] = edge_number;
          end
        end
      end
      #4 shift_clk = 1'b0;
    end

    // Flop k of a chain holds the bit driven before edge (edges - k), inverted by the stages up to it
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length[chain];
      first_flop = -1;
      for (int flop = 0; flop < length; flop++) begin
        expected = pattern[chain][(edges - 1 - flop) % length] ^ flop_invert[chain_offset[chain] + flop];
        if (flop_q[chain_offset[chain] + flop] !== expected && first_flop < 0)
          first_flop = flop;
      end
      if (wrong[chain] == 0 && first_flop < 0)
        $display("CHAIN %0d scan_in[%0d] to scan_out[%0d], %0d flops: PASS, %0d bits compared at scan_out, every flop as expected",
                 chain, chain_in[chain], chain_out[chain], length, compared[chain]);
      else if (first_flop < 0)
        $display("CHAIN %0d scan_in[%0d] to scan_out[%0d], %0d flops: FAIL, %0d of %0d bits wrong at scan_out from edge %0d, every flop as expected",
                 chain, chain_in[chain], chain_out[chain], length, wrong[chain], compared[chain], first_wrong_edge[chain]);
      else
        $display("CHAIN %0d scan_in[%0d] to scan_out[%0d], %0d flops: FAIL, %0d of %0d bits wrong at scan_out, first wrong flop %0d",
                 chain, chain_in[chain], chain_out[chain], length, wrong[chain], compared[chain], first_flop);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
