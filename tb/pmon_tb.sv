// Manitou-PMON top-level testbench

`timescale 1ns/1ps

module pmon_tb;

  // Map the registers
  localparam logic [11:0] REG_CTRL           = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_INT_STATUS     = 12'h008;
  localparam logic [11:0] REG_INT_ENABLE     = 12'h00C;
  localparam logic [11:0] REG_PARAM          = 12'h010;
  localparam logic [11:0] REG_SNAPSHOT       = 12'h014;
  localparam logic [11:0] REG_SNAP_RECORD_LO = 12'h018;
  localparam logic [11:0] REG_SNAP_RECORD_HI = 12'h01C;
  localparam logic [11:0] REG_SNAP_FRAMES    = 12'h020;
  localparam logic [11:0] REG_SNAP_ERRORS    = 12'h024;
  localparam logic [11:0] REG_SNAP_RECORDS   = 12'h028;
  localparam logic [11:0] REG_CORE_RESET     = 12'h040;
  localparam logic [11:0] REG_RESULTS        = 12'h800;

  // Name the register fields
  localparam logic [31:0] CTRL_ENABLE       = 32'h0000_0001;
  localparam logic [31:0] CTRL_RESULT_HOLD  = 32'h0000_0100;
  localparam logic [31:0] CTRL_MASK         = 32'h0000_01F1;
  localparam logic [31:0] STATUS_BUSY       = 32'h0000_0001;
  localparam logic [31:0] STATUS_BUFFER     = 32'h0000_0002;
  localparam logic [31:0] STATUS_ACCUMULATING = 32'h0000_0004;
  localparam logic [31:0] INT_RECORD        = 32'h0000_0001;
  localparam logic [31:0] INT_FRAME_ERROR   = 32'h0000_0002;
  localparam logic [31:0] INT_OVERRUN       = 32'h0000_0004;
  localparam logic [31:0] INT_DROPPED       = 32'h0000_0008;
  localparam logic [31:0] INT_ALL           = 32'h0000_000F;
  localparam logic [31:0] CORE_SEEN         = 32'h0000_0001;
  localparam logic [31:0] CORE_IN_RESET     = 32'h0000_0002;
  localparam logic [31:0] CORE_IRQ_ENABLE   = 32'h0000_0100;

  // Name the record flags
  localparam logic [63:0] FLAG_FRAME_ERROR  = 64'h0100_0000_0000_0000;
  localparam logic [63:0] FLAG_OVERRUN      = 64'h0200_0000_0000_0000;
  localparam logic [63:0] FLAG_SATURATION   = 64'h0400_0000_0000_0000;
  localparam logic [63:0] FLAG_NO_RESULT    = 64'h0800_0000_0000_0000;

  // Set sizes and limits
  localparam int BINS            = 512;
  localparam int MAX_FRAMES      = 256;
  localparam int FRAME_PERIOD    = 16384;
  localparam int LATENCY_MARGIN  = 200;
  localparam int RECORD_TIMEOUT  = 512 * 12 + 2000;
  localparam int APB_TIMEOUT     = 400;
  localparam int LOG_SIZE        = 256;
  localparam int ERROR_LIMIT     = 100;
  localparam int BEATS_TO_SATURATE = 66000;
  localparam int COUNTED_FRAMES  = 1 << 20;

  // Connect every port
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        train_valid = 1'b0;
  logic        train_sof = 1'b0;
  logic        train_eof = 1'b0;
  logic [8:0]  train_bin = '0;
  logic [95:0] train_data = '0;
  logic        sum_valid;
  logic [63:0] sum_data;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pmon dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .train_valid (train_valid),
    .train_sof   (train_sof),
    .train_eof   (train_eof),
    .train_bin   (train_bin),
    .train_data  (train_data),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Generate the core clock
  real period_ns = 0.909;

  initial begin
    realtime high_time;
    realtime low_time;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;

    // Split the period on the 1 ps grid so that the cycle keeps its exact length. The
    // split is taken again every cycle, because a test may slow the clock for a while.
    forever begin
      high_time = $floor(period_ns * 500.0) / 1000.0;
      low_time = period_ns - high_time;
      #(low_time) clk_core = 1'b1;
      #(high_time) clk_core = 1'b0;
    end
  end

  // Start pclk off the core clock grid
  initial begin
    #3.217;
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  longint cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Count errors
  int errors = 0;
  string test_name = "workload";

  // End with a nonzero exit on failure, so that scripts see it too
  task automatic finish_run();
    if (errors == 0) begin
      $display("test %s passed at %0.1f us", test_name, $realtime / 1000.0);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  task automatic report_error(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic stop_run(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    finish_run();
  endtask

  // Monitor every record
  logic [63:0] record_log [0:LOG_SIZE-1];
  longint      record_cycle [0:LOG_SIZE-1];
  realtime     record_time [0:LOG_SIZE-1];
  int          record_count = 0;
  int          records_since_reset = 0;
  int          records_checked = 0;
  int          reset_low_cycles = 0;
  logic [63:0] held_record = '0;
  logic        record_held = 1'b0;
  logic        outputs_armed = 1'b0;

  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      records_since_reset = 0;
      record_held = 1'b0;
      reset_low_cycles++;

      // Allow the reset synchronizer its own cycles before judging
      if (reset_low_cycles > 4 && sum_valid === 1'b1)
        report_error("sum_valid high during core reset");
    end else begin
      reset_low_cycles = 0;
      if (outputs_armed && $isunknown(sum_valid))
        report_error("sum_valid is unknown");

      if (sum_valid === 1'b1) begin
        record_log[record_count % LOG_SIZE] = sum_data;
        record_cycle[record_count % LOG_SIZE] = cycle;
        record_time[record_count % LOG_SIZE] = $realtime;
        $display("record %0d at cycle %0d: %h", record_count, cycle, sum_data);
        if (sum_data[63:60] !== records_since_reset[3:0])
          report_error($sformatf("record sequence %0d, expected %0d", sum_data[63:60], records_since_reset % 16));
        record_count++;
        records_since_reset++;
        held_record = sum_data;
        record_held = 1'b1;
      end else if (record_held && sum_data !== held_record) begin
        report_error($sformatf("sum_data changed to %h without sum_valid", sum_data));
        held_record = sum_data;
      end
    end
  end

  // Check that APB outputs are known after reset
  always @(posedge pclk) begin
    if (outputs_armed && presetn === 1'b1 && $isunknown({pready, pslverr, irq}))
      report_error($sformatf("APB outputs unknown: pready %b pslverr %b irq %b", pready, pslverr, irq));
  end

  // Load test vectors
  logic [31:0] config_data [0:3];
  logic [95:0] frame_data [0:MAX_FRAMES*BINS-1];
  logic [31:0] cut_data [0:MAX_FRAMES-1];
  logic [31:0] bin_data [0:BINS-1];
  logic [63:0] record_data [0:0];
  string       case_name = "";
  int          case_window_log2 = 0;
  int          case_frames = 1;
  logic [63:0] case_record = '0;

  task automatic load_case(input string name);
    string path;

    path = {"tests/cases/", name, "/"};
    for (int i = 0; i < 4; i++)
      config_data[i] = 32'hDEAD_BEEF;
    for (int i = 0; i < MAX_FRAMES; i++)
      cut_data[i] = 32'h200;
    for (int i = 0; i < BINS; i++)
      bin_data[i] = 32'hDEAD_BEEF;
    record_data[0] = 64'hDEAD_BEEF_DEAD_BEEF;

    $readmemh({path, "config.hex"}, config_data);
    if (config_data[0] === 32'hDEAD_BEEF || config_data[1] === 32'hDEAD_BEEF)
      stop_run({"no configuration in ", path});
    case_window_log2 = int'(config_data[0]);
    case_frames = int'(config_data[1]);
    if (case_window_log2 > 15 || case_frames < 1 || case_frames > MAX_FRAMES || config_data[2] !== config_data[1])
      stop_run($sformatf("case %s: configuration %h %h %h is out of range", name, config_data[0], config_data[1], config_data[2]));

    $readmemh({path, "frames.hex"}, frame_data, 0, case_frames * BINS - 1);
    $readmemh({path, "cuts.hex"}, cut_data, 0, case_frames - 1);
    $readmemh({path, "bins.hex"}, bin_data);
    $readmemh({path, "record.hex"}, record_data);
    if (bin_data[BINS-1] === 32'hDEAD_BEEF || record_data[0] === 64'hDEAD_BEEF_DEAD_BEEF)
      stop_run({"incomplete vectors in ", path});
    case_record = record_data[0];
    case_name = name;
    $display("case %s: window 2^%0d, %0d frames in the file, record %h", name, case_window_log2, case_frames, case_record);
  endtask

  // Drive the training input
  longint last_beat_cycle = 0;
  int     frames_sent = 0;
  logic   stop_traffic = 1'b0;
  logic   sof_next = 1'b0;

  task automatic drive_beat(input logic sof, input logic eof, input logic [8:0] bin, input logic [95:0] data);
    train_valid <= 1'b1;
    train_sof <= sof;
    train_eof <= eof;
    train_bin <= bin;
    train_data <= data;
    last_beat_cycle = cycle;
  endtask

  // Drive noise while idle because a beat counts only with train_valid
  task automatic drive_idle();
    train_valid <= 1'b0;
    train_sof <= 1'($urandom);
    train_eof <= 1'($urandom);
    train_bin <= 9'($urandom);
    train_data <= {$urandom, $urandom, $urandom};
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk_core);
      drive_idle();
    end
  endtask

  task automatic send_frame(input int frame, input int cut);
    for (int bin = 0; bin < BINS; bin++) begin
      @(negedge clk_core);
      if (bin < cut)
        drive_beat(bin == 0, bin == BINS - 1, 9'(bin), frame_data[frame * BINS + bin]);
      else
        drive_idle();
      sof_next = 1'b0;
    end
    frames_sent++;
  endtask

  // Send frames of the loaded case, cycling through the file
  task automatic send_window(input int frame_count, input int gap_mode);
    int gap;

    for (int i = 0; i < frame_count; i++) begin
      send_frame(i % case_frames, int'(cut_data[i % case_frames]));
      gap = (gap_mode == 0) ? 0 : 1 + i % 3;
      if (i < frame_count - 1)
        idle(gap);
    end
    idle(1);
  endtask

  // Stream frame 0 with gap idle cycles after each
  task automatic stream_frames(input int gap);
    while (!stop_traffic) begin
      send_frame(0, BINS);
      sof_next = (gap == 0);
      for (int i = 0; i < gap && !stop_traffic; i++) begin
        @(negedge clk_core);
        drive_idle();
        sof_next = (i == gap - 1);
      end
    end
    sof_next = 1'b0;
    idle(1);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Drive APB transfers
  function automatic string access_name(input logic write);
    return write ? "write" : "read";
  endfunction

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output int waits);
    @(negedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : $urandom;
    @(negedge pclk);
    penable <= 1'b1;
    waits = 0;

    // Sample 1 ns ahead of the rising edge that ends the transfer
    forever begin
      #4;
      if (pready === 1'b1)
        break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        psel <= 1'b0;
        penable <= 1'b0;
        stop_run($sformatf("APB time-out on %s of 0x%03h", access_name(write), address));
      end
      @(negedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    int   waits;

    apb_transfer(1'b0, address, 32'h0, value, error, waits);
    if (error !== 1'b0)
      report_error($sformatf("pslverr on read of 0x%03h", address));
    if ($isunknown(value))
      report_error($sformatf("unknown read data %h at 0x%03h", value, address));
    if (address == REG_CORE_RESET && waits != 0)
      report_error($sformatf("CORE_RESET read took %0d wait states", waits));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    int          waits;

    apb_transfer(1'b1, address, value, unused, error, waits);
    if (error !== 1'b0)
      report_error($sformatf("pslverr on write of 0x%03h", address));
    if (address == REG_CORE_RESET && waits != 0)
      report_error($sformatf("CORE_RESET write took %0d wait states", waits));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string label);
    logic [31:0] value;

    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", label, address, value, expected, mask));
  endtask

  // Expect refusal while the core is in reset
  task automatic reg_refused(input logic write, input logic [11:0] address);
    logic [31:0] value;
    logic        error;
    int          waits;

    apb_transfer(write, address, 32'hFFFF_FFFF, value, error, waits);
    if (error !== 1'b1)
      report_error($sformatf("no pslverr on %s of 0x%03h in core reset", access_name(write), address));
    if (!write && value !== 32'h0)
      report_error($sformatf("read of 0x%03h in core reset returned %h", address, value));
    if (waits != 0)
      report_error($sformatf("%s of 0x%03h in core reset took %0d wait states", access_name(write), address, waits));
  endtask

  task automatic expect_irq(input logic expected, input string label);
    repeat (5) @(posedge pclk);
    if (irq !== expected)
      report_error($sformatf("%s: irq is %b, expected %b", label, irq, expected));
  endtask

  // Watch irq in every pclk cycle of an interval
  logic  irq_watched = 1'b0;
  logic  irq_watch_level = 1'b0;
  string irq_watch_label = "";
  int    irq_watch_cycles = 0;
  int    irq_watch_misses = 0;

  always @(negedge pclk) begin
    if (irq_watched) begin
      irq_watch_cycles++;
      if (irq !== irq_watch_level) begin
        irq_watch_misses++;
        if (irq_watch_misses == 1)
          report_error($sformatf("%s: irq is %b in pclk cycle %0d of the interval, expected %b", irq_watch_label, irq,
                                 irq_watch_cycles, irq_watch_level));
      end
    end
  end

  // Start the watch with the pclk cycle that follows the next rising edge
  task automatic start_irq_watch(input logic level, input string label);
    @(posedge pclk);
    #1;
    irq_watch_level = level;
    irq_watch_label = label;
    irq_watch_cycles = 0;
    irq_watch_misses = 0;
    irq_watched = 1'b1;
  endtask

  task automatic end_irq_watch();
    irq_watched = 1'b0;
    if (irq_watch_misses != 0)
      report_error($sformatf("%s: irq was not %b in %0d of %0d pclk cycles", irq_watch_label, irq_watch_level,
                             irq_watch_misses, irq_watch_cycles));
    else
      $display("%s: irq stayed %b for %0d pclk cycles", irq_watch_label, irq_watch_level, irq_watch_cycles);
  endtask

  task automatic power_up();
    outputs_armed = 1'b0;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    psel <= 1'b0;
    penable <= 1'b0;
    drive_idle();
    repeat (8) @(posedge pclk);
    @(posedge clk_core);
    #0.1 rst_core_n = 1'b1;
    @(posedge pclk);
    #2 presetn = 1'b1;
    wait_core_ready();
    outputs_armed = 1'b1;
    records_checked = record_count;
  endtask

  // Poll CORE_RESET, which may hold off its first access while the APB side leaves reset
  task automatic wait_core_ready();
    logic [31:0] value;
    logic        error;
    int          waits;

    for (int poll = 0; poll < 100; poll++) begin
      apb_transfer(1'b0, REG_CORE_RESET, 32'h0, value, error, waits);
      if (error !== 1'b0 || $isunknown(value))
        report_error($sformatf("CORE_RESET read gave pslverr %b, data %h", error, value));
      if (poll > 0 && waits != 0)
        report_error($sformatf("CORE_RESET read took %0d wait states", waits));
      if ((value & CORE_IN_RESET) == 0)
        return;
    end
    stop_run("CORE_RESET.IN_RESET never cleared");
  endtask

  task automatic clear_seen();
    logic [31:0] value;

    reg_read(REG_CORE_RESET, value);
    reg_write(REG_CORE_RESET, (value & CORE_IRQ_ENABLE) | CORE_SEEN);
    reg_check(REG_CORE_RESET, value & CORE_IRQ_ENABLE, 32'hFFFF_FFFF, "SEEN cleared");
  endtask

  // Score the records
  task automatic wait_records(input int count, input int timeout);
    int waited;

    waited = 0;
    while (record_count < count) begin
      @(negedge clk_core);
      waited++;
      if (waited > timeout)
        stop_run($sformatf("time-out waiting for record %0d after %0d cycles", count - 1, timeout));
    end
  endtask

  task automatic expect_record(input logic [63:0] expected, input string label);
    logic [63:0] record;

    wait_records(records_checked + 1, RECORD_TIMEOUT);
    record = record_log[records_checked % LOG_SIZE];
    records_checked++;
    if (record[59:0] !== expected[59:0])
      report_error($sformatf("%s: record %h, expected %h (sequence aside)", label, record, expected));
  endtask

  task automatic expect_no_record(input int cycles, input string label);
    int records_before;

    records_before = record_count;
    wait_cycles(cycles);
    if (record_count != records_before)
      report_error($sformatf("%s: %0d records appeared", label, record_count - records_before));
    records_checked = record_count;
  endtask

  logic [31:0] words_read [0:BINS-1];

  task automatic check_results(input string label);
    logic [31:0] value;
    int          mismatches;

    mismatches = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      reg_read(REG_RESULTS + 12'(4 * bin), value);
      words_read[bin] = value;
      if (value !== bin_data[bin]) begin
        mismatches++;
        if (mismatches <= 4)
          $display("  bin %0d reads %h, expected %h", bin, value, bin_data[bin]);
      end
    end
    if (mismatches != 0)
      report_error($sformatf("%s: %0d result words differ", label, mismatches));
    else
      $display("%s: result words match", label);
  endtask

  task automatic snapshot(output logic [63:0] record, output logic [31:0] frames, output logic [31:0] frame_errors,
                          output logic [31:0] records);
    reg_write(REG_SNAPSHOT, 32'h0);
    reg_read(REG_SNAP_RECORD_LO, record[31:0]);
    reg_read(REG_SNAP_RECORD_HI, record[63:32]);
    reg_read(REG_SNAP_FRAMES, frames);
    reg_read(REG_SNAP_ERRORS, frame_errors);
    reg_read(REG_SNAP_RECORDS, records);
  endtask

  function automatic int window_ctrl(input int window_log2);
    return int'(CTRL_ENABLE) | (window_log2 << 4);
  endfunction

  // Capture a snapshot with records going on, and check it against the record log
  task automatic snapshot_between_records(input string label);
    logic [63:0] record;
    logic [31:0] frames;
    logic [31:0] frame_errors;
    logic [31:0] records;
    int          count_before;

    count_before = record_count;
    snapshot(record, frames, frame_errors, records);
    if (int'(records) < count_before || int'(records) > record_count)
      report_error($sformatf("%s: SNAP_RECORDS %0d outside %0d to %0d", label, records, count_before, record_count));
    else if (record !== ((records == 0) ? 64'h0 : record_log[(int'(records) - 1) % LOG_SIZE]))
      report_error($sformatf("%s: captured record %h is not record %0d", label, record, int'(records) - 1));
    if (frames < records)
      report_error($sformatf("%s: SNAP_FRAMES %0d below SNAP_RECORDS %0d", label, frames, records));
  endtask

  // Run one window of the loaded case and check its record
  task automatic run_case(input int gap_mode, input logic check_bins, input logic [31:0] extra_ctrl);
    reg_write(REG_CTRL, window_ctrl(case_window_log2) | extra_ctrl);
    send_window(1 << case_window_log2, gap_mode);
    expect_record(case_record, case_name);
    if (check_bins)
      check_results(case_name);
  endtask

  function automatic int slot_cycles(input int multipliers);
    case (multipliers)
      6: return 10;
      7: return 8;
      8: return 7;
      10: return 6;
      12: return 5;
      default: return -1;
    endcase
  endfunction

  // Run the workload at the real frame period
  task automatic run_workload();
    logic [31:0] param;
    int          pair_cycles;
    longint      latency;
    longint      worst_latency;
    longint      window_start;

    power_up();
    load_case("workload");
    reg_read(REG_PARAM, param);
    pair_cycles = int'(param[15:8]);
    $display("FIGURE pair_cycles %0d", pair_cycles);
    if (slot_cycles(int'(param[7:0])) != pair_cycles)
      report_error($sformatf("PARAM %h: %0d multipliers do not give %0d cycles a slot", param, param[7:0], pair_cycles));

    reg_write(REG_INT_ENABLE, INT_RECORD);
    reg_write(REG_CTRL, window_ctrl(case_window_log2));
    if (case_window_log2 != 0)
      report_error($sformatf("workload window is 2^%0d, expected 2^0", case_window_log2));

    worst_latency = 0;
    for (int window = 0; window < 3; window++) begin
      window_start = cycle;
      send_window(1 << case_window_log2, 0);
      expect_record(case_record, $sformatf("workload window %0d", window));
      latency = record_cycle[(records_checked - 1) % LOG_SIZE] - last_beat_cycle;
      $display("window %0d: latency %0d cycles", window, latency);
      if (latency < 512 * pair_cycles || latency > longint'(512 * pair_cycles + LATENCY_MARGIN))
        report_error($sformatf("latency %0d outside %0d to %0d", latency, 512 * pair_cycles, 512 * pair_cycles + LATENCY_MARGIN));
      if (latency > worst_latency)
        worst_latency = latency;
      expect_irq(1'b1, "record interrupt");
      reg_write(REG_INT_STATUS, INT_RECORD);
      expect_irq(1'b0, "record interrupt cleared");
      while (cycle < window_start + longint'(FRAME_PERIOD))
        @(negedge clk_core);
    end
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  // Build a bin close to rank one. H12 and H22 are H11 and H21 times a complex factor of
  // 0.6 to 0.9 in magnitude, plus an offset on H22, so the smaller eigenvalue of H^H H falls
  // near the resolution of the CORDIC. The factor's real part changes sign from bin to bin,
  // which turns the sign of r. Each frame adds its own small term to every component, which
  // leaves low mantissa bits set after the window's sums are normalized.
  function automatic logic [95:0] steep_beat(input int bin, input int frame);
    int          h [0:7];
    int          factor_re;
    int          factor_im;
    logic [95:0] data;

    h[0] = 1500 - 2 * (bin % 50);
    h[1] = (bin % 23) * 9 + 200;
    h[4] = (bin % 37) * 13 - 700;
    h[5] = 900 - (bin % 29) * 17;
    factor_re = (bin % 2 == 1) ? -(600 + (bin % 41) * 7) : 600 + (bin % 41) * 7;
    factor_im = (bin % 19) * 21 - 300;
    h[2] = (factor_re * h[0] - factor_im * h[1] + 512) >>> 10;
    h[3] = (factor_re * h[1] + factor_im * h[0] + 512) >>> 10;
    h[6] = ((factor_re * h[4] - factor_im * h[5] + 512) >>> 10) + bin % 43 - 21;
    h[7] = ((factor_re * h[5] + factor_im * h[4] + 512) >>> 10) + bin % 11 - 5;
    for (int c = 0; c < 8; c++)
      data[12 * c +: 12] = 12'(h[c] + (bin * (c + 3) + frame * (2 * c + 5)) % 17 - 8);
    return data;
  endfunction

  // Fold one result word into a CRC-32 (reflected, polynomial 04C11DB7), low byte first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;

    value = crc ^ word;
    for (int i = 0; i < 32; i++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    return value;
  endfunction

  // Expect the reference model's record and CRC-32 of the 512 result words for a window of
  // 32 frames of steep_beat. scripts/gen_bench_constants.py --check holds them to the model.
  localparam int          STEEP_WINDOW_LOG2 = 5;
  localparam logic [63:0] STEEP_RECORD = 64'h00FF_F488_00CD_4BBD;
  localparam logic [31:0] STEEP_CRC = 32'h3A01_9634;

  task automatic run_steep();
    logic [31:0] word;
    logic [31:0] crc;
    int          infinite;

    $display("case steep: window 2^%0d, bins close to rank one", STEEP_WINDOW_LOG2);
    reg_write(REG_CTRL, window_ctrl(STEEP_WINDOW_LOG2));
    for (int frame = 0; frame < (1 << STEEP_WINDOW_LOG2); frame++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        @(negedge clk_core);
        drive_beat(bin == 0, bin == BINS - 1, 9'(bin), steep_beat(bin, frame));
      end
    end
    idle(1);
    expect_record(STEEP_RECORD, "steep");

    crc = 32'hFFFF_FFFF;
    infinite = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      reg_read(REG_RESULTS + 12'(4 * bin), word);
      words_read[bin] = word;
      crc = crc32_word(crc, word);
      if (word[31:16] == 16'hFFFF)
        infinite++;
    end
    crc = ~crc;
    $display("steep: %0d bins at the infinite PDL code, CRC-32 of the words %h", infinite, crc);
    if (crc !== STEEP_CRC) begin
      report_error($sformatf("steep: CRC-32 of the result words is %h, expected %h", crc, STEEP_CRC));
      for (int bin = 0; bin < 8; bin++)
        $display("  bin %0d reads %h", bin, words_read[bin]);
    end
  endtask

  // Build a frame that is faint but for bins 200 to 202, which are near full scale. Bins 199
  // and 203 shift by 19 and the others by 21 to 24, so only pairs 199 to 202 take a weight
  // and the fit's denominator stays small.
  function automatic logic [95:0] faint_beat(input int bin);
    int          base;
    int          drop;
    logic [95:0] data;

    drop = (bin == 199 || bin == 203) ? 6 : 8 + bin % 4;
    for (int c = 0; c < 8; c++) begin
      base = (bin * (3 * c + 7) + 11 * c) % 2001 - 1000;
      if (bin >= 200 && bin <= 202)
        data[12 * c +: 12] = 12'(2 * base);
      else
        data[12 * c +: 12] = 12'((base >= 0) ? (base >> drop) : -((-base) >> drop));
    end
    return data;
  endfunction

  // Expect the reference model's record and CRC-32 of the result words for one faint frame,
  // held to the model by scripts/gen_bench_constants.py --check
  localparam logic [63:0] FAINT_RECORD = 64'h00FF_F443_FE3A_003D;
  localparam logic [31:0] FAINT_CRC = 32'h702F_95D2;

  task automatic run_faint();
    logic [31:0] word;
    logic [31:0] crc;

    $display("case faint: window 2^0, three bins near full scale");
    reg_write(REG_CTRL, window_ctrl(0));
    for (int bin = 0; bin < BINS; bin++) begin
      @(negedge clk_core);
      drive_beat(bin == 0, bin == BINS - 1, 9'(bin), faint_beat(bin));
    end
    idle(1);
    expect_record(FAINT_RECORD, "faint");

    crc = 32'hFFFF_FFFF;
    for (int bin = 0; bin < BINS; bin++) begin
      reg_read(REG_RESULTS + 12'(4 * bin), word);
      words_read[bin] = word;
      crc = crc32_word(crc, word);
    end
    crc = ~crc;
    $display("faint: CRC-32 of the words %h", crc);
    if (crc !== FAINT_CRC) begin
      report_error($sformatf("faint: CRC-32 of the result words is %h, expected %h", crc, FAINT_CRC));
      for (int bin = 198; bin < 205; bin++)
        $display("  bin %0d reads %h", bin, words_read[bin]);
    end
  endtask

  // Repeat core accesses with clk_core slowed, so that each handshake spans more pclk cycles
  task automatic check_slow_core();
    real         periods [0:5];
    real         saved_period;
    logic [31:0] param;
    logic [31:0] control;
    int          bin;

    periods = '{1.4, 2.1, 2.9, 3.7, 4.6, 5.9};
    saved_period = period_ns;
    reg_read(REG_PARAM, param);
    foreach (periods[i]) begin
      period_ns = periods[i];
      wait_cycles(2);
      $display("core accesses with clk_core at %0.1f ns", period_ns);
      for (int step = 0; step < 4; step++) begin
        control = 32'((i + step) % 16 << 4) | ((step % 2 == 1) ? CTRL_RESULT_HOLD : 32'h0);
        reg_write(REG_CTRL, control);
        reg_check(REG_CTRL, control, 32'hFFFF_FFFF, "CTRL with a slow core clock");
        reg_write(REG_INT_ENABLE, 32'((i * 4 + step) % 15 + 1));
        reg_check(REG_INT_ENABLE, 32'((i * 4 + step) % 15 + 1), 32'hFFFF_FFFF, "INT_ENABLE with a slow core clock");
        reg_check(REG_PARAM, param, 32'hFFFF_FFFF, "PARAM with a slow core clock");
        bin = (i * 97 + step * 61) % BINS;
        reg_check(REG_RESULTS + 12'(4 * bin), bin_data[bin], 32'hFFFF_FFFF, "result word with a slow core clock");
      end
    end
    period_ns = saved_period;
    wait_cycles(2);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_INT_ENABLE, 32'h0);
  endtask

  // Run every case in sequence
  task automatic run_cases();
    string names [0:11];

    names = '{"basic", "window4", "dgd_small", "small_dgd_pdl3", "small_dgd_pdl15", "pdl_sweep", "near_singular",
              "bins01", "common_phase", "dark", "zero_bin", "abort_first"};
    power_up();
    foreach (names[i]) begin
      load_case(names[i]);
      run_case(0, 1'b1, 32'h0);
    end
    check_slow_core();
    run_steep();
    run_faint();
  endtask

  // Hold the core in reset while its traffic goes on, then release it just before a first beat
  task automatic core_reset_during_traffic(input logic check_refusal);
    logic [31:0] value;

    #0.3 rst_core_n = 1'b0;
    $display("core reset asserted at cycle %0d", cycle);

    // Wait for the reset flag on the APB side
    value = 0;
    for (int poll = 0; poll < 50 && (value & CORE_IN_RESET) == 0; poll++)
      reg_read(REG_CORE_RESET, value);
    if ((value & (CORE_IN_RESET | CORE_SEEN)) != (CORE_IN_RESET | CORE_SEEN))
      report_error($sformatf("CORE_RESET reads %h during core reset", value));

    if (check_refusal) begin
      reg_refused(1'b0, REG_CTRL);
      reg_refused(1'b1, REG_CTRL);
      reg_refused(1'b0, REG_INT_STATUS);
      reg_refused(1'b1, REG_SNAPSHOT);
      reg_refused(1'b0, REG_RESULTS + 12'h10);
      reg_refused(1'b0, 12'h100);
      expect_irq(1'b0, "core share of irq in reset");
      reg_write(REG_CORE_RESET, CORE_IRQ_ENABLE);
      reg_check(REG_CORE_RESET, CORE_IRQ_ENABLE | CORE_IN_RESET | CORE_SEEN, 32'hFFFF_FFFF, "CORE_RESET in reset");
      expect_irq(1'b1, "core reset interrupt");
    end

    do
      @(posedge clk_core);
    while (!sof_next);
    #0.1 rst_core_n = 1'b1;
    $display("core reset released at cycle %0d, first beat next", cycle);
  endtask

  task automatic check_core_defaults(input string label);
    logic [63:0] record;
    logic [31:0] frames;
    logic [31:0] frame_errors;
    logic [31:0] records;

    reg_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, {label, ": CTRL"});
    reg_check(REG_INT_ENABLE, 32'h0, 32'hFFFF_FFFF, {label, ": INT_ENABLE"});
    reg_check(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, {label, ": INT_STATUS"});
    snapshot(record, frames, frame_errors, records);
    if (record !== 64'h0 || frames !== 0 || frame_errors !== 0 || records !== 0)
      report_error($sformatf("%s: snapshot %h frames %0d errors %h records %0d", label, record, frames, frame_errors, records));
  endtask

  // Read CORE_RESET until IN_RESET drops, holding it to one value before and another after
  task automatic expect_flag_drop(input logic [31:0] in_reset, input logic [31:0] after, input string label);
    logic [31:0] value;
    int          reads;
    int          misses;

    value = in_reset;
    reads = 0;
    misses = 0;
    while ((value & CORE_IN_RESET) != 0) begin
      if (reads == 100)
        stop_run($sformatf("%s: IN_RESET still set after %0d reads", label, reads));
      reg_read(REG_CORE_RESET, value);
      reads++;
      if ((value & CORE_IN_RESET) != 0 && value !== in_reset) begin
        misses++;
        if (misses == 1)
          report_error($sformatf("%s: CORE_RESET reads %h with IN_RESET set, expected %h", label, value, in_reset));
      end
    end
    if (value !== after)
      report_error($sformatf("%s: CORE_RESET reads %h once IN_RESET dropped, expected %h", label, value, after));
    $display("%s: IN_RESET dropped at read %0d, %0d reads differed", label, reads, misses);
  endtask

  // Clear SEEN from a core reset that has just begun: read CORE_RESET and irq 8 pclk cycles
  // in, write a one to SEEN, and read again 4 pclk cycles after the write
  task automatic clear_seen_in_reset(input string label);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b1)
      report_error($sformatf("%s: irq is %b 8 pclk cycles into the core reset", label, irq));
    reg_check(REG_CORE_RESET, CORE_IRQ_ENABLE | CORE_IN_RESET | CORE_SEEN, 32'hFFFF_FFFF, {label, ": before the clear"});
    reg_write(REG_CORE_RESET, CORE_IRQ_ENABLE | CORE_SEEN);

    // The write returns in the pclk cycle after its access phase, in which irq must be low
    if (irq !== 1'b0)
      report_error($sformatf("%s: irq is %b in the pclk cycle after the clearing write", label, irq));
    start_irq_watch(1'b0, {label, ": irq after SEEN was cleared"});
    repeat (3) @(posedge pclk);
    reg_check(REG_CORE_RESET, CORE_IRQ_ENABLE | CORE_IN_RESET, 32'hFFFF_FFFF, {label, ": 4 pclk cycles after the clear"});
  endtask

  // Start a core reset at bin 100 of a frame, with irq watched low up to that point
  task automatic start_core_reset_mid_frame();
    while (!(train_valid === 1'b1 && train_bin == 9'd100))
      @(negedge clk_core);
    end_irq_watch();
    #0.3 rst_core_n = 1'b0;
    $display("core reset asserted at cycle %0d", cycle);
  endtask

  task automatic release_core_reset(input int pclk_cycles);
    repeat (pclk_cycles) @(posedge pclk);
    @(posedge clk_core);
    #0.1 rst_core_n = 1'b1;
    $display("core reset released at cycle %0d", cycle);
  endtask

  // Clear SEEN in long core resets with frames arriving, and check when it is set again
  task automatic check_seen_in_long_resets();
    logic [31:0] value;
    logic        merged_done;
    int          reads;
    int          misses;

    reg_write(REG_CORE_RESET, CORE_IRQ_ENABLE | CORE_SEEN);
    start_irq_watch(1'b0, "before the long core reset");
    reg_write(REG_CTRL, window_ctrl(0));
    stop_traffic = 1'b0;
    fork
      stream_frames(BINS);
      begin
        // Clear SEEN during a core reset of 60 pclk cycles, with ENABLE set
        $display("SEEN cleared during a core reset of 60 pclk cycles");
        start_core_reset_mid_frame();
        fork
          release_core_reset(60);
          clear_seen_in_reset("long core reset");
        join
        expect_flag_drop(CORE_IRQ_ENABLE | CORE_IN_RESET, CORE_IRQ_ENABLE, "end of the long core reset");

        // Begin a core reset as soon as IN_RESET has read 0, which must set SEEN again
        $display("core reset right after IN_RESET read 0");
        end_irq_watch();
        #0.3 rst_core_n = 1'b0;
        fork
          release_core_reset(20);
          begin
            repeat (8) @(posedge pclk);
            if (irq !== 1'b1)
              report_error($sformatf("irq is %b 8 pclk cycles into a core reset after IN_RESET read 0", irq));
            reg_check(REG_CORE_RESET, CORE_IRQ_ENABLE | CORE_IN_RESET | CORE_SEEN, 32'hFFFF_FFFF,
                      "SEEN set by a core reset after IN_RESET read 0");
          end
        join
        expect_flag_drop(CORE_IRQ_ENABLE | CORE_IN_RESET | CORE_SEEN, CORE_IRQ_ENABLE | CORE_SEEN,
                         "end of the core reset after IN_RESET read 0");
        expect_irq(1'b1, "SEEN interrupt after IN_RESET read 0");
        reg_write(REG_CORE_RESET, CORE_IRQ_ENABLE | CORE_SEEN);
        reg_check(REG_CORE_RESET, CORE_IRQ_ENABLE, 32'hFFFF_FFFF, "SEEN cleared after the reset");
        start_irq_watch(1'b0, "before two merged core resets");

        // Release a long core reset after clearing SEEN, and begin a second one a clk_core
        // cycle later. The core's reset flag is still up then, so the two form one reset. A
        // second reset that begins later may find the flag down and count as one of its own.
        $display("second core reset one clk_core cycle after a long one");
        reg_write(REG_CTRL, window_ctrl(0));
        start_core_reset_mid_frame();
        merged_done = 1'b0;
        fork
          begin
            release_core_reset(40);
            @(posedge clk_core);
            #0.3 rst_core_n = 1'b0;
            $display("second core reset asserted at cycle %0d", cycle);
            release_core_reset(40);
            merged_done = 1'b1;
          end
          begin
            clear_seen_in_reset("first of two merged core resets");
            reads = 0;
            misses = 0;
            while (!merged_done) begin
              reg_read(REG_CORE_RESET, value);
              reads++;
              if (value !== (CORE_IRQ_ENABLE | CORE_IN_RESET)) begin
                misses++;
                if (misses == 1)
                  report_error($sformatf("CORE_RESET reads %h across two merged core resets, expected %h", value,
                                         CORE_IRQ_ENABLE | CORE_IN_RESET));
              end
            end
            $display("%0d reads of CORE_RESET across two merged core resets, %0d differed", reads, misses);
          end
        join
        expect_flag_drop(CORE_IRQ_ENABLE | CORE_IN_RESET, CORE_IRQ_ENABLE, "end of two merged core resets");
        repeat (20) @(posedge pclk);
        end_irq_watch();
        reg_check(REG_CORE_RESET, CORE_IRQ_ENABLE, 32'hFFFF_FFFF, "SEEN after two merged core resets");
        stop_traffic = 1'b1;
      end
    join
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    int          records_before;
    int          probe_waits;
    logic        probe_error;
    logic [31:0] next_value;
    int          next_waits;
    logic        next_error;
    int          sweep_delays [0:1];
    int          closing_offset;

    sweep_delays = '{37, 2501};

    power_up();
    clear_seen();
    load_case("workload");
    reg_write(REG_INT_ENABLE, INT_ALL);
    reg_write(REG_CTRL, window_ctrl(0));

    // Reset in the middle of a frame
    $display("core reset in the middle of a frame");
    stop_traffic = 1'b0;
    fork
      stream_frames(FRAME_PERIOD / 2 - BINS);
      begin
        expect_record(case_record, "record before the reset");
        expect_irq(1'b1, "record interrupt before the reset");
        records_before = record_count;
        while (!(train_valid === 1'b1 && train_bin == 9'd300))
          @(negedge clk_core);
        reg_check(REG_STATUS, STATUS_ACCUMULATING, STATUS_ACCUMULATING | STATUS_BUSY, "STATUS mid-frame");
        core_reset_during_traffic(1'b1);
        wait_core_ready();
        check_core_defaults("after reset mid-frame");
        expect_irq(1'b1, "SEEN interrupt after reset");
        reg_write(REG_CORE_RESET, CORE_IRQ_ENABLE | CORE_SEEN);
        reg_check(REG_CORE_RESET, CORE_IRQ_ENABLE, 32'hFFFF_FFFF, "SEEN cleared");
        expect_irq(1'b0, "SEEN interrupt cleared");
        expect_no_record(RECORD_TIMEOUT, "disabled after reset");
        if (records_before != record_count)
          report_error("a record came from the discarded window");

        // Enable in the middle of a frame, so the next first beat opens the window
        while (!(train_valid === 1'b1 && train_bin == 9'd40))
          @(negedge clk_core);
        reg_write(REG_CTRL, window_ctrl(0));
        stop_traffic = 1'b1;
      end
    join
    idle(BINS);
    send_window(1, 0);
    expect_record(case_record, "first record after reset");

    // Reset in the middle of a sweep, with a core access in flight
    $display("core reset in the middle of a sweep");
    send_window(1, 0);
    wait_cycles(1000);
    reg_check(REG_STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS mid-sweep");
    records_before = record_count;
    fork
      begin
        apb_transfer(1'b0, REG_RESULTS + 12'h20, 32'h0, value, probe_error, probe_waits);
        $display("read in flight across the reset: pslverr %b, data %h after %0d wait states", probe_error,
                 value, probe_waits);

        // Accept the word if the core answered before its reset, else an error
        if (!((probe_error === 1'b1 && value === 32'h0) || (probe_error === 1'b0 && value === bin_data[8])))
          report_error("read in flight across the core reset returned neither its word nor an error");
      end
      begin
        @(posedge pclk);
        while (!(psel === 1'b1 && penable === 1'b1))
          @(posedge pclk);
        #1.3 rst_core_n = 1'b0;
        wait_cycles(20);
        @(posedge clk_core);
        #0.1 rst_core_n = 1'b1;
      end
    join
    wait_core_ready();
    reg_check(REG_CORE_RESET, CORE_SEEN | CORE_IRQ_ENABLE, 32'hFFFF_FFFF, "SEEN after reset mid-sweep");
    check_core_defaults("after reset mid-sweep");
    expect_no_record(RECORD_TIMEOUT, "discarded sweep");
    if (records_before != record_count)
      report_error("a record came from the discarded sweep");
    clear_seen();

    // Reset at two more points of a sweep, then check every result word
    foreach (sweep_delays[i]) begin
      reg_write(REG_CTRL, window_ctrl(0));
      send_window(1, 0);
      expect_record(case_record, "record after reset mid-sweep");
      send_window(1, 0);
      wait_cycles(sweep_delays[i]);
      $display("core reset %0d cycles after the last beat", sweep_delays[i]);
      rst_core_n = 1'b0;
      wait_cycles(6);
      @(posedge clk_core);
      #0.1 rst_core_n = 1'b1;
      wait_core_ready();
      expect_no_record(RECORD_TIMEOUT, "discarded sweep");
      clear_seen();
    end
    reg_write(REG_CTRL, window_ctrl(0));
    send_window(1, 0);
    expect_record(case_record, "record after resets mid-sweep");
    check_results("results after resets mid-sweep");

    // Reset in the first cycles of the fit's closing, then run a window as soon as the core answers
    closing_offset = int'(record_cycle[(records_checked - 1) % LOG_SIZE] - last_beat_cycle) - 58;
    for (int i = 0; i < 4; i++) begin
      send_window(1, 0);
      while (cycle < last_beat_cycle + closing_offset + 3 * i)
        @(negedge clk_core);
      $display("core reset %0d cycles before the record was due", 58 - 3 * i);
      rst_core_n = 1'b0;
      wait_cycles(6);
      @(posedge clk_core);
      #0.1 rst_core_n = 1'b1;
      records_before = record_count;
      value = 32'h0;
      for (int poll = 0; poll < 20 && (value & CORE_SEEN) == 0; poll++)
        reg_read(REG_CORE_RESET, value);
      if ((value & CORE_SEEN) == 0)
        report_error("CORE_RESET.SEEN not set after a reset in the closing");
      wait_core_ready();
      reg_write(REG_CTRL, window_ctrl(0));
      send_window(1, 0);
      expect_record(case_record, "record of the window after a reset in the closing");
      check_results("results after a reset in the closing");
      if (record_count != records_before + 1)
        report_error($sformatf("%0d records after a reset in the closing, expected 1", record_count - records_before));
      clear_seen();
    end

    // Reset the core under a core write in flight, at points across the handshake
    for (int step = 0; step < 16; step++) begin
      fork
        apb_transfer(1'b1, (step % 2 == 0) ? REG_CTRL : REG_INT_ENABLE, 32'h0000_01F1, value, probe_error, probe_waits);
        begin
          @(posedge pclk);
          while (psel !== 1'b1)
            @(posedge pclk);
          #(0.7 + 3.1 * step) rst_core_n = 1'b0;
          wait_cycles(6);
          @(posedge clk_core);
          #0.1 rst_core_n = 1'b1;
        end
      join
      wait_core_ready();
      reg_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, $sformatf("CTRL after a write met a core reset %0.1f ns in", 0.7 + 3.1 * step));
      reg_check(REG_INT_ENABLE, 32'h0, 32'hFFFF_FFFF, "INT_ENABLE after a write met a core reset");
      clear_seen();
    end

    // Reset for 5 ns between two pclk edges
    $display("core reset of 5 ns");
    clear_seen();
    @(posedge pclk);
    #2.5 rst_core_n = 1'b0;
    #5 rst_core_n = 1'b1;
    repeat (4) @(posedge pclk);
    wait_core_ready();
    reg_check(REG_CORE_RESET, CORE_SEEN | CORE_IRQ_ENABLE, 32'hFFFF_FFFF, "SEEN after 5 ns reset");
    expect_irq(1'b1, "SEEN interrupt after 5 ns reset");
    reg_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after 5 ns reset");
    clear_seen();
    expect_irq(1'b0, "SEEN interrupt cleared after 5 ns reset");

    // Start a core read as the reset flag crosses, so that it meets every state of the handshake
    for (int step = 0; step < 8; step++) begin
      fork
        begin
          @(posedge pclk);
          #(0.5 + 1.25 * step) rst_core_n = 1'b0;
          wait_cycles(6);
          @(posedge clk_core);
          #0.1 rst_core_n = 1'b1;
        end
        begin
          @(posedge pclk);
          @(posedge pclk);
          apb_transfer(1'b0, REG_CTRL, 32'h0, value, probe_error, probe_waits);
        end
      join
      $display("psel %0.2f ns after the core reset: pslverr %b, data %h after %0d wait states",
               14.5 - 1.25 * step, probe_error, value, probe_waits);
      if (probe_error !== 1'b1 || value !== 32'h0)
        report_error("read started as the reset flag crossed was not refused");
      wait_core_ready();
      reg_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a read met the reset flag");
      clear_seen();
    end

    // Cut a core read with a 2 ns core reset, then read again at once. The APB side
    // acknowledges the reset flag only once its request is down, so the flag is still
    // up when the second read starts and must refuse it too.
    $display("2 ns core reset under a core read, then a read at once");
    fork
      apb_transfer(1'b0, REG_CTRL, 32'h0, value, probe_error, probe_waits);
      begin
        @(posedge pclk);
        while (psel !== 1'b1)
          @(posedge pclk);
        #0.5 rst_core_n = 1'b0;
        #2 rst_core_n = 1'b1;
      end
    join
    apb_transfer(1'b0, REG_CTRL, 32'h0, next_value, next_error, next_waits);
    $display("cut read: pslverr %b after %0d wait states, next read: pslverr %b after %0d wait states",
             probe_error, probe_waits, next_error, next_waits);
    if (probe_error !== 1'b1 || value !== 32'h0)
      report_error("read cut by a 2 ns core reset was not refused");
    if (next_error !== 1'b1 || next_value !== 32'h0)
      report_error("read right after the cut one was served before the reset flag was acknowledged");
    wait_core_ready();
    reg_check(REG_CORE_RESET, CORE_SEEN, CORE_SEEN | CORE_IN_RESET, "SEEN after a 2 ns reset under a read");
    clear_seen();

    // Clear SEEN while the core is held in reset
    check_seen_in_long_resets();
  endtask

  // Reset the APB side while records keep coming
  task automatic run_reset_apb();
    logic [31:0] value;
    logic        error;
    int          waits;
    int          first_record;
    int          expected_records;

    power_up();
    clear_seen();
    load_case("workload");
    reg_write(REG_INT_ENABLE, INT_RECORD);
    reg_write(REG_CORE_RESET, CORE_IRQ_ENABLE);
    reg_write(REG_CTRL, window_ctrl(0));
    first_record = record_count;
    frames_sent = 0;
    stop_traffic = 1'b0;
    fork
      stream_frames(6144 - BINS);
      begin
        wait_records(first_record + 1, RECORD_TIMEOUT);
        expect_irq(1'b1, "record interrupt");

        // Reset in the middle of a core access and of a frame
        while (!(train_valid === 1'b1 && train_bin == 9'd100))
          @(negedge clk_core);
        $display("APB reset during a CTRL read");
        @(negedge pclk);
        psel <= 1'b1;
        penable <= 1'b0;
        pwrite <= 1'b0;
        paddr <= REG_CTRL;
        @(negedge pclk);
        penable <= 1'b1;
        #4;
        if (pready !== 1'b0)
          report_error("CTRL read completed without wait states, so the reset is not mid-access");
        @(negedge pclk);
        presetn = 1'b0;
        psel <= 1'b0;
        penable <= 1'b0;
        repeat (6) @(posedge pclk);
        if (irq !== 1'b0)
          report_error("irq high during APB reset");
        #2 presetn = 1'b1;
        reg_check(REG_CTRL, window_ctrl(0), 32'hFFFF_FFFF, "CTRL read first after APB reset");
        reg_check(REG_CORE_RESET, 32'h0, 32'hFFFF_FFFF, "CORE_RESET after APB reset");
        reg_check(REG_INT_ENABLE, INT_RECORD, 32'hFFFF_FFFF, "INT_ENABLE after APB reset");
        expect_irq(1'b1, "record interrupt after APB reset");

        // Reset between accesses, then a write first
        wait_records(record_count + 1, RECORD_TIMEOUT);
        while (!(train_valid === 1'b1 && train_bin == 9'd400))
          @(negedge clk_core);
        $display("APB reset between accesses");
        #0.7 presetn = 1'b0;
        repeat (5) @(posedge pclk);
        #2 presetn = 1'b1;
        reg_write(REG_INT_ENABLE, INT_RECORD | INT_OVERRUN);
        reg_check(REG_INT_ENABLE, INT_RECORD | INT_OVERRUN, 32'hFFFF_FFFF, "INT_ENABLE written first after APB reset");
        reg_check(REG_CTRL, window_ctrl(0), 32'hFFFF_FFFF, "CTRL after second APB reset");

        // Reset again, then CORE_RESET first
        $display("APB reset, then CORE_RESET in the first cycle");
        @(negedge pclk);
        presetn = 1'b0;
        repeat (5) @(posedge pclk);
        #2 presetn = 1'b1;
        apb_transfer(1'b0, REG_CORE_RESET, 32'h0, value, error, waits);
        if (error !== 1'b0 || value !== 32'h0)
          report_error($sformatf("CORE_RESET read first after APB reset gave pslverr %b, data %h", error, value));

        // Write and read back while frames and records go on
        $display("register writes under traffic");
        for (int step = 0; step < 12; step++) begin
          reg_write(REG_INT_ENABLE, 32'((step * 7 + 1) % 16));
          reg_check(REG_INT_ENABLE, 32'((step * 7 + 1) % 16), 32'hFFFF_FFFF, "INT_ENABLE under traffic");
          reg_write(REG_CORE_RESET, (step % 2 == 0) ? CORE_IRQ_ENABLE : 32'h0);
          reg_check(REG_CORE_RESET, (step % 2 == 0) ? CORE_IRQ_ENABLE : 32'h0, 32'hFFFF_FFFF, "CORE_RESET under traffic");
          reg_check(REG_CTRL, window_ctrl(0), 32'hFFFF_FFFF, "CTRL under traffic");
          snapshot_between_records("snapshot under traffic");
        end
        reg_write(REG_INT_ENABLE, INT_RECORD);
        wait_records(record_count + 2, 2 * 6144 + RECORD_TIMEOUT);
        stop_traffic = 1'b1;
      end
    join
    expected_records = frames_sent;
    wait_records(first_record + expected_records, RECORD_TIMEOUT);
    for (int i = first_record; i < first_record + expected_records; i++) begin
      if (record_log[i % LOG_SIZE][59:0] !== case_record[59:0])
        report_error($sformatf("record %0d is %h, expected %h", i, record_log[i % LOG_SIZE], case_record));
    end
    expect_no_record(RECORD_TIMEOUT, "after the last frame");
    $display("%0d frames gave %0d records", frames_sent, record_count - first_record);
    if (record_count - first_record != frames_sent)
      report_error("records lost across the APB resets");
  endtask

  // Send each kind of malformed frame
  task automatic send_malformed(input int kind);
    int bin;

    case (kind)
      // Drop train_valid once, then send the rest
      0: begin
        for (bin = 0; bin < BINS; bin++) begin
          @(negedge clk_core);
          if (bin == 300)
            drive_idle();
          else
            drive_beat(bin == 0, bin == BINS - 1, 9'(bin), frame_data[bin]);
        end
      end
      // Skip bin 200
      1: begin
        for (bin = 0; bin < BINS; bin++) begin
          if (bin == 200)
            continue;
          @(negedge clk_core);
          drive_beat(bin == 0, bin == BINS - 1, 9'(bin), frame_data[bin]);
        end
      end
      // Raise eof early on bin 100, then send the rest
      2: begin
        for (bin = 0; bin < BINS; bin++) begin
          @(negedge clk_core);
          drive_beat(bin == 0, bin == 100 || bin == BINS - 1, 9'(bin), frame_data[bin]);
        end
      end
      // Leave eof low on bin 511
      3: begin
        for (bin = 0; bin < BINS; bin++) begin
          @(negedge clk_core);
          drive_beat(bin == 0, 1'b0, 9'(bin), frame_data[bin]);
        end
      end
      // Open a whole frame with a second sof at bin 256
      4: begin
        for (bin = 0; bin < 256; bin++) begin
          @(negedge clk_core);
          drive_beat(bin == 0, 1'b0, 9'(bin), frame_data[bin]);
        end
        for (bin = 0; bin < BINS; bin++) begin
          @(negedge clk_core);
          drive_beat(bin == 0, bin == BINS - 1, 9'(bin), frame_data[bin]);
        end
      end
      // Start on bin 5, then send the rest
      5: begin
        for (bin = 5; bin < BINS; bin++) begin
          @(negedge clk_core);
          drive_beat(bin == 5, bin == BINS - 1, 9'(bin), frame_data[bin]);
        end
      end
      // Raise eof on the first beat, then send the rest
      default: begin
        for (bin = 0; bin < BINS; bin++) begin
          @(negedge clk_core);
          drive_beat(bin == 0, bin == 0 || bin == BINS - 1, 9'(bin), frame_data[bin]);
        end
      end
    endcase
    idle(1);
  endtask

  // Send a frame cut after kept beats, by a second sof or by a gap, then frame 0 whole
  task automatic send_cut_pair(input int kept, input logic by_sof);
    for (int bin = 0; bin <= kept; bin++) begin
      @(negedge clk_core);

      // Take the cut frame's data from other bins, so that its sums are not a multiple of the whole frame's
      if (bin < kept || by_sof)
        drive_beat(bin == 0, 1'b0, 9'(bin), frame_data[bin + 100]);
      else
        drive_idle();
    end
    if (!by_sof)
      idle(16);
    send_frame(0, BINS);
    idle(1);
  endtask

  // Send a window of four frames cut by a gap after a few beats each. With one gap cycle
  // a bin comes back while its previous sum is still on its way to the bank.
  task automatic send_short_window(input int beats, input int gap);
    for (int frame = 0; frame < 4; frame++) begin
      for (int bin = 0; bin < beats; bin++) begin
        @(negedge clk_core);
        drive_beat(bin == 0, 1'b0, 9'(bin), steep_beat(bin + 7 * frame, frame));
      end
      idle(gap);
    end
  endtask

  task automatic compare_short_frames(input int beats, input int lead);
    logic [63:0] spread_record;
    logic [31:0] spread_words [0:3];
    logic [31:0] word;
    int          records_before;

    $display("four frames of %0d beats, one gap cycle apart, %0d cycles of lead", beats, lead);
    reg_write(REG_CTRL, window_ctrl(2));
    records_before = record_count;
    send_short_window(beats, 9);
    wait_records(records_before + 1, RECORD_TIMEOUT);
    spread_record = record_log[records_before % LOG_SIZE];
    for (int bin = 0; bin < 4; bin++)
      reg_read(REG_RESULTS + 12'(4 * bin), spread_words[bin]);
    if ((spread_record & (FLAG_FRAME_ERROR | FLAG_NO_RESULT)) !== FLAG_FRAME_ERROR && beats > 1)
      report_error($sformatf("spread short frames: record %h, expected a result and the frame-error flag", spread_record));

    records_before = record_count;
    idle(lead);
    send_short_window(beats, 1);
    wait_records(records_before + 1, RECORD_TIMEOUT);
    if (record_log[records_before % LOG_SIZE][59:0] !== spread_record[59:0])
      report_error($sformatf("%0d-beat frames one gap apart: record %h, spread out %h", beats,
                             record_log[records_before % LOG_SIZE], spread_record));
    for (int bin = 0; bin < 4; bin++) begin
      reg_read(REG_RESULTS + 12'(4 * bin), word);
      if (word !== spread_words[bin])
        report_error($sformatf("%0d-beat frames one gap apart: bin %0d reads %h, spread out %h", beats, bin, word,
                               spread_words[bin]));
    end
    records_checked = record_count;
  endtask

  task automatic run_malformed();
    string       kinds [0:6];
    logic [63:0] record;
    logic [63:0] snap_record;
    logic [31:0] frames;
    logic [31:0] frame_errors;
    logic [31:0] records;
    int          frames_taken;
    int          records_before;

    logic [63:0] sof_records [0:1];
    logic [31:0] sof_words [0:7];
    logic [31:0] held_snapshot [0:4];
    logic [31:0] word;
    int          windows;

    kinds = '{"gap in train_valid", "bin out of sequence", "early eof", "missing eof", "sof mid-frame",
              "first beat not bin 0", "eof on the first beat"};
    power_up();
    load_case("workload");
    reg_write(REG_INT_ENABLE, INT_FRAME_ERROR);
    reg_write(REG_CTRL, window_ctrl(0));
    frames_taken = 0;

    foreach (kinds[kind]) begin
      $display("malformed frame: %s", kinds[kind]);
      reg_write(REG_INT_STATUS, INT_ALL);
      expect_irq(1'b0, "FRAME_ERROR cleared");
      records_before = record_count;
      send_malformed(kind);
      frames_taken += (kind == 4) ? 2 : 1;
      wait_records(records_before + 1, RECORD_TIMEOUT);
      record = record_log[records_before % LOG_SIZE];
      if ((record & (FLAG_FRAME_ERROR | FLAG_OVERRUN | FLAG_SATURATION)) !== FLAG_FRAME_ERROR)
        report_error($sformatf("%s: record %h lacks the frame-error flag or has others", kinds[kind], record));

      // Expect every field zero, because no beat reached the sums
      if (kind >= 5 && record[59:0] !== 60'(FLAG_FRAME_ERROR | FLAG_NO_RESULT))
        report_error($sformatf("%s: record %h, expected frame error and no result only", kinds[kind], record));

      // Check the whole frame opened by the second sof
      if (kind == 4) begin
        wait_records(records_before + 2, RECORD_TIMEOUT);
        if (record_log[(records_before + 1) % LOG_SIZE][59:0] !== case_record[59:0])
          report_error($sformatf("frame after the second sof: record %h, expected %h",
                                 record_log[(records_before + 1) % LOG_SIZE], case_record));
      end
      records_checked = record_count;

      reg_check(REG_INT_STATUS, INT_FRAME_ERROR, INT_FRAME_ERROR | INT_OVERRUN | INT_DROPPED, "FRAME_ERROR raised");
      expect_irq(1'b1, "FRAME_ERROR interrupt");
      snapshot(snap_record, frames, frame_errors, records);
      if (frame_errors !== 32'(kind + 1) || frames !== 32'(frames_taken) || records !== 32'(record_count))
        report_error($sformatf("%s: snapshot frames %0d errors %h records %0d, expected %0d, %0d, %0d",
                               kinds[kind], frames, frame_errors, records, frames_taken, kind + 1, record_count));
      if (snap_record !== record_log[(record_count - 1) % LOG_SIZE])
        report_error($sformatf("snapshot record %h, last issued %h", snap_record, record_log[(record_count - 1) % LOG_SIZE]));
    end

    // Check that the captured values hold while the counts move on
    records_before = record_count;
    send_malformed(0);
    wait_records(records_before + 1, RECORD_TIMEOUT);
    records_checked = record_count;
    reg_read(REG_SNAP_RECORD_LO, held_snapshot[0]);
    reg_read(REG_SNAP_RECORD_HI, held_snapshot[1]);
    reg_read(REG_SNAP_FRAMES, held_snapshot[2]);
    reg_read(REG_SNAP_ERRORS, held_snapshot[3]);
    reg_read(REG_SNAP_RECORDS, held_snapshot[4]);
    if ({held_snapshot[1], held_snapshot[0]} !== snap_record || held_snapshot[2] !== frames
        || held_snapshot[3] !== frame_errors || held_snapshot[4] !== records)
      report_error($sformatf("snapshot moved without a SNAPSHOT write: %h %h, %0d frames, errors %h, %0d records",
                             held_snapshot[1], held_snapshot[0], held_snapshot[2], held_snapshot[3], held_snapshot[4]));
    snapshot(snap_record, frames, frame_errors, records);
    if (frames !== held_snapshot[2] + 1 || frame_errors !== held_snapshot[3] + 1 || records !== held_snapshot[4] + 1)
      report_error($sformatf("next snapshot: %0d frames, errors %h, %0d records", frames, frame_errors, records));

    // Cut a frame with a second sof while writes to its bins are in flight, and compare with a plain cut
    for (int window_log2 = 0; window_log2 < 2; window_log2++) begin
      reg_write(REG_CTRL, window_ctrl(window_log2));
      windows = (window_log2 == 0) ? 2 : 1;
      for (int kept = 1; kept <= 4; kept++) begin
        $display("second sof after %0d beats in windows of 2^%0d", kept + 1, window_log2);
        records_before = record_count;
        send_cut_pair(kept, 1'b1);
        wait_records(records_before + windows, 2 * RECORD_TIMEOUT);
        for (int i = 0; i < windows; i++)
          sof_records[i] = record_log[(records_before + i) % LOG_SIZE];
        for (int bin = 0; bin < 8; bin++)
          reg_read(REG_RESULTS + 12'(4 * bin), sof_words[bin]);

        records_before = record_count;
        send_cut_pair(kept, 1'b0);
        wait_records(records_before + windows, 2 * RECORD_TIMEOUT);
        for (int i = 0; i < windows; i++) begin
          record = record_log[(records_before + i) % LOG_SIZE];
          if (record[59:0] !== sof_records[i][59:0] || (i == 0 && (record & FLAG_FRAME_ERROR) == 0))
            report_error($sformatf("record %h after a second sof, %h after a cut", sof_records[i], record));
        end
        if (window_log2 == 0 && record[59:0] !== case_record[59:0])
          report_error($sformatf("whole frame after a cut: record %h, expected %h", record, case_record));
        for (int bin = 0; bin < 8; bin++) begin
          reg_read(REG_RESULTS + 12'(4 * bin), word);
          if (word !== sof_words[bin])
            report_error($sformatf("bin %0d reads %h after a second sof, %h after a cut", bin, sof_words[bin], word));
        end
        records_checked = record_count;
      end
    end

    // Compare short frames sent one gap cycle apart with the same frames spread out
    for (int beats = 1; beats <= 3; beats++) begin
      for (int lead = 0; lead < 2; lead++)
        compare_short_frames(beats, lead);
    end

    // Leave 1, 2 and 3 idle cycles between frames
    $display("gaps of 1 to 3 cycles between frames");
    load_case("window4");
    run_case(1, 1'b1, 32'h0);
  endtask

  // Send single-frame windows back to back
  task automatic run_overrun();
    logic [63:0] snap_record;
    logic [31:0] frames;
    logic [31:0] frame_errors;
    logic [31:0] records;
    logic [63:0] expected;
    int          first_record;
    int          frames_before;
    int          sent;

    power_up();
    load_case("workload");
    reg_write(REG_INT_ENABLE, INT_OVERRUN);
    reg_write(REG_CTRL, window_ctrl(0));
    first_record = record_count;
    sent = 16;
    for (int i = 0; i < sent; i++)
      send_frame(0, BINS);
    idle(1);

    // Let both bank sets drain
    wait_cycles(2 * RECORD_TIMEOUT);
    snapshot(snap_record, frames, frame_errors, records);
    $display("%0d frames sent, %0d taken, %0d discarded, %0d records", sent, frames, frame_errors[31:16],
             record_count - first_record);
    if (frame_errors[15:0] !== 16'h0)
      report_error($sformatf("%0d malformed frames counted", frame_errors[15:0]));
    if (frame_errors[31:16] == 16'h0)
      report_error("no frame discarded");
    if (int'(frames) + int'(frame_errors[31:16]) != sent)
      report_error("taken and discarded frames do not add up to those sent");
    if (record_count - first_record != int'(frames) || records !== 32'(record_count))
      report_error($sformatf("records %0d, SNAP_RECORDS %0d, frames taken %0d", record_count - first_record, records, frames));

    // Expect the overrun flag from the third record on, since every later window follows discards
    for (int i = first_record; i < record_count; i++) begin
      expected = case_record | ((i - first_record >= 2) ? FLAG_OVERRUN : 64'h0);
      if (record_log[i % LOG_SIZE][59:0] !== expected[59:0])
        report_error($sformatf("record %0d is %h, expected %h", i - first_record, record_log[i % LOG_SIZE], expected));
    end
    records_checked = record_count;

    reg_check(REG_INT_STATUS, INT_OVERRUN, INT_OVERRUN | INT_FRAME_ERROR | INT_DROPPED, "OVERRUN raised");
    expect_irq(1'b1, "OVERRUN interrupt");
    reg_write(REG_INT_STATUS, INT_OVERRUN);
    expect_irq(1'b0, "OVERRUN cleared");

    // Saturate the discard counter with one-beat frames on consecutive cycles
    $display("one-beat frames on %0d consecutive cycles", BEATS_TO_SATURATE);
    frames_before = int'(frames);
    first_record = record_count;
    for (int i = 0; i < BEATS_TO_SATURATE; i++) begin
      @(negedge clk_core);
      drive_beat(1'b1, 1'b1, 9'd0, frame_data[i % BINS]);
    end
    idle(1);
    wait_cycles(2 * RECORD_TIMEOUT);
    snapshot(snap_record, frames, frame_errors, records);
    $display("%0d frames taken, errors %h, %0d records", int'(frames) - frames_before, frame_errors,
             record_count - first_record);
    if (frame_errors[31:16] !== 16'hFFFF)
      report_error($sformatf("discard counter reads %0d, expected to saturate at 65535", frame_errors[31:16]));
    if (int'(frame_errors[15:0]) != int'(frames) - frames_before || record_count - first_record != int'(frames) - frames_before)
      report_error($sformatf("malformed %0d and records %0d differ from the %0d frames taken", frame_errors[15:0],
                             record_count - first_record, int'(frames) - frames_before));
    if (records !== 32'(record_count) || snap_record !== record_log[(record_count - 1) % LOG_SIZE])
      report_error($sformatf("snapshot record %h and count %0d are not the last issued", snap_record, records));

    // Expect the first record to carry the discards that ended the previous run
    for (int i = first_record; i < record_count; i++) begin
      expected = FLAG_FRAME_ERROR | FLAG_NO_RESULT | ((i - first_record != 1) ? FLAG_OVERRUN : 64'h0);
      if (record_log[i % LOG_SIZE][59:0] !== expected[59:0])
        report_error($sformatf("one-beat record %0d is %h, expected %h", i - first_record, record_log[i % LOG_SIZE], expected));
    end
    records_checked = record_count;

    // Take 2^20 one-beat frames into windows of 2^15, so the frame counter passes bit 20
    $display("%0d one-beat frames in windows of 2^15", COUNTED_FRAMES);
    reg_write(REG_CTRL, window_ctrl(15));
    frames_before = int'(frames);
    first_record = record_count;
    for (int i = 0; i < COUNTED_FRAMES; i++) begin
      @(negedge clk_core);
      drive_beat(1'b1, 1'b1, 9'd0, frame_data[i % BINS]);
    end
    idle(1);
    wait_records(first_record + COUNTED_FRAMES / (1 << 15), RECORD_TIMEOUT);
    snapshot(snap_record, frames, frame_errors, records);
    $display("%0d frames taken, errors %h, %0d records", frames - 32'(frames_before), frame_errors,
             record_count - first_record);
    if (frames !== 32'(frames_before + COUNTED_FRAMES))
      report_error($sformatf("SNAP_FRAMES %0d, expected %0d", frames, frames_before + COUNTED_FRAMES));
    if (frame_errors !== 32'hFFFF_FFFF)
      report_error($sformatf("SNAP_ERRORS %h, expected both counts saturated", frame_errors));
    if (records !== 32'(record_count) || snap_record !== record_log[(record_count - 1) % LOG_SIZE])
      report_error($sformatf("snapshot record %h and count %0d are not the last issued", snap_record, records));
    for (int i = first_record; i < record_count; i++) begin
      expected = FLAG_FRAME_ERROR | FLAG_NO_RESULT;
      if ((record_log[i % LOG_SIZE][59:0] & ~FLAG_OVERRUN[59:0]) !== expected[59:0]
          || (i > first_record && (record_log[i % LOG_SIZE] & FLAG_OVERRUN) != 0))
        report_error($sformatf("counted window %0d gave record %h, expected %h", i - first_record, record_log[i % LOG_SIZE],
                               expected));
    end
    records_checked = record_count;
  endtask

  task automatic run_saturation();
    power_up();
    load_case("saturation");
    if (case_window_log2 < 13)
      report_error($sformatf("saturation case window is 2^%0d, too short to saturate", case_window_log2));
    run_case(0, 1'b0, 32'h0);
    if ((case_record & FLAG_SATURATION) == 0)
      report_error("saturation case record has no saturation flag");
  endtask

  // Hold the results across several sweeps
  task automatic run_hold();
    logic [31:0] shown_words [0:BINS-1];
    logic [31:0] buffer;
    logic [31:0] word;
    logic [31:0] new_word;
    int          probe_bin;
    int          records_before;
    int          mismatches;
    logic        seen_new;
    string       hidden [0:1];

    hidden = '{"dark", "window4"};
    power_up();
    reg_write(REG_INT_ENABLE, INT_DROPPED);

    // Show the first sweep
    load_case("basic");
    reg_read(REG_STATUS, buffer);
    run_case(0, 1'b1, 32'h0);
    reg_check(REG_STATUS, ~buffer, STATUS_BUFFER, "buffer swapped after a sweep");
    reg_read(REG_STATUS, buffer);
    shown_words = words_read;

    // Hold while two sweeps run
    foreach (hidden[i]) begin
      load_case(hidden[i]);
      run_case(0, 1'b0, CTRL_RESULT_HOLD);
      reg_check(REG_INT_STATUS, INT_DROPPED, INT_DROPPED, {"RESULTS_DROPPED after ", hidden[i]});
      expect_irq(1'b1, "RESULTS_DROPPED interrupt");
      reg_write(REG_INT_STATUS, INT_DROPPED);
      expect_irq(1'b0, "RESULTS_DROPPED cleared");
      reg_check(REG_STATUS, buffer, STATUS_BUFFER, "buffer held");
      mismatches = 0;
      for (int bin = 0; bin < BINS; bin++) begin
        reg_read(REG_RESULTS + 12'(4 * bin), word);
        if (word !== shown_words[bin])
          mismatches++;
      end
      if (mismatches != 0)
        report_error($sformatf("%0d words of the held window changed during the sweep of %s", mismatches, hidden[i]));
      else
        $display("held window unchanged after %s", hidden[i]);
    end

    // Release, reading one word across the swap
    load_case("workload");
    probe_bin = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (shown_words[bin] !== bin_data[bin]) begin
        probe_bin = bin;
        break;
      end
    end
    $display("release, reading bin %0d across the swap", probe_bin);
    reg_write(REG_CTRL, window_ctrl(case_window_log2));
    records_before = record_count;
    seen_new = 1'b0;
    new_word = 32'h0;
    fork
      send_window(1 << case_window_log2, 0);
      begin
        while (record_count == records_before) begin
          reg_read(REG_RESULTS + 12'(4 * probe_bin), word);
          if (!seen_new && word !== shown_words[probe_bin]) begin
            seen_new = 1'b1;
            new_word = word;
          end else if (seen_new && word !== new_word) begin
            report_error($sformatf("bin %0d read %h after %h across the swap", probe_bin, word, new_word));
          end
        end
      end
    join
    if (seen_new && new_word !== bin_data[probe_bin])
      report_error($sformatf("bin %0d changed from %h to %h, expected %h", probe_bin, shown_words[probe_bin], new_word,
                             bin_data[probe_bin]));
    expect_record(case_record, case_name);
    reg_check(REG_INT_STATUS, 32'h0, INT_DROPPED, "no RESULTS_DROPPED after release");
    reg_check(REG_STATUS, ~buffer, STATUS_BUFFER, "buffer swapped after release");
    check_results("results after release");
  endtask

  // Place one SNAPSHOT write near the arrival of a record
  int snapshot_latency = 0;

  task automatic snapshot_step(input real offset, output logic took_new);
    logic [63:0] record;
    logic [63:0] expected;
    logic [31:0] frames;
    logic [31:0] frame_errors;
    logic [31:0] records;
    logic [31:0] unused;
    logic        error;
    int          waits;
    int          step_record;
    int          count_before;
    int          count_after;
    realtime     write_time;
    realtime     setup_time;
    realtime     first_beat_time;

    // Place the frame so that its record lands offset ns after the setup edge of the write
    @(negedge pclk);
    write_time = $realtime + 10.0 * $ceil((snapshot_latency + BINS + 400) * period_ns / 10.0);
    setup_time = write_time + 5.0;
    first_beat_time = setup_time + offset - (snapshot_latency + BINS - 1) * period_ns;
    #(first_beat_time - $realtime - period_ns);
    step_record = record_count;
    fork
      send_window(1, 0);
      begin
        #(write_time - $realtime - 5.0);
        count_before = record_count;
        apb_transfer(1'b1, REG_SNAPSHOT, 32'h0, unused, error, waits);
        count_after = record_count;
        if (error !== 1'b0)
          report_error("pslverr on SNAPSHOT");
      end
    join
    expect_record(case_record, "record");
    reg_read(REG_SNAP_RECORD_LO, record[31:0]);
    reg_read(REG_SNAP_RECORD_HI, record[63:32]);
    reg_read(REG_SNAP_FRAMES, frames);
    reg_read(REG_SNAP_ERRORS, frame_errors);
    reg_read(REG_SNAP_RECORDS, records);
    took_new = int'(records) > step_record;
    $display("snapshot with the record %0.2f ns after the setup edge: %s record", record_time[step_record % LOG_SIZE] - setup_time,
             took_new ? "new" : "old");

    // Check that both halves come from the record that the count names
    expected = (records == 0) ? 64'h0 : record_log[(int'(records) - 1) % LOG_SIZE];
    if (int'(records) < count_before || int'(records) > count_after)
      report_error($sformatf("SNAP_RECORDS %0d outside %0d to %0d", records, count_before, count_after));
    else if (record !== expected)
      report_error($sformatf("captured record %h, expected record %0d (%h)", record, int'(records) - 1, expected));
    if (frames < records || int'(frames) > frames_sent || frame_errors !== 32'h0)
      report_error($sformatf("SNAP_FRAMES %0d, SNAP_ERRORS %h with %0d records", frames, frame_errors, records));
  endtask

  // Sweep SNAPSHOT writes across the arrival of records, coarse then fine
  task automatic run_snapshot();
    logic took_new;
    int   captured_old;
    int   captured_new;
    real  boundary;

    power_up();
    load_case("workload");
    reg_write(REG_CTRL, window_ctrl(0));
    send_window(1, 0);
    expect_record(case_record, "first record");
    snapshot_latency = int'(record_cycle[(records_checked - 1) % LOG_SIZE] - last_beat_cycle);
    captured_old = 0;
    captured_new = 0;
    boundary = -100.0;

    for (int step = 0; step < 17; step++) begin
      snapshot_step(-10.0 + 5.0 * step, took_new);
      if (took_new)
        captured_new++;
      else
        captured_old++;
      if (took_new && boundary < -10.0 + 5.0 * step)
        boundary = -10.0 + 5.0 * step;
    end
    $display("capture point near %0.1f ns after the setup edge", boundary);
    for (int step = 0; step < 25; step++) begin
      snapshot_step(boundary - 6.0 + 0.5 * step, took_new);
      if (took_new)
        captured_new++;
      else
        captured_old++;
    end

    $display("%0d snapshots took the new record, %0d the one before", captured_new, captured_old);
    if (captured_new == 0 || captured_old == 0)
      report_error("the sweep did not cross the arrival of a record");
  endtask

  // Check reset values
  task automatic check_reset_values(input string label, input logic [31:0] core_reset);
    logic [31:0] param;

    reg_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, {label, ": CTRL"});
    reg_check(REG_STATUS, 32'h0, ~STATUS_BUFFER, {label, ": STATUS"});
    reg_check(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, {label, ": INT_STATUS"});
    reg_check(REG_INT_ENABLE, 32'h0, 32'hFFFF_FFFF, {label, ": INT_ENABLE"});
    reg_read(REG_PARAM, param);
    if (param[31:16] !== 16'h0 || slot_cycles(int'(param[7:0])) != int'(param[15:8]))
      report_error($sformatf("%s: PARAM reads %h", label, param));
    reg_check(REG_SNAPSHOT, 32'h0, 32'hFFFF_FFFF, {label, ": SNAPSHOT"});
    reg_check(REG_SNAP_RECORD_LO, 32'h0, 32'hFFFF_FFFF, {label, ": SNAP_RECORD_LO"});
    reg_check(REG_SNAP_RECORD_HI, 32'h0, 32'hFFFF_FFFF, {label, ": SNAP_RECORD_HI"});
    reg_check(REG_SNAP_FRAMES, 32'h0, 32'hFFFF_FFFF, {label, ": SNAP_FRAMES"});
    reg_check(REG_SNAP_ERRORS, 32'h0, 32'hFFFF_FFFF, {label, ": SNAP_ERRORS"});
    reg_check(REG_SNAP_RECORDS, 32'h0, 32'hFFFF_FFFF, {label, ": SNAP_RECORDS"});
    reg_check(REG_CORE_RESET, core_reset, 32'hFFFF_FFFF, {label, ": CORE_RESET"});
  endtask

  // Send a one-beat window that is malformed at once
  task automatic send_empty_frame();
    @(negedge clk_core);
    drive_beat(1'b1, 1'b1, 9'd0, 96'h0);
    idle(1);
  endtask

  task automatic check_interrupt_bit(input logic [31:0] bit_mask, input string label);
    reg_check(REG_INT_STATUS, bit_mask, bit_mask, {label, " raised"});
    reg_write(REG_INT_ENABLE, INT_ALL & ~bit_mask);
    reg_write(REG_INT_STATUS, INT_ALL & ~bit_mask);
    reg_check(REG_INT_STATUS, bit_mask, INT_ALL, {label, " alone"});
    expect_irq(1'b0, {label, " masked"});
    reg_write(REG_INT_ENABLE, bit_mask);
    expect_irq(1'b1, {label, " enabled"});
    reg_write(REG_INT_STATUS, 32'h0);
    reg_check(REG_INT_STATUS, bit_mask, INT_ALL, {label, " kept by a write of 0"});
    reg_write(REG_INT_STATUS, bit_mask);
    reg_check(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, {label, " cleared"});
    expect_irq(1'b0, {label, " cleared"});
  endtask

  task automatic run_regmap();
    logic [31:0] param;
    logic [31:0] status;
    logic [11:0] unmapped [0:11];

    unmapped = '{12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h044, 12'h048, 12'h04C, 12'h080, 12'h100,
                 12'h400, 12'h7FC};
    power_up();
    check_reset_values("reset", CORE_SEEN);
    if (irq !== 1'b0)
      report_error("irq high after reset");

    // Raise the SEEN interrupt
    reg_write(REG_CORE_RESET, CORE_IRQ_ENABLE);
    reg_check(REG_CORE_RESET, CORE_IRQ_ENABLE | CORE_SEEN, 32'hFFFF_FFFF, "CORE_RESET.IRQ_ENABLE");
    expect_irq(1'b1, "SEEN interrupt");
    reg_write(REG_CORE_RESET, 32'hFFFF_FFFF);
    reg_check(REG_CORE_RESET, CORE_IRQ_ENABLE, 32'hFFFF_FFFF, "CORE_RESET written with ones");
    expect_irq(1'b0, "SEEN cleared");
    reg_write(REG_CORE_RESET, 32'h0);
    reg_check(REG_CORE_RESET, 32'h0, 32'hFFFF_FFFF, "CORE_RESET written with zeros");

    // Write the read-write fields
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_check(REG_CTRL, CTRL_MASK, 32'hFFFF_FFFF, "CTRL written with ones");
    reg_write(REG_CTRL, 32'h0000_0150);
    reg_check(REG_CTRL, 32'h0000_0150, 32'hFFFF_FFFF, "CTRL fields");
    reg_write(REG_CTRL, 32'h0000_00A0);
    reg_check(REG_CTRL, 32'h0000_00A0, 32'hFFFF_FFFF, "CTRL fields");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_INT_ENABLE, 32'hFFFF_FFFF);
    reg_check(REG_INT_ENABLE, INT_ALL, 32'hFFFF_FFFF, "INT_ENABLE written with ones");
    reg_write(REG_INT_ENABLE, 32'h0000_0005);
    reg_check(REG_INT_ENABLE, 32'h0000_0005, 32'hFFFF_FFFF, "INT_ENABLE fields");
    reg_write(REG_INT_ENABLE, 32'h0);

    // Write the read-only registers
    reg_read(REG_PARAM, param);
    reg_read(REG_STATUS, status);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_PARAM, 32'hFFFF_FFFF);
    reg_write(REG_SNAP_RECORD_LO, 32'hFFFF_FFFF);
    reg_write(REG_SNAP_RECORD_HI, 32'hFFFF_FFFF);
    reg_write(REG_SNAP_FRAMES, 32'hFFFF_FFFF);
    reg_write(REG_SNAP_ERRORS, 32'hFFFF_FFFF);
    reg_write(REG_SNAP_RECORDS, 32'hFFFF_FFFF);
    reg_write(REG_INT_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_RESULTS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS, status, 32'hFFFF_FFFF, "STATUS after a write");
    reg_check(REG_PARAM, param, 32'hFFFF_FFFF, "PARAM after a write");
    check_reset_values("after writes to read-only registers", 32'h0);

    // Probe unmapped addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    check_reset_values("after writes to unmapped addresses", 32'h0);

    // Write at unaligned addresses
    reg_write(REG_INT_ENABLE | 12'h2, 32'h0000_0003);
    reg_check(REG_INT_ENABLE | 12'h1, 32'h0000_0003, 32'hFFFF_FFFF, "INT_ENABLE at an unaligned address");
    reg_write(REG_INT_ENABLE | 12'h3, 32'h0);
    reg_check(REG_INT_ENABLE, 32'h0, 32'hFFFF_FFFF, "INT_ENABLE cleared at an unaligned address");

    // Open a window of two frames to see ACCUMULATING and BUSY
    reg_write(REG_CTRL, window_ctrl(1));
    reg_read(REG_STATUS, status);
    send_empty_frame();
    reg_check(REG_STATUS, STATUS_ACCUMULATING, STATUS_ACCUMULATING | STATUS_BUSY, "STATUS in a window");
    send_empty_frame();
    reg_check(REG_STATUS, STATUS_BUSY, STATUS_ACCUMULATING | STATUS_BUSY, "STATUS in a sweep");
    expect_record(FLAG_FRAME_ERROR | FLAG_NO_RESULT, "window of two empty frames");
    reg_check(REG_STATUS, ~status & STATUS_BUFFER, STATUS_BUFFER | STATUS_BUSY | STATUS_ACCUMULATING, "STATUS after the sweep");
    reg_check(REG_RESULTS + 12'h40, 32'h0, 32'hFFFF_FFFF, "result word of an empty window");
    reg_write(REG_RESULTS + 12'h40, 32'hFFFF_FFFF);
    reg_check(REG_RESULTS + 12'h40, 32'h0, 32'hFFFF_FFFF, "result word after a write");
    if (irq !== 1'b0)
      report_error("irq high with every interrupt disabled");

    // Raise RECORD and FRAME_ERROR
    check_interrupt_bit(INT_RECORD | INT_FRAME_ERROR, "RECORD and FRAME_ERROR");
    reg_write(REG_CTRL, window_ctrl(0));
    send_empty_frame();
    expect_record(FLAG_FRAME_ERROR | FLAG_NO_RESULT, "empty frame");
    check_interrupt_bit(INT_RECORD, "RECORD");
    send_empty_frame();
    expect_record(FLAG_FRAME_ERROR | FLAG_NO_RESULT, "empty frame");
    reg_write(REG_INT_STATUS, INT_RECORD);
    check_interrupt_bit(INT_FRAME_ERROR, "FRAME_ERROR");

    // Raise OVERRUN with one-beat windows on consecutive cycles
    for (int i = 0; i < 4; i++) begin
      @(negedge clk_core);
      drive_beat(1'b1, 1'b1, 9'd0, 96'h0);
    end
    idle(1);
    wait_records(records_checked + 2, 2 * RECORD_TIMEOUT);
    wait_cycles(RECORD_TIMEOUT);
    records_checked = record_count;
    reg_write(REG_INT_STATUS, INT_RECORD | INT_FRAME_ERROR);
    check_interrupt_bit(INT_OVERRUN, "OVERRUN");

    // Raise RESULTS_DROPPED
    reg_write(REG_CTRL, window_ctrl(0) | CTRL_RESULT_HOLD);
    send_empty_frame();
    expect_record(FLAG_FRAME_ERROR | FLAG_NO_RESULT | FLAG_OVERRUN, "empty frame held after discards");
    reg_write(REG_INT_STATUS, INT_RECORD | INT_FRAME_ERROR);
    check_interrupt_bit(INT_DROPPED, "RESULTS_DROPPED");

    // Clear ENABLE with a window open, then with a sweep running
    reg_write(REG_CTRL, window_ctrl(1));
    send_empty_frame();
    reg_check(REG_STATUS, STATUS_ACCUMULATING, STATUS_ACCUMULATING, "STATUS with a window open");
    reg_write(REG_CTRL, 32'h0);
    reg_check(REG_STATUS, 32'h0, STATUS_ACCUMULATING, "STATUS after ENABLE cleared");
    expect_no_record(RECORD_TIMEOUT, "window open when ENABLE cleared");
    reg_write(REG_CTRL, window_ctrl(1));
    send_empty_frame();
    send_empty_frame();
    reg_write(REG_CTRL, 32'h0);
    expect_record(FLAG_FRAME_ERROR | FLAG_NO_RESULT, "sweep running when ENABLE cleared");
  endtask

  // Reset with every clock gate idle, then run one window
  task automatic run_idle_gates();
    int irq_high;

    irq_high = 0;
    fork
      begin
        power_up();
        check_reset_values("idle reset", CORE_SEEN);
        expect_no_record(RECORD_TIMEOUT, "idle after reset");
      end
      begin
        #50;
        while (!outputs_armed)
          @(posedge pclk);
        repeat (2000) begin
          @(posedge pclk);
          if (irq !== 1'b0)
            irq_high++;
        end
      end
    join
    if (irq_high != 0)
      report_error($sformatf("irq high for %0d pclk cycles after an idle reset", irq_high));
    load_case("basic");
    run_case(0, 1'b1, 32'h0);
  endtask

  // Select the run
  initial begin
    real limit_us;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    $display("test %s, clk_core period %0.3f ns", test_name, period_ns);

    case (test_name)
      "cases":      limit_us = 3000.0;
      "saturation": limit_us = 6000.0;
      "snapshot":   limit_us = 1000.0;
      "hold":       limit_us = 1000.0;
      "overrun":    limit_us = 2000.0;
      default:      limit_us = 600.0;
    endcase

    // Start the watchdog
    fork
      begin
        #(limit_us * 1000.0);
        stop_run($sformatf("watchdog expired after %0.0f us", limit_us));
      end
    join_none

    case (test_name)
      "workload":   run_workload();
      "cases":      run_cases();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "malformed":  run_malformed();
      "overrun":    run_overrun();
      "saturation": run_saturation();
      "hold":       run_hold();
      "snapshot":   run_snapshot();
      "regmap":     run_regmap();
      "idle_gates": run_idle_gates();
      default:      report_error({"unknown test ", test_name});
    endcase

    wait_cycles(20);
    finish_run();
  end

endmodule
