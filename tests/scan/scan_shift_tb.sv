`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int COMPARED = 96;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // every functional input held low, clocks stopped but scan_clk
  tsu dut (
    .ref_clk      (1'b0),
    .reg_clk      (1'b0),
    .scan_clk     (scan_clk),
    .core_rst_n   (1'b0),
    .reg_rst_n    (1'b0),
    .ref_rst_n    (1'b0),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .desc_valid   (1'b0),
    .desc_carrier (2'b0),
    .desc_data    (128'b0),
    .desc_ready   (),
    .dma_valid    (),
    .dma_cmd      (),
    .dma_ready    (1'b0),
    .disp_valid   (),
    .disp_data    (),
    .disp_ready   (4'b0),
    .disp_rst_n   (),
    .cmpl_valid   (4'b0),
    .cmpl_data    (48'b0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (10'b0),
    .reg_wdata    (32'b0),
    .reg_ack      (),
    .reg_rdata    ()
  );

  // expected_length and expected_invert, traced from the netlist
  integer expected_length [CHAINS];
  integer expected_invert [CHAINS];
  `include "scan_chains.svh"

  always #5 scan_clk = ~scan_clk;

  // one pseudo-random pattern for each chain
  function automatic logic pattern_bit(input int chain, input int cycle);
    logic [31:0] state;
    state = 32'h9e3779b9 * (cycle + 1) ^ (32'h85ebca6b * (chain + 1));
    state = state ^ (state >> 15);
    state = state * 32'h2c1b3c6d;
    return state[17] ^ state[5];
  endfunction

  integer longest;
  integer compared [CHAINS];
  integer mismatches [CHAINS];
  integer unknown [CHAINS];
  integer failures;
  logic expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] > longest) longest = expected_length[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end

    // scan_in changes on the falling edge, scan_out is sampled before the rising one
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
        if (cycle >= expected_length[chain] && compared[chain] < COMPARED) begin
          expected = pattern_bit(chain, cycle - expected_length[chain]) ^ expected_invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != COMPARED || mismatches[chain] != 0 || unknown[chain] != 0) failures++;
      $display("SCAN chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong, %0d unknown", chain,
               expected_length[chain], expected_invert[chain] ? "inverted" : "not inverted",
               compared[chain], mismatches[chain], unknown[chain]);
    end
    if (failures == 0) $display("SCAN PASS: %0d chains shifted", CHAINS);
    else $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
