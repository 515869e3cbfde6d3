// Four-state reset testbench

`timescale 1ns/1ps

module reset_tb;

  `include "clock_gates.svh"

  localparam realtime CORE_PERIOD = 0.909ns;
  localparam realtime APB_PERIOD = 10ns;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 300;
  localparam int WATCH_CYCLES = 100;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        presetn = 1'b0;
  wire         sum_valid;
  wire  [63:0] sum_data;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  wire  [15:0] scan_out;

  pmon dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .train_valid (1'b0),
    .train_sof   (1'b0),
    .train_eof   (1'b0),
    .train_bin   (9'd0),
    .train_data  (96'd0),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .paddr       (12'd0),
    .pwdata      (32'd0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // The APB clock starts a third of a period late, as it is asynchronous
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #(APB_PERIOD / 3);
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  int control_unknown;
  int data_unknown;
  int core_samples;
  int apb_samples;
  bit watching;

  // Count unknown output bits on each edge of their own clock
  always @(posedge clk_core) begin
    if (watching) begin
      core_samples++;
      control_unknown += $countbits(sum_valid, 1'bx, 1'bz);
      data_unknown += $countbits(sum_data, 1'bx, 1'bz);
    end
  end

  always @(posedge pclk) begin
    if (watching) begin
      apb_samples++;
      control_unknown += $countbits({pready, pslverr, irq}, 1'bx, 1'bz);
      data_unknown += $countbits(prdata, 1'bx, 1'bz);
    end
  end

  initial begin
    string mode;
    logic [GATE_COUNT-1:0] enables;
    bit failed;

    if (!$value$plusargs("gates=%s", mode)) begin
      mode = "idle";
    end
    if (mode == "open") begin
      open_gates();
    end else if (mode != "idle") begin
      $fatal(1, "reset: unknown mode %s", mode);
    end
    $display("reset: clock gates %s, both resets low for %0d pclk cycles", mode, RESET_CYCLES);

    // Show that the run starts unknown
    #(CORE_PERIOD / 4);
    $display("reset: at the start, %0d of 4 control outputs unknown",
             $countbits({sum_valid, pready, pslverr, irq}, 1'bx, 1'bz));

    // Hold both resets for the same time, at least eight cycles of each clock
    repeat (RESET_CYCLES) @(negedge pclk);
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    $display("reset: released at %0t", $time);

    // Run idle, then watch the outputs
    repeat (SETTLE_CYCLES) @(posedge pclk);
    $display("reset: %0d pclk cycles idle, watching the outputs for %0d more", SETTLE_CYCLES, WATCH_CYCLES);
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge pclk);
    watching = 1'b0;

    // Report each output and the gate enables
    $display("reset: sum_valid=%b pready=%b pslverr=%b irq=%b", sum_valid, pready, pslverr, irq);
    $display("reset: sum_data=%h prdata=%h", sum_data, prdata);
    enables = gate_enables();
    for (int gate = 0; gate < GATE_COUNT; gate++) begin
      $display("reset: gate %s enable %b", GATE_NAME[gate], enables[gate]);
    end
    $display("reset: control outputs, %0d unknown bits in %0d core and %0d pclk samples", control_unknown, core_samples, apb_samples);
    $display("reset: data outputs, %0d unknown bits in the same samples", data_unknown);
    $display("reset: gate enables, %0d unknown, %0d open", $countbits(enables, 1'bx, 1'bz), $countbits(enables, 1'b1));

    // The block comes out of reset disabled, so in the idle run every gate must have shut again
    failed = control_unknown > 0 || data_unknown > 0 || $countbits(enables, 1'bx, 1'bz) > 0
        || (mode == "idle" && $countbits(enables, 1'b1) > 0);
    if (failed) begin
      $error("reset: FAIL with clock gates %s", mode);
    end else begin
      $display("reset: PASS with clock gates %s", mode);
    end
    $finish;
  end

endmodule
