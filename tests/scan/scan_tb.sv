// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int MARGIN = 96;

  // Find the longest chain
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int SHIFTS = longest_chain() + MARGIN;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  pmon dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b0),
    .train_valid (1'b0),
    .train_sof   (1'b0),
    .train_eof   (1'b0),
    .train_bin   (9'd0),
    .train_data  (96'd0),
    .sum_valid   (),
    .sum_data    (),
    .pclk        (pclk),
    .presetn     (1'b0),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .paddr       (12'd0),
    .pwdata      (32'd0),
    .prdata      (),
    .pready      (),
    .pslverr     (),
    .irq         (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks run at the shift rate and in phase
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) pclk = ~pclk;

  bit pattern [CHAIN_COUNT][SHIFTS];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];
  int flops_checked [CHAIN_COUNT];
  int flops_wrong [CHAIN_COUNT];

  // Compare one flop with the bit it must hold after the last shift
  // A flop at position k holds the bit taken k shifts before the last one,
  // inverted when its row says so, and shows it inverted again on QN.
  function automatic void check_flop(int chain, int position, bit inverted, logic qn);
    logic expected;
    expected = ~(pattern[chain][SHIFTS - 1 - position] ^ inverted);
    flops_checked[chain]++;
    if (qn !== expected) begin
      if (flops_wrong[chain] < 3) begin
        $display("scan: chain %0d position %0d holds %b, expected %b", chain, position, qn, expected);
      end
      flops_wrong[chain]++;
    end
  endfunction

  initial begin
    int failed_chains;

    // Draw a different random pattern for every chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = 1'($urandom);
      end
      first_mismatch[chain] = -1;
    end
    $display("scan: %0d chains, longest %0d flops, %0d shifts of %0d ns", CHAIN_COUNT, longest_chain(), SHIFTS, int'(PERIOD / 1ns));

    // Shift, driving scan_in on the falling edge and reading scan_out before the next
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int taken;
        logic expected;
        taken = shift + 1 - CHAIN_LENGTH[chain];
        if (taken < 0) begin
          continue;
        end
        expected = pattern[chain][taken] ^ SCAN_OUT_INVERTED[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (first_mismatch[chain] < 0) begin
            first_mismatch[chain] = shift + 1;
          end
          mismatches[chain]++;
        end
      end
      if ((shift + 1) % 200 == 0) begin
        $display("scan: %0d shifts done", shift + 1);
      end
    end

    // Check the state of every flop against the recorded order
    `include "scan_flops.svh"

    // Report each chain
    $display("scan: chain  clock     flops  out_bits  out_wrong  flops_wrong  result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit pass;
      string clock;
      clock = CHAIN_ON_PCLK[chain] ? "pclk    " : "clk_core";
      pass = compared[chain] > 0 && mismatches[chain] == 0
          && flops_checked[chain] == CHAIN_LENGTH[chain] && flops_wrong[chain] == 0;
      $display("scan: %5d  %s %6d  %8d  %9d  %11d  %s", chain, clock, CHAIN_LENGTH[chain],
               compared[chain], mismatches[chain], flops_wrong[chain], pass ? "PASS" : "FAIL");
      if (!pass) begin
        failed_chains++;
        if (first_mismatch[chain] >= 0) begin
          $display("scan: chain %0d first differs at scan_out after %0d shifts", chain, first_mismatch[chain]);
        end
      end
    end

    $display("%0d passed, %0d failed", CHAIN_COUNT - failed_chains, failed_chains);
    if (failed_chains > 0) begin
      $error("scan: %0d of %0d chains FAIL", failed_chains, CHAIN_COUNT);
    end else begin
      $display("scan: all %0d chains PASS", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
