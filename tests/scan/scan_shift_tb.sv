`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam realtime HALF_PERIOD = 5ns;    // 100 MHz shift clock, both domains
  localparam int MARKS = 64;                // one-bit walks, each in a field of this many bits
  localparam int REPORTED = 4;              // mismatches printed for each chain

  // PATTERN LENGTH
  function automatic int chain_length(bit longest);
    int found = CHAIN_LENGTH[0];
    for (int chain = 1; chain < CHAINS; chain++)
      if (longest ? CHAIN_LENGTH[chain] > found : CHAIN_LENGTH[chain] < found)
        found = CHAIN_LENGTH[chain];
    return found;
  endfunction

  localparam int FILL = chain_length(1);
  localparam int PATTERN = FILL + 2 * MARKS + FILL;
  localparam int CYCLES = PATTERN + FILL;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DESIGN
  // Every functional input is left open, so the shift is seen to work with
  // X on the data and reset pins and in every register.
  ancona_lsq dut (
    .clk      (clk),
    .cfg_clk  (cfg_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #HALF_PERIOD begin
    clk = ~clk;
    cfg_clk = ~cfg_clk;
  end

  // STIMULUS
  // An alternating fill, a one walking through zeros, a zero walking
  // through ones, then a pseudo-random stretch. Each chain gets its own
  // random seed, so chains that cross over are told apart.
  bit stimulus [CHAINS][PATTERN];

  task automatic make_stimulus();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 ^ (16'(chain) * 16'h1d0f);
      for (int cycle = 0; cycle < PATTERN; cycle++) begin
        if (cycle < FILL) begin
          stimulus[chain][cycle] = cycle[0];
        end else if (cycle < FILL + MARKS) begin
          stimulus[chain][cycle] = (cycle == FILL);
        end else if (cycle < FILL + 2 * MARKS) begin
          stimulus[chain][cycle] = (cycle != FILL + MARKS);
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          stimulus[chain][cycle] = lfsr[0];
        end
      end
    end
  endtask

  // SHIFT AND COMPARE
  // scan_in changes at the falling edge. After rising edge number edges,
  // scan_out of a chain of LENGTH flops shows the bit driven before edge
  // number edges - LENGTH + 1, inverted where the chain inverts.
  int checked [CHAINS];
  int mismatches [CHAINS];

  task automatic compare(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = CHAIN_LENGTH[chain];
      int index = edges - length;
      logic expected;
      if (length == 0 || index < 0 || index >= PATTERN)
        continue;
      expected = stimulus[chain][index] ^ CHAIN_INVERTS[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] < REPORTED)
          $display("chain %0d: scan_out is %b after %0d edges, expected %b (bit %0d of the pattern)",
                   chain, scan_out[chain], edges, expected, index);
        mismatches[chain]++;
      end
    end
  endtask

  initial begin
    int failed;
    int bits;

    make_stimulus();
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stimulus[chain][0];
    for (int edges = 1; edges <= CYCLES; edges++) begin
      @(posedge clk);
      @(negedge clk);
      compare(edges);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = edges < PATTERN ? stimulus[chain][edges] : 1'b0;
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits += checked[chain];
      if (CHAIN_LENGTH[chain] == 0) begin
        $display("chain %0d: scan_in[%0d] reaches no scan output, so nothing was shifted", chain, chain);
        failed++;
      end else if (mismatches[chain] != 0 || checked[chain] != PATTERN) begin
        $display("chain %0d: %0d of %0d bits wrong, %0d flops", chain, mismatches[chain], checked[chain],
                 CHAIN_LENGTH[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL, %0d of %0d chains wrong", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS, %0d chains, %0d bits through %0d to %0d flops, %0d cycles", CHAINS, bits,
               chain_length(0), FILL, CYCLES);
    end
    $finish;
  end

endmodule
