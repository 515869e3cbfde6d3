diff -ruN -x __pycache__ -x '*.pyc' -x '*.orig' -x '*.rej' c/design.json d/design.json
--- c/design.json	2026-12-25 10:56:58.985968667 +0000
+++ d/design.json	2026-12-25 10:57:03.154631188 +0000
@@ -73,10 +73,10 @@
       "+test=overrun",
       "+test=saturation",
       "+test=hold",
-      "+test=snapshot",
-      "+test=regmap",
+      "+test=registers",
       "+test=idle_gates",
-      "+test=notch"
+      "+test=notch",
+      "+test=saturation_irq"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN -x __pycache__ -x '*.pyc' -x '*.orig' -x '*.rej' c/rtl/pmon_regs.sv d/rtl/pmon_regs.sv
--- c/rtl/pmon_regs.sv	2026-12-25 10:56:58.988767259 +0000
+++ d/rtl/pmon_regs.sv	2026-12-25 10:57:03.154967463 +0000
@@ -141,6 +141,9 @@
   logic [3:0] int_enable;
   logic [3:0] int_status_next;
   logic [3:0] int_enable_next;
+  logic       status_saturation_next;
+  logic       status_saturation_clear;
+  logic       int_enable_saturation_next;
 
   assign int_status_next = (int_status & ~clear_bits) | {dropped_event, overrun_event, frame_error_event, record_event};
   assign int_enable_next = (write_access && (core_address == 12'h00c)) ? core_write_data[3:0] : int_enable;
@@ -161,7 +164,7 @@
       end
       int_status <= int_status_next;
       int_enable <= int_enable_next;
-      core_interrupt <= |(int_status_next & int_enable_next);
+      core_interrupt <= |(int_status_next & int_enable_next) || (status_saturation_next && int_enable_saturation_next);
     end
   end
 
@@ -169,16 +172,36 @@
   // same cycle as the clear wins, so no event is lost.
   logic status_saturation;
 
+  assign status_saturation_clear = write_access && (core_address == 12'h004) && core_write_data[3];
+  assign status_saturation_next = saturation_event || (status_saturation && !status_saturation_clear);
+
   always_ff @(posedge regs_clk) begin
     if (rst) begin
       status_saturation <= 1'b0;
     end else if (saturation_event) begin
       status_saturation <= 1'b1;
-    end else if (write_access && (core_address == 12'h004) && core_write_data[3]) begin
+    end else if (status_saturation_clear) begin
       status_saturation <= 1'b0;
     end
   end
 
+  // Let the saturation flag raise the interrupt. The enable bit sits beside
+  // the four in INT_ENABLE, and the interrupt is formed from the next-state
+  // values of the flag and the enable, because a lone saturation event gives
+  // the gated clock one edge, at which the flag's own output is still low.
+  logic int_enable_saturation;
+
+  assign int_enable_saturation_next = (write_access && (core_address == 12'h00c)) ? core_write_data[4]
+                                                                                : int_enable_saturation;
+
+  always_ff @(posedge regs_clk) begin
+    if (rst) begin
+      int_enable_saturation <= 1'b0;
+    end else begin
+      int_enable_saturation <= int_enable_saturation_next;
+    end
+  end
+
   // Count frames and records
   logic [31:0] frame_count;
   logic [15:0] malformed_count;
@@ -235,8 +258,8 @@
     case (core_address)
       12'h000: read_value = {23'd0, ctrl_result_hold, ctrl_window_log2, 3'd0, ctrl_enable};
       12'h004: read_value = {28'd0, status_saturation, status_accumulating, status_result_buffer, status_busy};
-      12'h008: read_value = {28'd0, int_status};
-      12'h00c: read_value = {28'd0, int_enable};
+      12'h008: read_value = {27'd0, status_saturation, int_status};
+      12'h00c: read_value = {27'd0, int_enable_saturation, int_enable};
       12'h010: read_value = {16'd0, 8'(SlotCycles), 8'(MULTIPLIER_COUNT)};
       12'h018: read_value = snap_record[31:0];
       12'h01c: read_value = snap_record[63:32];
diff -ruN -x __pycache__ -x '*.pyc' -x '*.orig' -x '*.rej' c/tb/pmon_tb.sv d/tb/pmon_tb.sv
--- c/tb/pmon_tb.sv	2026-12-25 10:56:58.989493399 +0000
+++ d/tb/pmon_tb.sv	2026-12-25 10:57:03.155474614 +0000
@@ -32,6 +32,7 @@
   localparam logic [31:0] INT_OVERRUN       = 32'h0000_0004;
   localparam logic [31:0] INT_DROPPED       = 32'h0000_0008;
   localparam logic [31:0] INT_ALL           = 32'h0000_000F;
+  localparam logic [31:0] INT_SATURATION    = 32'h0000_0010;
   localparam logic [31:0] CORE_SEEN         = 32'h0000_0001;
   localparam logic [31:0] CORE_IN_RESET     = 32'h0000_0002;
   localparam logic [31:0] CORE_IRQ_ENABLE   = 32'h0000_0100;
@@ -1758,18 +1759,13 @@
     reg_check(REG_STATUS, 32'h0, STATUS_SATURATION, label);
   endtask
 
-  // Start a STATUS access on a pclk edge, and have bin 0 saturate offset cycles after it. The
-  // beat goes in on an even cycle only, since the ingress moves bin 0 onto one phase of two.
-  // Return the flag as the read saw it or as the clear left it.
-  task automatic saturation_probe(input logic write, input int offset, output logic flag);
-    logic [31:0] value;
-    logic        error;
-    int          waits;
-    longint      anchor;
-    realtime     edge_time;
-    realtime     gap;
+  // Find the pclk edge for an access that a beat offset cycles later must meet. The beat goes
+  // in on an even cycle only, since the ingress moves bin 0 onto one phase of two. Edges too
+  // close to a core edge to tell their order are skipped.
+  task automatic align_probe(input int offset, output longint anchor);
+    realtime edge_time;
+    realtime gap;
 
-    // Skip pclk edges too close to a core edge to tell their order, and those that give an odd cycle
     do begin
       @(posedge pclk);
       edge_time = $realtime;
@@ -1778,7 +1774,17 @@
       @(negedge clk_core);
       anchor = cycle;
     end while (gap < 0.02 || gap > period_ns - 0.02 || (anchor + longint'(offset)) % 2 != 0);
+  endtask
+
+  // Start a STATUS access on a pclk edge, and have bin 0 saturate offset cycles after it.
+  // Return the flag as the read saw it or as the clear left it.
+  task automatic saturation_probe(input logic write, input int offset, output logic flag);
+    logic [31:0] value;
+    logic        error;
+    int          waits;
+    longint      anchor;
 
+    align_probe(offset, anchor);
     fork
       apb_transfer(write, REG_STATUS, STATUS_SATURATION, value, error, waits);
       begin
@@ -1956,6 +1962,311 @@
     idle(1);
   endtask
 
+  // Time the saturation interrupt. The beat reaches the flag within 11 core cycles (port
+  // register, alignment, feed-forward and add), so 16 leaves margin.
+  localparam int  SATURATION_CYCLES = 16;
+  localparam int  IRQ_PCLK_CYCLES   = 4;
+  localparam real PCLK_PERIOD       = 10.0;
+  localparam int  QUIET_PCLK_CYCLES = 12;
+  localparam int  WATCH_PCLK_CYCLES = 40;
+
+  // Count the pclk cycles in which irq is low while irq_watch is set
+  logic irq_watch = 1'b0;
+  int   irq_low_cycles = 0;
+
+  always @(posedge pclk)
+    if (irq_watch && irq !== 1'b1)
+      irq_low_cycles++;
+
+  task automatic check_saturation_bits(input logic expected, input string label);
+    reg_check(REG_STATUS, expected ? STATUS_SATURATION : 32'h0, STATUS_SATURATION, {label, ": STATUS.SATURATION"});
+    reg_check(REG_INT_STATUS, expected ? INT_SATURATION : 32'h0, INT_SATURATION, {label, ": INT_STATUS.SATURATION"});
+  endtask
+
+  // Send a whole frame whose first beat saturates bin 0, and watch irq while the frame goes
+  // on. No access is made near the beat and the frame ends after the watch, so the saturation
+  // gives the register file's gated clock its only edge for the whole watch.
+  task automatic lone_saturation(input logic expected, input string label);
+    realtime beat_time;
+    realtime rise_time;
+    realtime limit;
+    int      high_cycles;
+    int      low_after_rise;
+
+    // Let the last access's handshake settle
+    repeat (QUIET_PCLK_CYCLES) @(posedge pclk);
+    if (irq !== 1'b0)
+      report_error($sformatf("%s: irq is %b before the beat", label, irq));
+
+    rise_time = -1.0;
+    high_cycles = 0;
+    low_after_rise = 0;
+    @(negedge clk_core);
+    drive_beat(1'b1, 1'b0, 9'd0, {8{12'hFFF}});
+    @(posedge clk_core);
+    beat_time = $realtime;
+    fork
+      begin
+        for (int bin = 1; bin < BINS; bin++) begin
+          @(negedge clk_core);
+          drive_beat(1'b0, bin == BINS - 1, 9'(bin), 96'h0);
+        end
+        idle(1);
+        bin0_frames++;
+      end
+      repeat (WATCH_PCLK_CYCLES) begin
+        @(posedge pclk);
+        #1;
+        if (irq === 1'b1) begin
+          high_cycles++;
+          if (rise_time < 0.0)
+            rise_time = $realtime - 1.0;
+        end else if (rise_time >= 0.0) begin
+          low_after_rise++;
+        end
+      end
+    join
+
+    limit = SATURATION_CYCLES * period_ns + IRQ_PCLK_CYCLES * PCLK_PERIOD;
+    if (!expected) begin
+      if (high_cycles != 0)
+        report_error($sformatf("%s: irq high for %0d of %0d pclk cycles", label, high_cycles, WATCH_PCLK_CYCLES));
+      else
+        $display("%s: irq stayed low for %0d pclk cycles", label, WATCH_PCLK_CYCLES);
+    end else if (rise_time < 0.0) begin
+      report_error($sformatf("%s: irq did not rise within %0d pclk cycles of the beat", label, WATCH_PCLK_CYCLES));
+    end else begin
+      $display("%s: irq rose %0.1f ns after the beat, limit %0.1f ns", label, rise_time - beat_time, limit);
+      if (rise_time - beat_time > limit)
+        report_error($sformatf("%s: irq rose %0.1f ns after the beat, later than %0.1f ns", label, rise_time - beat_time,
+                               limit));
+      if (low_after_rise != 0)
+        report_error($sformatf("%s: irq fell again for %0d pclk cycles with no access", label, low_after_rise));
+    end
+  endtask
+
+  // Find the first offset at which a STATUS read misses the saturation, which puts the
+  // saturation in the cycle where the access takes effect
+  task automatic find_meeting_offset(output int meeting);
+    logic seen;
+    logic seen_before;
+
+    meeting = -1;
+    seen_before = 1'b0;
+    for (int offset = PROBE_FIRST; offset <= PROBE_LAST && meeting < 0; offset++) begin
+      saturation_probe(1'b0, offset, seen);
+      $display("saturation %0d cycles after the access edge: read sees %b", offset, seen);
+      if (seen_before && !seen)
+        meeting = offset;
+      seen_before = seen;
+    end
+    if (meeting < 0)
+      report_error("the reads did not cross the saturation");
+  endtask
+
+  // Clear the flag, with irq up, while bin 0 saturates offset cycles after the access edge.
+  // Return the flag as the clear left it and the pclk cycles in which irq was low.
+  task automatic clear_against_saturation(input int offset, output logic flag, output int low_cycles);
+    logic [31:0] value;
+    logic        error;
+    int          waits;
+    longint      anchor;
+
+    align_probe(offset, anchor);
+    irq_low_cycles = 0;
+    irq_watch = 1'b1;
+    fork
+      apb_transfer(1'b1, REG_STATUS, STATUS_SATURATION, value, error, waits);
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
+      report_error("pslverr on a STATUS clear against a saturation");
+
+    // Give irq time to follow the flag
+    repeat (IRQ_PCLK_CYCLES + 2) @(posedge pclk);
+    irq_watch = 1'b0;
+    low_cycles = irq_low_cycles;
+    reg_read(REG_STATUS, value);
+    flag = (value & STATUS_SATURATION) != 0;
+  endtask
+
+  task automatic run_saturation_irq();
+    logic [31:0] value;
+    logic        error;
+    int          waits;
+    int          meeting;
+    logic        flag;
+    int          low_cycles;
+
+    power_up();
+    clear_seen();
+
+    // Check the reset values and the new enable bit
+    $display("saturation interrupt: reset values");
+    reg_check(REG_INT_ENABLE, 32'h0, 32'hFFFF_FFFF, "INT_ENABLE after power-up");
+    reg_check(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after power-up");
+    reg_write(REG_INT_ENABLE, INT_SATURATION);
+    reg_check(REG_INT_ENABLE, INT_SATURATION, 32'hFFFF_FFFF, "INT_ENABLE.SATURATION set");
+    reg_write(REG_INT_ENABLE, 32'h0);
+    reg_check(REG_INT_ENABLE, 32'h0, 32'hFFFF_FFFF, "INT_ENABLE.SATURATION cleared");
+
+    // Saturate with the enable clear
+    $display("saturation interrupt: saturation with the enable clear");
+    fill_bin0();
+    check_saturation_bits(1'b0, "before a saturation");
+    lone_saturation(1'b0, "saturation with the enable clear");
+    check_saturation_bits(1'b1, "after a saturation with the enable clear");
+
+    // Enable with the flag up, then write INT_STATUS, which must change nothing
+    $display("saturation interrupt: enable with the flag up, then writes to INT_STATUS");
+    reg_write(REG_INT_ENABLE, INT_SATURATION);
+    expect_irq(1'b1, "enable set with the flag up");
+    irq_low_cycles = 0;
+    irq_watch = 1'b1;
+    reg_write(REG_INT_STATUS, INT_SATURATION);
+    check_saturation_bits(1'b1, "after a write of one to INT_STATUS bit 4");
+    reg_write(REG_INT_STATUS, 32'hFFFF_FFFF);
+    check_saturation_bits(1'b1, "after a write of ones to INT_STATUS");
+    repeat (IRQ_PCLK_CYCLES + 2) @(posedge pclk);
+    irq_watch = 1'b0;
+    if (irq_low_cycles != 0)
+      report_error($sformatf("irq low for %0d pclk cycles across writes to INT_STATUS", irq_low_cycles));
+
+    // Clear through STATUS
+    $display("saturation interrupt: clear through STATUS");
+    reg_write(REG_STATUS, STATUS_SATURATION);
+    expect_irq(1'b0, "flag cleared through STATUS");
+    check_saturation_bits(1'b0, "after a clear through STATUS");
+    reg_write(REG_INT_STATUS, INT_SATURATION);
+    check_saturation_bits(1'b0, "after a write of one to INT_STATUS bit 4 with the flag clear");
+    expect_irq(1'b0, "write of one to INT_STATUS bit 4 with the flag clear");
+
+    // Saturate once with the enable set
+    $display("saturation interrupt: lone saturating beat");
+    lone_saturation(1'b1, "lone saturation with the enable set");
+    check_saturation_bits(1'b1, "after a lone saturation");
+    clear_saturation_flag("flag cleared after a lone saturation");
+    expect_irq(1'b0, "flag cleared after a lone saturation");
+
+    // Meet the clear with a saturation one cycle early, then in its own cycle
+    $display("saturation interrupt: clear against a saturation");
+    find_meeting_offset(meeting);
+    if (meeting > PROBE_FIRST) begin
+      for (int offset = meeting - 1; offset <= meeting; offset++) begin
+        send_bin0_frames(1, 12'hFFF);
+        expect_irq(1'b1, "flag set before a clear against a saturation");
+        clear_against_saturation(offset, flag, low_cycles);
+        $display("clear with a saturation %0d cycles after the access edge: flag %b, irq %b, irq low for %0d pclk cycles",
+                 offset, flag, irq, low_cycles);
+        if (offset < meeting && (flag !== 1'b0 || irq !== 1'b0))
+          report_error($sformatf("saturation a cycle before the clear: flag %b and irq %b, expected both cleared", flag,
+                                 irq));
+        if (offset == meeting && (flag !== 1'b1 || low_cycles != 0))
+          report_error($sformatf("saturation in the cycle of the clear: flag %b, irq low for %0d pclk cycles", flag,
+                                 low_cycles));
+        clear_saturation_flag("flag cleared after a clear against a saturation");
+        expect_irq(1'b0, "flag cleared after a clear against a saturation");
+      end
+    end
+
+    // Reset the APB side alone with frames going on, and read INT_ENABLE first after it
+    $display("saturation interrupt: APB reset in mid-traffic");
+    send_bin0_frames(1, 12'hFFF);
+    expect_irq(1'b1, "flag set before the APB reset");
+    bin0_value = 12'h000;
+    stop_bin0 = 1'b0;
+    fork
+      stream_bin0_frames();
+      begin
+        wait_cycles(50);
+        @(negedge pclk);
+        presetn = 1'b0;
+        repeat (5) @(posedge pclk);
+        if (irq !== 1'b0)
+          report_error("irq high during an APB reset");
+        #2 presetn = 1'b1;
+        apb_transfer(1'b0, REG_INT_ENABLE, 32'h0, value, error, waits);
+        if (error !== 1'b0 || value !== INT_SATURATION)
+          report_error($sformatf("INT_ENABLE read first after an APB reset gave pslverr %b, data %h, expected %h", error,
+                                 value, INT_SATURATION));
+        stop_bin0 = 1'b1;
+      end
+    join
+    expect_irq(1'b1, "flag and enable kept by an APB reset");
+    check_saturation_bits(1'b1, "after an APB reset");
+    clear_saturation_flag("flag cleared after an APB reset");
+    expect_irq(1'b0, "flag cleared after an APB reset");
+    lone_saturation(1'b1, "lone saturation after an APB reset");
+    check_saturation_bits(1'b1, "after a lone saturation following an APB reset");
+
+    // Reset the APB side between accesses, and write INT_ENABLE first after it
+    $display("saturation interrupt: APB reset between accesses");
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (5) @(posedge pclk);
+    #2 presetn = 1'b1;
+    reg_write(REG_INT_ENABLE, 32'h0);
+    reg_check(REG_INT_ENABLE, 32'h0, 32'hFFFF_FFFF, "INT_ENABLE written first after an APB reset");
+    expect_irq(1'b0, "flag up with the enable cleared");
+    reg_write(REG_INT_ENABLE, INT_SATURATION);
+    expect_irq(1'b1, "flag up with the enable set again");
+
+    // Reset the core alone with saturating frames going on
+    $display("saturation interrupt: core reset in mid-traffic");
+    bin0_value = 12'hFFF;
+    stop_bin0 = 1'b0;
+    fork
+      stream_bin0_frames();
+      begin
+        wait_cycles(50);
+        #0.3 rst_core_n = 1'b0;
+        value = 32'h0;
+        for (int poll = 0; poll < 50 && (value & CORE_IN_RESET) == 0; poll++)
+          reg_read(REG_CORE_RESET, value);
+        if ((value & CORE_IN_RESET) == 0)
+          report_error($sformatf("CORE_RESET reads %h during a core reset", value));
+        reg_refused(1'b1, REG_INT_ENABLE);
+        reg_refused(1'b0, REG_INT_ENABLE);
+        reg_refused(1'b0, REG_INT_STATUS);
+        expect_irq(1'b0, "irq with the core in reset");
+
+        // Read INT_ENABLE in the first cycle after the reset, which may still be refused
+        @(posedge clk_core);
+        #0.1 rst_core_n = 1'b1;
+        apb_transfer(1'b0, REG_INT_ENABLE, 32'h0, value, error, waits);
+        $display("INT_ENABLE read in the first cycle after the core reset: pslverr %b, data %h", error, value);
+        if (value !== 32'h0)
+          report_error($sformatf("INT_ENABLE read in the first cycle after a core reset gave %h", value));
+        wait_core_ready();
+        reg_check(REG_INT_ENABLE, 32'h0, 32'hFFFF_FFFF, "INT_ENABLE read first once the core is out of reset");
+        check_saturation_bits(1'b0, "after a core reset");
+        clear_seen();
+        stop_bin0 = 1'b1;
+      end
+    join
+    expect_irq(1'b0, "irq after a core reset");
+
+    // Saturate again, which must raise no interrupt until the enable is written
+    $display("saturation interrupt: saturation after the core reset");
+    fill_bin0();
+    check_saturation_bits(1'b0, "refilled window");
+    lone_saturation(1'b0, "saturation with the enable cleared by a core reset");
+    check_saturation_bits(1'b1, "after a saturation following a core reset");
+    reg_write(REG_INT_ENABLE, INT_SATURATION);
+    reg_check(REG_INT_ENABLE, INT_SATURATION, 32'hFFFF_FFFF, "INT_ENABLE written after a core reset");
+    expect_irq(1'b1, "enable set after a core reset with the flag up");
+    clear_saturation_flag("flag cleared at the end");
+    expect_irq(1'b0, "flag cleared at the end");
+    idle(1);
+  endtask
+
   // Hold the results across several sweeps
   task automatic run_hold();
     logic [31:0] shown_words [0:BINS-1];
@@ -2208,7 +2519,7 @@
     reg_check(REG_CTRL, 32'h0000_00A0, 32'hFFFF_FFFF, "CTRL fields");
     reg_write(REG_CTRL, 32'h0);
     reg_write(REG_INT_ENABLE, 32'hFFFF_FFFF);
-    reg_check(REG_INT_ENABLE, INT_ALL, 32'hFFFF_FFFF, "INT_ENABLE written with ones");
+    reg_check(REG_INT_ENABLE, INT_ALL | INT_SATURATION, 32'hFFFF_FFFF, "INT_ENABLE written with ones");
     reg_write(REG_INT_ENABLE, 32'h0000_0005);
     reg_check(REG_INT_ENABLE, 32'h0000_0005, 32'hFFFF_FFFF, "INT_ENABLE fields");
     reg_write(REG_INT_ENABLE, 32'h0);
@@ -2355,6 +2666,7 @@
       "cases":      limit_us = 3000.0;
       "saturation": limit_us = 6000.0;
       "snapshot":   limit_us = 1000.0;
+      "registers":  limit_us = 1600.0;
       "hold":       limit_us = 1000.0;
       "overrun":    limit_us = 2000.0;
       default:      limit_us = 600.0;
@@ -2382,8 +2694,16 @@
       "hold":       run_hold();
       "snapshot":   run_snapshot();
       "regmap":     run_regmap();
+      // The sign-off bench takes twelve runs at most, so the snapshot and the
+      // register map share one to leave ECO 3's saturation_irq a run of its
+      // own. The snapshot goes first, since it counts records from the start.
+      "registers": begin
+        run_snapshot();
+        run_regmap();
+      end
       "idle_gates": run_idle_gates();
       "notch":      run_notch();
+      "saturation_irq": run_saturation_irq();
       default:      report_error({"unknown test ", test_name});
     endcase
 
