// APB and register file bench

module apb_tb;

  localparam int MultiplierCount = 8;

  // Run clk_core at 909 ps and pclk at 10 ns
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  always #454 clk_core = !clk_core;
  always #5000 pclk = !pclk;

  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
  logic rst;

  pmon_sync u_sync_core_reset (
    .clk (clk_core),
    .d   (!rst_core_n),
    .q   (rst)
  );

  // Connect the APB side
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  logic        core_request;
  logic [11:0] core_address;
  logic        core_write;
  logic [31:0] core_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_reset_flag;
  logic        core_reset_acknowledge;
  logic        core_interrupt;

  pmon_apb u_apb (
    .pclk                   (pclk),
    .presetn                (presetn),
    .psel                   (psel),
    .penable                (penable),
    .pwrite                 (pwrite),
    .paddr                  (paddr),
    .pwdata                 (pwdata),
    .prdata                 (prdata),
    .pready                 (pready),
    .pslverr                (pslverr),
    .irq                    (irq),
    .core_request           (core_request),
    .core_address           (core_address),
    .core_write             (core_write),
    .core_write_data        (core_write_data),
    .core_acknowledge       (core_acknowledge),
    .core_read_data         (core_read_data),
    .core_reset_flag        (core_reset_flag),
    .core_reset_acknowledge (core_reset_acknowledge),
    .core_interrupt         (core_interrupt)
  );

  // Connect the core side
  logic        ctrl_enable;
  logic [3:0]  ctrl_window_log2;
  logic        ctrl_result_hold;
  logic        event_record = 1'b0;
  logic        event_frame_error = 1'b0;
  logic        event_overrun = 1'b0;
  logic        event_frame_taken = 1'b0;
  logic        event_saturation = 1'b0;
  logic [63:0] record = 64'd0;
  logic        results_read;
  logic [8:0]  results_address;
  logic        results_valid;
  logic [31:0] results_data;
  logic        shown_buffer;
  logic        results_dropped;

  pmon_regs #(
    .MULTIPLIER_COUNT (MultiplierCount)
  ) u_regs (
    .clk                    (clk_core),
    .rst                    (rst),
    .scan_en                (1'b0),
    .core_request           (core_request),
    .core_address           (core_address),
    .core_write             (core_write),
    .core_write_data        (core_write_data),
    .core_acknowledge       (core_acknowledge),
    .core_read_data         (core_read_data),
    .core_reset_flag        (core_reset_flag),
    .core_reset_acknowledge (core_reset_acknowledge),
    .core_interrupt         (core_interrupt),
    .ctrl_enable            (ctrl_enable),
    .ctrl_window_log2       (ctrl_window_log2),
    .ctrl_result_hold       (ctrl_result_hold),
    .status_busy            (1'b1),
    .status_result_buffer   (shown_buffer),
    .status_accumulating    (1'b0),
    .event_record           (event_record),
    .event_frame_error      (event_frame_error),
    .event_overrun          (event_overrun),
    .event_results_dropped  (results_dropped),
    .event_frame_taken      (event_frame_taken),
    .event_saturation       (event_saturation),
    .record                 (record),
    .results_read           (results_read),
    .results_address        (results_address),
    .results_valid          (results_valid),
    .results_data           (results_data)
  );

  // Write the results buffers as the back end would
  logic        bin_valid = 1'b0;
  logic [8:0]  bin_index = 9'd0;
  logic        bin_last = 1'b0;
  logic [15:0] bin_dgd = 16'd0;
  logic [15:0] bin_pdl = 16'd0;

  pmon_results u_results (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (1'b0),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_last         (bin_last),
    .bin_dgd          (bin_dgd),
    .bin_pdl          (bin_pdl),
    .ctrl_result_hold (ctrl_result_hold),
    .shown_buffer     (shown_buffer),
    .results_dropped  (results_dropped),
    .read_request     (results_read),
    .read_address     (results_address),
    .read_valid       (results_valid),
    .read_data        (results_data)
  );

  // Count checks
  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, want %h", what, got, want);
    end
  endtask

  // Watch the reset acknowledge, which may rise only at an edge where the request was
  // already down. Rising with the request's fall would let the core drop its flag while
  // its synchronized copy of the request can still be high.
  logic acknowledge_before = 1'b0;
  logic request_before = 1'b0;

  always @(posedge pclk) begin
    if (core_reset_acknowledge === 1'b1 && acknowledge_before === 1'b0 && request_before === 1'b1) begin
      failed++;
      $display("FAIL reset acknowledge rose at %0t with the core request up", $time);
    end
    acknowledge_before = core_reset_acknowledge;
    request_before = core_request;
  end

  // Run one APB transfer
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data, output logic error);
    int cycles;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    cycles = 0;
    while (!pready && (cycles < 200)) begin
      @(negedge pclk);
      cycles++;
    end
    if (!pready) begin
      failed++;
      $display("FAIL transfer at %h timed out", address);
    end
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic want_error);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, address, data, unused, error);
    check($sformatf("pslverr of write %h", address), {31'd0, error}, {31'd0, want_error});
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] want, input logic want_error);
    logic [31:0] value;
    logic        error;
    apb_transfer(1'b0, address, 32'd0, value, error);
    check($sformatf("pslverr of read %h", address), {31'd0, error}, {31'd0, want_error});
    if (!want_error) begin
      check($sformatf("read %h", address), value, want);
    end
  endtask

  task automatic wait_flag_clear();
    logic [31:0] value;
    logic        error;
    int          tries;
    tries = 0;
    do begin
      apb_transfer(1'b0, 12'h040, 32'd0, value, error);
      tries++;
    end while (value[1] && (tries < 50));
    check("IN_RESET clears", {31'd0, value[1]}, 32'd0);
  endtask

  typedef enum int {
    RECORD,
    FRAME_ERROR,
    OVERRUN,
    FRAME_TAKEN,
    SATURATION
  } event_t;

  task automatic pulse_core(input event_t which);
    @(negedge clk_core);
    case (which)
      RECORD: event_record = 1'b1;
      FRAME_ERROR: event_frame_error = 1'b1;
      OVERRUN: event_overrun = 1'b1;
      FRAME_TAKEN: event_frame_taken = 1'b1;
      default: event_saturation = 1'b1;
    endcase
    @(negedge clk_core);
    event_record = 1'b0;
    event_frame_error = 1'b0;
    event_overrun = 1'b0;
    event_frame_taken = 1'b0;
    event_saturation = 1'b0;
  endtask

  task automatic write_sweep(input int base);
    for (int k = 0; k < 512; k++) begin
      @(negedge clk_core);
      bin_valid = 1'b1;
      bin_index = 9'(k);
      bin_last = k == 511;
      bin_dgd = 16'(base + k);
      bin_pdl = 16'(base + 3 * k);
    end
    @(negedge clk_core);
    bin_valid = 1'b0;
    bin_last = 1'b0;
  endtask

  localparam logic [31:0] ParamWord = {16'd0, 8'(pmon_slot_pkg::slot_cycles(MultiplierCount)), 8'(MultiplierCount)};

  initial begin
    logic [31:0] value;
    logic        error;

    // Power up with both resets
    $display("power-up");
    #100000;
    rst_core_n = 1'b1;
    #20000;
    presetn = 1'b1;
    #100000;
    apb_read(12'h040, 32'h0000_0001, 1'b0);
    apb_write(12'h040, 32'h0000_0001, 1'b0);
    apb_read(12'h040, 32'h0000_0000, 1'b0);
    check("irq idle", {31'd0, irq}, 32'd0);

    // Read and write plain registers
    $display("registers");
    apb_read(12'h000, 32'd0, 1'b0);
    apb_write(12'h000, 32'h0000_01f1, 1'b0);
    apb_read(12'h000, 32'h0000_01f1, 1'b0);
    check("ctrl outputs", {23'd0, ctrl_result_hold, ctrl_window_log2, 3'd0, ctrl_enable}, 32'h0000_01f1);
    apb_write(12'h000, 32'h0000_0031, 1'b0);
    apb_read(12'h010, ParamWord, 1'b0);
    apb_read(12'h004, 32'h0000_0001, 1'b0);
    apb_read(12'h014, 32'd0, 1'b0);
    apb_read(12'h02c, 32'd0, 1'b0);
    apb_write(12'h100, 32'hffff_ffff, 1'b0);
    apb_read(12'h100, 32'd0, 1'b0);

    // Raise and clear interrupts
    $display("interrupts");
    pulse_core(FRAME_ERROR);
    repeat (4) @(posedge pclk);
    apb_read(12'h008, 32'h0000_0002, 1'b0);
    check("irq masked", {31'd0, irq}, 32'd0);
    apb_write(12'h00c, 32'h0000_0002, 1'b0);
    repeat (5) @(posedge pclk);
    check("irq raised", {31'd0, irq}, 32'd1);
    fork
      begin
        repeat (400) begin
          @(negedge clk_core);
          event_frame_error = 1'b1;
        end
        @(negedge clk_core);
        event_frame_error = 1'b0;
      end
      apb_write(12'h008, 32'h0000_0002, 1'b0);
    join
    apb_read(12'h008, 32'h0000_0002, 1'b0);
    apb_write(12'h008, 32'h0000_000f, 1'b0);
    apb_read(12'h008, 32'h0000_0000, 1'b0);
    repeat (5) @(posedge pclk);
    check("irq cleared", {31'd0, irq}, 32'd0);
    apb_write(12'h00c, 32'h0000_0000, 1'b0);

    // Capture snapshots and counters
    $display("snapshot");
    record = 64'h1234_5678_9abc_def0;
    pulse_core(RECORD);
    pulse_core(FRAME_TAKEN);
    pulse_core(FRAME_TAKEN);
    pulse_core(FRAME_ERROR);
    pulse_core(OVERRUN);
    pulse_core(OVERRUN);
    pulse_core(OVERRUN);
    pulse_core(SATURATION);
    apb_read(12'h018, 32'd0, 1'b0);
    apb_write(12'h014, 32'd0, 1'b0);
    apb_read(12'h018, 32'h9abc_def0, 1'b0);
    apb_read(12'h01c, 32'h1234_5678, 1'b0);
    apb_read(12'h020, 32'd2, 1'b0);
    apb_read(12'h024, 32'h0003_0192, 1'b0);
    apb_read(12'h028, 32'd1, 1'b0);
    record = 64'h0fed_cba9_8765_4321;
    pulse_core(RECORD);
    apb_read(12'h018, 32'h9abc_def0, 1'b0);
    apb_write(12'h014, 32'd0, 1'b0);
    apb_read(12'h018, 32'h8765_4321, 1'b0);
    apb_read(12'h028, 32'd2, 1'b0);
    apb_write(12'h008, 32'h0000_000f, 1'b0);

    // Read the results window and hold it
    $display("results");
    write_sweep(100);
    repeat (4) @(posedge clk_core);
    check("buffer swapped", {31'd0, shown_buffer}, 32'd1);
    apb_read(12'h004, 32'h0000_0003, 1'b0);
    apb_read(12'h800, {16'd100, 16'd100}, 1'b0);
    apb_read(12'h800 + 4 * 300, {16'(100 + 900), 16'(400)}, 1'b0);
    apb_read(12'hffc, {16'(100 + 1533), 16'(611)}, 1'b0);
    apb_write(12'h000, 32'h0000_0100, 1'b0);
    write_sweep(7000);
    repeat (4) @(posedge clk_core);
    check("buffer held", {31'd0, shown_buffer}, 32'd1);
    apb_read(12'h800 + 4 * 300, {16'(100 + 900), 16'(400)}, 1'b0);
    apb_read(12'h008, 32'h0000_0008, 1'b0);
    apb_write(12'h000, 32'h0000_0000, 1'b0);
    write_sweep(20000);
    repeat (4) @(posedge clk_core);
    check("buffer swapped back", {31'd0, shown_buffer}, 32'd0);
    apb_read(12'h800 + 4 * 7, {16'(20000 + 21), 16'(20007)}, 1'b0);
    apb_write(12'h008, 32'h0000_000f, 1'b0);

    // Reset the core for 5 ns between two pclk edges
    $display("short core reset");
    apb_write(12'h000, 32'h0000_0031, 1'b0);
    apb_write(12'h00c, 32'h0000_0001, 1'b0);
    apb_write(12'h040, 32'h0000_0100, 1'b0);
    @(posedge pclk);
    #1000;
    rst_core_n = 1'b0;
    #5000;
    rst_core_n = 1'b1;
    repeat (5) @(posedge pclk);
    apb_transfer(1'b0, 12'h040, 32'd0, value, error);
    check("SEEN after short reset", {31'd0, value[0]}, 32'd1);
    check("irq from SEEN", {31'd0, irq}, 32'd1);
    wait_flag_clear();
    apb_read(12'h000, 32'd0, 1'b0);
    apb_read(12'h00c, 32'd0, 1'b0);
    apb_read(12'h028, 32'd0, 1'b0);
    apb_write(12'h040, 32'h0000_0101, 1'b0);
    apb_read(12'h040, 32'h0000_0100, 1'b0);
    check("irq after clear", {31'd0, irq}, 32'd0);
    apb_write(12'h040, 32'h0000_0000, 1'b0);

    // Refuse core registers while the flag is up
    $display("access during core reset");
    rst_core_n = 1'b0;
    repeat (4) @(posedge pclk);
    apb_read(12'h000, 32'd0, 1'b1);
    apb_write(12'h000, 32'h0000_0001, 1'b1);
    apb_read(12'h040, 32'h0000_0003, 1'b0);
    apb_read(12'h030, 32'd0, 1'b1);
    rst_core_n = 1'b1;
    wait_flag_clear();
    apb_read(12'h000, 32'd0, 1'b0);
    apb_write(12'h040, 32'h0000_0001, 1'b0);

    // Abandon an access by a core reset
    $display("core reset in flight");
    fork
      begin
        apb_transfer(1'b1, 12'h000, 32'h0000_0001, value, error);
      end
      begin
        @(posedge core_request);
        #300;
        rst_core_n = 1'b0;
        #4000;
        rst_core_n = 1'b1;
      end
    join
    check("abandoned access errors", {31'd0, error}, 32'd1);
    wait_flag_clear();
    apb_read(12'h000, 32'd0, 1'b0);
    apb_write(12'h000, 32'h0000_0011, 1'b0);
    apb_read(12'h000, 32'h0000_0011, 1'b0);
    apb_write(12'h040, 32'h0000_0001, 1'b0);

    // Access in the first cycle after the core reset ends
    $display("first access after core reset");
    rst_core_n = 1'b0;
    #6000;
    rst_core_n = 1'b1;
    @(posedge pclk);
    apb_transfer(1'b0, 12'h000, 32'd0, value, error);
    check("first access is refused or reads reset value", {31'd0, error || (value == 32'd0)}, 32'd1);
    wait_flag_clear();
    apb_write(12'h000, 32'h0000_0021, 1'b0);
    apb_write(12'h040, 32'h0000_0001, 1'b0);

    // Reset the APB side alone during an access
    $display("apb reset");
    fork
      begin
        @(negedge pclk);
        psel = 1'b1;
        pwrite = 1'b0;
        paddr = 12'h000;
        @(negedge pclk);
        penable = 1'b1;
        @(posedge core_request);
        @(negedge pclk);
        presetn = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        repeat (5) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    @(posedge pclk);
    apb_read(12'h040, 32'd0, 1'b0);
    apb_read(12'h000, 32'h0000_0021, 1'b0);
    apb_write(12'h000, 32'h0000_0041, 1'b0);
    apb_read(12'h000, 32'h0000_0041, 1'b0);

    // Apply both resets, ending the core reset first
    $display("apb reset while the core flag is up");
    presetn = 1'b0;
    rst_core_n = 1'b0;
    #10000;
    rst_core_n = 1'b1;
    #50000;
    presetn = 1'b1;
    #40000;
    apb_transfer(1'b0, 12'h040, 32'd0, value, error);
    check("SEEN after both resets", {31'd0, value[0]}, 32'd1);
    wait_flag_clear();
    apb_read(12'h000, 32'd0, 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("apb_tb failed");
    end
    $finish;
  end

  initial begin
    #20000000;
    $error("apb_tb timed out");
    $finish;
  end

endmodule
