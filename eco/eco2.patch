diff -ruN -x __pycache__ -x '*.pyc' -x '*.orig' -x '*.rej' b/rtl/pmon_regs.sv c/rtl/pmon_regs.sv
--- b/rtl/pmon_regs.sv	2026-12-25 10:56:52.991446610 +0000
+++ c/rtl/pmon_regs.sv	2026-12-25 10:56:58.988767259 +0000
@@ -78,11 +78,9 @@
     end
   end
 
-  // Register events on the free-running clock. The saturation event is
-  // registered but not yet read, so that a status bit can take it later.
-  /* verilator lint_off UNUSEDSIGNAL */
+  // Register events on the free-running clock
   logic [5:0] events;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic       saturation_event;
   logic       record_event;
   logic       frame_error_event;
   logic       overrun_event;
@@ -102,6 +100,7 @@
   assign overrun_event = events[2];
   assign dropped_event = events[3];
   assign frame_event = events[4];
+  assign saturation_event = events[5];
 
   // Gate the register file clock
   logic regs_clk;
@@ -166,6 +165,20 @@
     end
   end
 
+  // Hold the saturation flag until a write of one clears it. A set in the
+  // same cycle as the clear wins, so no event is lost.
+  logic status_saturation;
+
+  always_ff @(posedge regs_clk) begin
+    if (rst) begin
+      status_saturation <= 1'b0;
+    end else if (saturation_event) begin
+      status_saturation <= 1'b1;
+    end else if (write_access && (core_address == 12'h004) && core_write_data[3]) begin
+      status_saturation <= 1'b0;
+    end
+  end
+
   // Count frames and records
   logic [31:0] frame_count;
   logic [15:0] malformed_count;
@@ -221,7 +234,7 @@
   always_comb begin
     case (core_address)
       12'h000: read_value = {23'd0, ctrl_result_hold, ctrl_window_log2, 3'd0, ctrl_enable};
-      12'h004: read_value = {28'd0, 1'b0, status_accumulating, status_result_buffer, status_busy};
+      12'h004: read_value = {28'd0, status_saturation, status_accumulating, status_result_buffer, status_busy};
       12'h008: read_value = {28'd0, int_status};
       12'h00c: read_value = {28'd0, int_enable};
       12'h010: read_value = {16'd0, 8'(SlotCycles), 8'(MULTIPLIER_COUNT)};
diff -ruN -x __pycache__ -x '*.pyc' -x '*.orig' -x '*.rej' b/tb/pmon_tb.sv c/tb/pmon_tb.sv
--- b/tb/pmon_tb.sv	2026-12-25 10:56:53.003548024 +0000
+++ c/tb/pmon_tb.sv	2026-12-25 10:56:58.989493399 +0000
@@ -26,6 +26,7 @@
   localparam logic [31:0] STATUS_BUSY       = 32'h0000_0001;
   localparam logic [31:0] STATUS_BUFFER     = 32'h0000_0002;
   localparam logic [31:0] STATUS_ACCUMULATING = 32'h0000_0004;
+  localparam logic [31:0] STATUS_SATURATION = 32'h0000_0008;
   localparam logic [31:0] INT_RECORD        = 32'h0000_0001;
   localparam logic [31:0] INT_FRAME_ERROR   = 32'h0000_0002;
   localparam logic [31:0] INT_OVERRUN       = 32'h0000_0004;
@@ -1725,6 +1726,236 @@
       report_error("saturation case record has no saturation flag");
   endtask
 
+  // Send one-beat frames to bin 0, each cut off by an idle cycle
+  logic [11:0] bin0_value = 12'h000;
+  logic        stop_bin0 = 1'b0;
+  int          bin0_frames = 0;
+
+  task automatic send_bin0_frames(input int count, input logic [11:0] value);
+    for (int i = 0; i < count; i++) begin
+      @(negedge clk_core);
+      drive_beat(1'b1, 1'b0, 9'd0, {8{value}});
+      @(negedge clk_core);
+      drive_idle();
+      bin0_frames++;
+    end
+  endtask
+
+  task automatic stream_bin0_frames();
+    while (!stop_bin0)
+      send_bin0_frames(1, bin0_value);
+  endtask
+
+  // Fill bin 0 of a new window of 2^13 frames to the bottom of its range, where a beat of -1 saturates it
+  task automatic fill_bin0();
+    reg_write(REG_CTRL, window_ctrl(13));
+    bin0_frames = 0;
+    send_bin0_frames(4096, 12'h800);
+  endtask
+
+  task automatic clear_saturation_flag(input string label);
+    reg_write(REG_STATUS, STATUS_SATURATION);
+    reg_check(REG_STATUS, 32'h0, STATUS_SATURATION, label);
+  endtask
+
+  // Start a STATUS access on a pclk edge, and have bin 0 saturate offset cycles after it. The
+  // beat goes in on an even cycle only, since the ingress moves bin 0 onto one phase of two.
+  // Return the flag as the read saw it or as the clear left it.
+  task automatic saturation_probe(input logic write, input int offset, output logic flag);
+    logic [31:0] value;
+    logic        error;
+    int          waits;
+    longint      anchor;
+    realtime     edge_time;
+    realtime     gap;
+
+    // Skip pclk edges too close to a core edge to tell their order, and those that give an odd cycle
+    do begin
+      @(posedge pclk);
+      edge_time = $realtime;
+      @(posedge clk_core);
+      gap = $realtime - edge_time;
+      @(negedge clk_core);
+      anchor = cycle;
+    end while (gap < 0.02 || gap > period_ns - 0.02 || (anchor + longint'(offset)) % 2 != 0);
+
+    fork
+      apb_transfer(write, REG_STATUS, STATUS_SATURATION, value, error, waits);
+      begin
+        while (cycle < anchor + longint'(offset) - 1)
+          @(negedge clk_core);
+        drive_beat(1'b1, 1'b0, 9'd0, {8{12'hFFF}});
+        @(negedge clk_core);
+        drive_idle();
+        bin0_frames++;
+      end
+    join
+    if (error !== 1'b0)
+      report_error($sformatf("pslverr on the STATUS %s of a probe", access_name(write)));
+    flag = (value & STATUS_SATURATION) != 0;
+    if (write) begin
+      reg_read(REG_STATUS, value);
+      flag = (value & STATUS_SATURATION) != 0;
+    end
+    clear_saturation_flag("flag cleared after a probe");
+  endtask
+
+  // Sweep the saturation across a read and a clear of the flag. Where the set and the clear fall in one
+  // cycle the set must win, so a clear leaves the flag set exactly where a read at the same offset sees it clear.
+  localparam int PROBE_FIRST = 1;
+  localparam int PROBE_LAST = 28;
+
+  task automatic sweep_set_and_clear();
+    logic seen [PROBE_FIRST:PROBE_LAST];
+    logic left [PROBE_FIRST:PROBE_LAST];
+    int   seen_count;
+
+    for (int offset = PROBE_FIRST; offset <= PROBE_LAST; offset++) begin
+      saturation_probe(1'b0, offset, seen[offset]);
+      saturation_probe(1'b1, offset, left[offset]);
+      $display("saturation %0d cycles after the access edge: read sees %b, clear leaves %b", offset, seen[offset],
+               left[offset]);
+    end
+
+    seen_count = 0;
+    for (int offset = PROBE_FIRST; offset <= PROBE_LAST; offset++) begin
+      if (seen[offset])
+        seen_count++;
+      if (offset > PROBE_FIRST && seen[offset] && !seen[offset - 1])
+        report_error($sformatf("read at offset %0d sees the flag, at %0d it does not", offset, offset - 1));
+      if (left[offset] === seen[offset])
+        report_error($sformatf("saturation %0d cycles after the edge: read sees %b and the clear leaves %b", offset,
+                               seen[offset], left[offset]));
+    end
+    if (seen_count == 0 || seen_count == PROBE_LAST - PROBE_FIRST + 1)
+      report_error("the sweep did not cross the saturation");
+  endtask
+
+  task automatic run_saturation_flag();
+    logic [31:0] value;
+    logic        error;
+    int          waits;
+    int          records_before;
+    logic [63:0] record;
+
+    power_up();
+    clear_seen();
+    reg_check(REG_STATUS, 32'h0, STATUS_SATURATION, "flag after power-up");
+    reg_write(REG_INT_ENABLE, INT_ALL & ~INT_FRAME_ERROR);
+
+    // Set the flag
+    $display("saturation flag: set");
+    fill_bin0();
+    wait_cycles(20);
+    reg_check(REG_STATUS, 32'h0, STATUS_SATURATION, "flag with bin 0 at the bottom of its range");
+    send_bin0_frames(1, 12'hFFF);
+    wait_cycles(20);
+    reg_check(REG_STATUS, STATUS_SATURATION | STATUS_ACCUMULATING, STATUS_SATURATION | STATUS_ACCUMULATING,
+              "flag set by a saturation");
+    reg_check(REG_INT_STATUS, 32'h0, INT_ALL & ~INT_FRAME_ERROR, "INT_STATUS after a saturation");
+    expect_irq(1'b0, "saturation flag raises no interrupt");
+
+    // Clear it by a write of one to bit 3 only
+    $display("saturation flag: clear");
+    reg_write(REG_STATUS, 32'h0);
+    reg_check(REG_STATUS, STATUS_SATURATION, STATUS_SATURATION, "flag after a write of zero");
+    reg_write(REG_STATUS, ~STATUS_SATURATION);
+    reg_check(REG_STATUS, STATUS_SATURATION, STATUS_SATURATION, "flag after a write of ones to the other bits");
+    reg_write(REG_INT_STATUS, STATUS_SATURATION);
+    reg_write(REG_INT_ENABLE, INT_ALL & ~INT_FRAME_ERROR);
+    reg_check(REG_STATUS, STATUS_SATURATION, STATUS_SATURATION, "flag after writes of bit 3 to other registers");
+    reg_write(REG_STATUS | 12'h3, STATUS_SATURATION);
+    reg_check(REG_STATUS, 32'h0, STATUS_SATURATION, "flag after a write of one at an unaligned address");
+    send_bin0_frames(1, 12'hFFF);
+    wait_cycles(20);
+    clear_saturation_flag("flag after a write of one");
+    reg_write(REG_STATUS, STATUS_SATURATION);
+    reg_check(REG_STATUS, 32'h0, STATUS_SATURATION, "flag after a second write of one");
+
+    // Meet the clear with a set
+    $display("saturation flag: set and clear in one cycle");
+    sweep_set_and_clear();
+
+    // Keep the flag across the window's record and the next window
+    $display("saturation flag: kept across records");
+    send_bin0_frames(1, 12'hFFF);
+    records_before = record_count;
+    send_bin0_frames((1 << 13) - bin0_frames, 12'h000);
+    wait_records(records_before + 1, RECORD_TIMEOUT);
+    records_checked = record_count;
+    record = record_log[records_before % LOG_SIZE];
+    if ((record & (FLAG_FRAME_ERROR | FLAG_OVERRUN | FLAG_SATURATION | FLAG_NO_RESULT))
+        !== (FLAG_FRAME_ERROR | FLAG_SATURATION | FLAG_NO_RESULT))
+      report_error($sformatf("saturated window of bin 0 alone gave record %h", record));
+    reg_check(REG_STATUS, STATUS_SATURATION, STATUS_SATURATION | STATUS_ACCUMULATING, "flag after the record");
+    reg_write(REG_CTRL, window_ctrl(0));
+    records_before = record_count;
+    send_bin0_frames(1, 12'h7FF);
+    wait_records(records_before + 1, RECORD_TIMEOUT);
+    records_checked = record_count;
+    if ((record_log[records_before % LOG_SIZE] & FLAG_SATURATION) != 0)
+      report_error($sformatf("window without saturation gave record %h", record_log[records_before % LOG_SIZE]));
+    reg_check(REG_STATUS, STATUS_SATURATION, STATUS_SATURATION, "flag after a window without saturation");
+
+    // Reset the core alone with saturating frames going on, and read STATUS in the first cycle after it
+    $display("saturation flag: core reset in mid-traffic");
+    fill_bin0();
+    bin0_value = 12'hFFF;
+    stop_bin0 = 1'b0;
+    fork
+      stream_bin0_frames();
+      begin
+        wait_cycles(100);
+        reg_check(REG_STATUS, STATUS_SATURATION, STATUS_SATURATION, "flag before the core reset");
+        #0.3 rst_core_n = 1'b0;
+        repeat (4) @(posedge pclk);
+        @(posedge clk_core);
+        #0.1 rst_core_n = 1'b1;
+        apb_transfer(1'b0, REG_STATUS, 32'h0, value, error, waits);
+        if (error !== 1'b1 || value !== 32'h0)
+          report_error($sformatf("STATUS read in the first cycle after a core reset gave pslverr %b, data %h", error, value));
+        wait_core_ready();
+        clear_seen();
+        reg_check(REG_STATUS, 32'h0, STATUS_SATURATION, "flag after a core reset");
+        wait_cycles(2000);
+        reg_check(REG_STATUS, 32'h0, STATUS_SATURATION | STATUS_ACCUMULATING, "flag with frames going on after a core reset");
+        stop_bin0 = 1'b1;
+      end
+    join
+
+    // Reset the APB side alone with frames going on, first with the flag set, then with a saturation during the reset
+    $display("saturation flag: APB reset in mid-traffic");
+    reg_write(REG_INT_ENABLE, INT_ALL & ~INT_FRAME_ERROR);
+    fill_bin0();
+    send_bin0_frames(1, 12'hFFF);
+    bin0_value = 12'h000;
+    stop_bin0 = 1'b0;
+    fork
+      stream_bin0_frames();
+      begin
+        wait_cycles(100);
+        reg_check(REG_STATUS, STATUS_SATURATION, STATUS_SATURATION, "flag before the APB reset");
+        @(negedge pclk);
+        presetn = 1'b0;
+        repeat (5) @(posedge pclk);
+        #2 presetn = 1'b1;
+        reg_check(REG_STATUS, STATUS_SATURATION | STATUS_ACCUMULATING, STATUS_SATURATION | STATUS_ACCUMULATING,
+                  "flag read first after an APB reset");
+        clear_saturation_flag("flag cleared after an APB reset");
+        @(negedge pclk);
+        presetn = 1'b0;
+        bin0_value = 12'hFFF;
+        repeat (5) @(posedge pclk);
+        bin0_value = 12'h000;
+        #2 presetn = 1'b1;
+        reg_check(REG_STATUS, STATUS_SATURATION, STATUS_SATURATION, "flag set during an APB reset, read first after it");
+        clear_saturation_flag("flag cleared after the second APB reset");
+        stop_bin0 = 1'b1;
+      end
+    join
+    idle(1);
+  endtask
+
   // Hold the results across several sweeps
   task automatic run_hold();
     logic [31:0] shown_words [0:BINS-1];
@@ -2144,7 +2375,10 @@
       "reset_apb":  run_reset_apb();
       "malformed":  run_malformed();
       "overrun":    run_overrun();
-      "saturation": run_saturation();
+      "saturation": begin
+        run_saturation();
+        run_saturation_flag();
+      end
       "hold":       run_hold();
       "snapshot":   run_snapshot();
       "regmap":     run_regmap();
