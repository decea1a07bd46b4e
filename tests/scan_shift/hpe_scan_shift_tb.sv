// Flushes a random pattern through every scan chain of a layout netlist in shift mode.
`timescale 1ns/1ps
module hpe_scan_shift_tb;
  import hpe_scan_chains_pkg::*;

  localparam int EXTRA = 64;  // bits compared beyond the longest chain

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = CHAIN_LENGTH[chain] > length ? CHAIN_LENGTH[chain] : length;
    end
    return length;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] sample [CYCLES];
  int                failed = 0;

  always #5.0 clock = ~clock;

  hpe dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .in_tvalid      (1'b0),
    .in_tready      (),
    .in_tdata       (256'd0),
    .in_tkeep       (32'd0),
    .in_tlast       (1'b0),
    .in_meta        (64'd0),
    .out_tvalid     (),
    .out_tdata      (),
    .out_tkeep      (),
    .out_tlast      (),
    .out_meta       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (64'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_node_id   (5'd0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The delay and polarity at which a chain's output follows the pattern,
  // for the report of a failing chain.
  function automatic string follows(int chain);
    for (int delay = 1; delay < CYCLES - 16; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit same = 1'b1;
        for (int cycle = delay; cycle < CYCLES && same; cycle++) begin
          same = sample[cycle][chain] === (pattern[cycle - delay][chain] ^ inverted[0]);
        end
        if (same) begin
          return $sformatf("scan_out follows scan_in %0s after %0d cycles", inverted ? "inverted" : "true", delay);
        end
      end
    end
    return "no delay of scan_in fits scan_out";
  endfunction

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge. The sample of
  // cycle n holds the bit that went in on cycle n - length.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pattern[cycle] = CHAINS'($urandom);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      sample[cycle] = scan_out;
      scan_in = pattern[cycle];
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int wrong = 0;
      automatic int unknown = 0;
      automatic int first = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        automatic logic expected = pattern[cycle - length][chain] ^ CHAIN_INVERTS[chain];
        if ($isunknown(sample[cycle][chain])) begin
          unknown++;
        end else if (sample[cycle][chain] !== expected) begin
          wrong++;
        end
        if (sample[cycle][chain] !== expected && first < 0) begin
          first = cycle - length;
        end
      end
      if (wrong == 0 && unknown == 0) begin
        $display("PASS chain %0d: %0d flops, %0d bits compared, scan_out %0s", chain, length, CYCLES - length,
                 CHAIN_INVERTS[chain] ? "inverted" : "true");
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong and %0d unknown from bit %0d, %0s",
                 chain, length, wrong, CYCLES - length, unknown, first, follows(chain));
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
