`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int GATE_CHECKS = 8;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         noc_in_ready;
  wire         noc_out_valid;
  wire         noc_out_last;
  wire         noc_out_first;
  wire [127:0] noc_out_data;
  wire [511:0] ft_out_data;
  wire [31:0]  ft_out_ctrl;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire [31:0]  ring_out_data;

  ksp_slice dut (
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .clk_fab        (clk),
    .rst_fab_n      (1'b1),
    .clk_ring       (clk),
    .rst_ring_n     (1'b1),
    .noc_in_valid   (1'b0),
    .noc_in_ready   (noc_in_ready),
    .noc_in_data    (128'd0),
    .noc_in_first   (1'b0),
    .noc_in_last    (1'b0),
    .noc_out_valid  (noc_out_valid),
    .noc_out_ready  (1'b0),
    .noc_out_data   (noc_out_data),
    .noc_out_first  (noc_out_first),
    .noc_out_last   (noc_out_last),
    .ft_in_data     (512'd0),
    .ft_in_ctrl     (32'd0),
    .ft_out_data    (ft_out_data),
    .ft_out_ctrl    (ft_out_ctrl),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_in_first  (1'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // marker 11101, then 0011 repeated
  function automatic logic pattern(int position);
    if (position < 5) return (5'b10111 >> position) & 1'b1;
    return ((position - 5) % 4) >= 2;
  endfunction

  int first_known [CHAINS];
  int mismatches [CHAINS];
  int gate_errors [CHAINS];
  bit gated_high [CHAINS];
  int cycles;
  bit failed;
  string verdict [2];

  task automatic check_chains(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position;
      logic expected;
      position = edges - chain_length(chain);
      if (first_known[chain] < 0 && scan_out[chain] !== 1'bx) first_known[chain] = edges;
      if (position < 0) continue;
      expected = pattern(position) ^ chain_inverts(chain);
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] < 3)
          $display("chain %0d after %0d edges: scan_out %b, expected %b", chain, edges,
                   scan_out[chain], expected);
        mismatches[chain]++;
      end
    end
  endtask

  // drop scan_en between edges, where the flops hold their values
  task automatic check_gate;
    logic [CHAINS-1:0] held;
    held = scan_out;
    scan_en = 1'b0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (held[chain] === 1'b1) gated_high[chain] = 1'b1;
      if (scan_out[chain] !== 1'b0) gate_errors[chain]++;
    end
    scan_en = 1'b1;
  endtask

  initial begin
    int longest;
    longest = 0;
    verdict[0] = "";
    verdict[1] = ", FAIL";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest) longest = chain_length(chain);
      first_known[chain] = -1;
    end
    cycles = longest + 64;

    // shift
    for (int edges = 1; edges <= cycles; edges++) begin
      scan_in = {CHAINS{pattern(edges - 1)}};
      #5 clk = 1'b1;
      #2;
      if (edges > cycles - GATE_CHECKS) check_gate();
      else #1;
      #1 check_chains(edges);
      #1 clk = 1'b0;
    end

    // functional mode
    scan_en = 1'b0;
    scan_mode = 1'b0;
    repeat (4) begin
      #5 clk = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++)
        if (scan_out[chain] !== 1'b0) gate_errors[chain]++;
      #1 clk = 1'b0;
    end

    // verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit bad;
      bad = first_known[chain] != chain_length(chain) || mismatches[chain] != 0 ||
            gate_errors[chain] != 0 || !gated_high[chain];
      $display("chain %2d length %4d inverts %0d first known after %4d edges, %0d mismatches, %0d gate errors%s",
               chain, chain_length(chain), chain_inverts(chain), first_known[chain], mismatches[chain],
               gate_errors[chain], verdict[bad]);
      if (!gated_high[chain])
        $display("chain %0d never showed a 1 before scan_en fell, so its gate is not proven", chain);
      failed |= bad;
    end
    $display("scan_en checks: %0d shift cycles of %0d chains, %0d gated samples per chain", cycles, CHAINS,
             GATE_CHECKS + 4);
    if (failed) $display("SCAN FLUSH FAIL");
    else $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
