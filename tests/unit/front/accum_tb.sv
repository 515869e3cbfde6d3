// Accumulator and bank bench

module accum_tb;

  localparam int MultiplierCount = 8;
  localparam int SlotCycles = pmon_slot_pkg::slot_cycles(MultiplierCount);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #454 clk = !clk;

  // Drive the training input and configuration
  logic        train_valid = 1'b0;
  logic        train_sof = 1'b0;
  logic        train_eof = 1'b0;
  logic [8:0]  train_bin = 9'd0;
  logic [95:0] train_data = 96'd0;
  logic        ctrl_enable = 1'b0;
  logic [3:0]  ctrl_window_log2 = 4'd0;
  logic        fit_done = 1'b0;

  logic         acc_set;
  logic         set_pending;
  logic         solver_holds;
  logic         window_start;
  logic         window_start_set;
  logic         window_done;
  logic         window_frame_error;
  logic         window_overrun;
  logic [3:0]   window_log2;
  logic         beat_ahead;
  logic         beat_valid;
  logic [8:0]   beat_bin;
  logic         beat_set;
  logic [95:0]  beat_data;
  logic         accumulating;
  logic         frame_taken;
  logic         frame_error;
  logic         frame_discarded;
  logic         sweep_clock_enable;
  logic         sweep_start;
  logic         sweep_frame_error;
  logic         sweep_overrun;
  logic         sweep_saturation;
  logic [3:0]   sweep_window_log2;
  logic         pair_valid;
  logic [8:0]   pair_slot;
  logic         pair_first;
  logic         pair_last;
  logic [191:0] bin_a_sums;
  logic [191:0] bin_b_sums;
  logic         saturation_event;

  pmon_ingress u_ingress (
    .clk                (clk),
    .rst                (rst),
    .train_valid        (train_valid),
    .train_sof          (train_sof),
    .train_eof          (train_eof),
    .train_bin          (train_bin),
    .train_data         (train_data),
    .ctrl_enable        (ctrl_enable),
    .ctrl_window_log2   (ctrl_window_log2),
    .acc_set            (acc_set),
    .set_pending        (set_pending),
    .solver_holds       (solver_holds),
    .window_start       (window_start),
    .window_start_set   (window_start_set),
    .window_done        (window_done),
    .window_frame_error (window_frame_error),
    .window_overrun     (window_overrun),
    .window_log2        (window_log2),
    .beat_ahead         (beat_ahead),
    .beat_valid         (beat_valid),
    .beat_bin           (beat_bin),
    .beat_set           (beat_set),
    .beat_data          (beat_data),
    .accumulating       (accumulating),
    .frame_taken        (frame_taken),
    .frame_error        (frame_error),
    .frame_discarded    (frame_discarded)
  );

  pmon_banks #(
    .MULTIPLIER_COUNT (MultiplierCount)
  ) u_banks (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .window_start       (window_start),
    .window_start_set   (window_start_set),
    .window_done        (window_done),
    .window_frame_error (window_frame_error),
    .window_overrun     (window_overrun),
    .window_log2        (window_log2),
    .acc_set            (acc_set),
    .set_pending        (set_pending),
    .solver_holds       (solver_holds),
    .beat_ahead         (beat_ahead),
    .beat_valid         (beat_valid),
    .beat_bin           (beat_bin),
    .beat_set           (beat_set),
    .beat_data          (beat_data),
    .fit_done           (fit_done),
    .solver_busy        (1'b0),
    .sweep_clock_enable (sweep_clock_enable),
    .sweep_start        (sweep_start),
    .sweep_frame_error  (sweep_frame_error),
    .sweep_overrun      (sweep_overrun),
    .sweep_saturation   (sweep_saturation),
    .sweep_window_log2  (sweep_window_log2),
    .pair_valid         (pair_valid),
    .pair_slot          (pair_slot),
    .pair_first         (pair_first),
    .pair_last          (pair_last),
    .bin_a_sums         (bin_a_sums),
    .bin_b_sums         (bin_b_sums),
    .saturation_event   (saturation_event)
  );

  // Keep reference windows in four slots
  logic [191:0] window_sums [4][512];
  int           window_fill [4];
  bit           model_frame_error [4];
  bit           model_overrun [4];
  bit           model_saturation [4];
  logic [3:0]   model_log2 [4];
  int           next_window = 0;
  int           open_window = -1;
  int           done_windows [$];
  int           swept = 0;

  function automatic void open_new_window();
    open_window = next_window;
    next_window = (next_window + 1) % 4;
    window_fill[open_window] = 0;
    model_frame_error[open_window] = 1'b0;
    model_overrun[open_window] = 1'b0;
    model_saturation[open_window] = 1'b0;
    model_log2[open_window] = ctrl_window_log2;
  endfunction

  function automatic void add_beat(int bin, logic [95:0] data);
    logic [191:0] value;
    value = (bin < window_fill[open_window]) ? window_sums[open_window][bin] : 192'd0;
    for (int c = 0; c < 8; c++) begin
      int beat;
      int total;
      beat = int'(signed'(data[12*c +: 12]));
      total = int'(signed'(value[24*c +: 24])) + beat;
      if (total > 8388607) begin
        total = 8388607;
        model_saturation[open_window] = 1'b1;
      end
      if (total < -8388608) begin
        total = -8388608;
        model_saturation[open_window] = 1'b1;
      end
      value[24*c +: 24] = 24'(total);
    end
    window_sums[open_window][bin] = value;
    if (bin >= window_fill[open_window]) begin
      window_fill[open_window] = bin + 1;
    end
  endfunction

  function automatic logic [191:0] window_read(int window, int bin);
    return (bin < window_fill[window]) ? window_sums[window][bin] : 192'd0;
  endfunction

  int passed = 0;
  int failed = 0;
  int windows_frames = 0;
  int window_length = 1;
  bit overrun_pending = 1'b0;
  int discards_expected = 0;
  int discards_seen = 0;
  int records = 0;

  // Model the sets to tell which frames the block must take
  bit model_solver_busy = 1'b0;
  bit model_pending = 1'b0;

  task automatic fail(input string what);
    failed++;
    $display("FAIL %s at %0t", what, $time);
  endtask

  task automatic expect_value(input string what, input logic [191:0] got, input logic [191:0] want);
    if (got === want) begin
      passed++;
    end else begin
      fail($sformatf("%s: got %h, want %h", what, got, want));
    end
  endtask

  // Close the window once its last frame has ended
  task automatic frame_ended(input bit error);
    model_frame_error[open_window] |= error;
    windows_frames++;
    if (windows_frames == window_length) begin
      model_overrun[open_window] = overrun_pending;
      overrun_pending = 1'b0;
      done_windows.push_back(open_window);
      open_window = -1;
      windows_frames = 0;
      if (model_solver_busy) begin
        model_pending = 1'b1;
      end else begin
        model_solver_busy = 1'b1;
      end
    end
  endtask

  // Check each pair against the reference
  int last_pair_time = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst && pair_valid) begin
      if (pair_first) begin
        if (done_windows.size() == 0) begin
          fail("sweep without a finished window");
        end else begin
          swept = done_windows.pop_front();
        end
      end else if ((cycle - last_pair_time) != SlotCycles) begin
        fail($sformatf("pair %0d after %0d cycles", pair_slot, cycle - last_pair_time));
      end
      last_pair_time = cycle;
      expect_value($sformatf("bin %0d", pair_slot), bin_a_sums, window_read(swept, int'(pair_slot)));
      expect_value($sformatf("bin %0d", pair_slot + 1), bin_b_sums, window_read(swept, int'(pair_slot) + 1));
    end
    if (!rst) begin
      discards_seen += int'(frame_discarded);
    end
  end

  // Fail a bank that reads and writes in one cycle
  always @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 2; b++) begin
        if (u_banks.issue_valid && u_banks.issue_add && (u_banks.issue_bank == 1'(b)) && u_banks.write_valid[b] && (u_banks.write_set[b] == u_banks.issue_set)) begin
          fail($sformatf("bank %0d reads and writes in one cycle", b));
        end
        if (u_banks.write_valid[b] && u_banks.request_valid && (u_banks.write_set[b] == u_banks.solve_set)) begin
          fail("sweep reads a set that is still written");
        end
      end
    end
  end

  // Finish each sweep in the middle of a frame, so that it never meets a
  // first beat in the same cycle
  int position = 0;
  bit driving = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (!rst && pair_valid && pair_last) begin
        repeat (40) @(negedge clk);
        while (driving && ((position < 100) || (position > 400))) begin
          @(negedge clk);
        end
        @(negedge clk);
        fit_done = 1'b1;
        expect_value("frame-error flag", {191'd0, sweep_frame_error}, {191'd0, model_frame_error[swept]});
        expect_value("overrun flag", {191'd0, sweep_overrun}, {191'd0, model_overrun[swept]});
        expect_value("saturation flag", {191'd0, sweep_saturation}, {191'd0, model_saturation[swept]});
        expect_value("window length", {188'd0, sweep_window_log2}, {188'd0, model_log2[swept]});
        records++;
        @(negedge clk);
        fit_done = 1'b0;
        if (model_pending) begin
          model_pending = 1'b0;
        end else begin
          model_solver_busy = 1'b0;
        end
      end
    end
  end

  // Drive one beat for a cycle
  task automatic drive(input logic valid, input logic sof, input logic eof, input logic [8:0] bin, input logic [95:0] data);
    @(negedge clk);
    train_valid = valid;
    train_sof = sof;
    train_eof = eof;
    train_bin = bin;
    train_data = data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(1'b0, 1'b0, 1'b0, 9'd0, 96'd0);
    end
  endtask

  function automatic logic [95:0] random_data();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  // Send a frame of length beats. A shorter one ends with a gap in
  // train_valid, or with a new train_sof when cut is set.
  task automatic send_frame(input int length, input bit cut);
    bit taken;
    taken = (open_window >= 0) || !model_pending;
    if (taken && (open_window < 0)) begin
      open_new_window();
    end
    if (!taken) begin
      overrun_pending = 1'b1;
      discards_expected++;
    end
    driving = 1'b1;
    for (int k = 0; k < length; k++) begin
      logic [95:0] data;
      data = random_data();
      position = k;
      drive(1'b1, k == 0, k == 511, 9'(k), data);

      // Leave out the beat just before a cutting train_sof, which the ingress drops
      if (taken && !(cut && (length < 512) && (k == length - 1))) begin
        add_beat(k, data);
      end
    end
    driving = 1'b0;
    if (taken) begin
      frame_ended(length < 512);
    end
    if ((length < 512) && !cut) begin
      drive(1'b0, 1'b0, 1'b0, 9'd0, 96'd0);
    end
  endtask

  // Send a frame whose first bins carry beats that drive the sums to both limits
  task automatic send_limit_frame();
    driving = 1'b1;
    for (int k = 0; k < 512; k++) begin
      logic [95:0] data;
      data = random_data();
      if (k < 4) begin
        for (int c = 0; c < 8; c++) begin
          data[12*c +: 12] = c[0] ? 12'h800 : 12'h7ff;
        end
      end
      position = k;
      drive(1'b1, k == 0, k == 511, 9'(k), data);
      add_beat(k, data);
    end
    driving = 1'b0;
    frame_ended(1'b0);
  endtask

  // Write a bin of the open window straight into its macros
  task automatic poke(input logic set, input int bin, input logic [191:0] value);
    int address;
    address = bin / 2;
    case ({set, bin[0]})
      2'b00: begin
        u_banks.u_sram_a_even_0.u_macro.memory[address] = value[63:0];
        u_banks.u_sram_a_even_1.u_macro.memory[address] = value[127:64];
        u_banks.u_sram_a_even_2.u_macro.memory[address] = value[191:128];
      end
      2'b01: begin
        u_banks.u_sram_a_odd_0.u_macro.memory[address] = value[63:0];
        u_banks.u_sram_a_odd_1.u_macro.memory[address] = value[127:64];
        u_banks.u_sram_a_odd_2.u_macro.memory[address] = value[191:128];
      end
      2'b10: begin
        u_banks.u_sram_b_even_0.u_macro.memory[address] = value[63:0];
        u_banks.u_sram_b_even_1.u_macro.memory[address] = value[127:64];
        u_banks.u_sram_b_even_2.u_macro.memory[address] = value[191:128];
      end
      default: begin
        u_banks.u_sram_b_odd_0.u_macro.memory[address] = value[63:0];
        u_banks.u_sram_b_odd_1.u_macro.memory[address] = value[127:64];
        u_banks.u_sram_b_odd_2.u_macro.memory[address] = value[191:128];
      end
    endcase
    window_sums[open_window][bin] = value;
  endtask

  task automatic wait_records(input int count);
    int timeout;
    timeout = 0;
    while ((records < count) && (timeout < 20000)) begin
      idle(1);
      timeout++;
    end
    if (records < count) begin
      fail("record missing");
    end
    idle(50);
  endtask

  task automatic wait_idle();
    int timeout;
    timeout = 0;
    while ((model_solver_busy || (done_windows.size() != 0)) && (timeout < 40000)) begin
      idle(1);
      timeout++;
    end
    if (model_solver_busy) begin
      fail("sweeps did not finish");
    end
    idle(50);
  endtask

  task automatic set_window(input int log2);
    ctrl_window_log2 = 4'(log2);
    window_length = 1 << log2;
  endtask

  initial begin
    repeat (6) @(negedge clk);
    rst = 1'b0;
    ctrl_enable = 1'b1;
    idle(3);

    // Sum four frames with gaps of 0 to 3 cycles
    $display("window of four frames, gaps 0 to 3");
    set_window(2);
    for (int gap = 0; gap < 4; gap++) begin
      send_frame(512, 1'b0);
      idle(gap);
    end
    wait_records(1);

    // Cut frames after 2 and 4 beats by a new first beat, so that the same
    // bins are read again before their writes land
    $display("cut frames and the fill count");
    send_frame(2, 1'b1);
    send_frame(4, 1'b1);
    send_frame(512, 1'b0);
    idle(1);
    send_frame(512, 1'b0);
    wait_records(2);

    // Cut a first frame by a gap, leaving old data of the set unread
    $display("first frame cut at bin 300");
    set_window(0);
    send_frame(300, 1'b0);
    wait_records(3);
    send_frame(101, 1'b0);
    wait_records(4);

    // Drive sums past both limits
    $display("saturation");
    set_window(1);
    send_frame(512, 1'b0);
    idle(20);
    for (int bin = 0; bin < 4; bin++) begin
      logic [191:0] value;
      for (int c = 0; c < 8; c++) begin
        value[24*c +: 24] = c[0] ? 24'h800100 : 24'h7fff00;
      end
      poke(acc_set, bin, value);
    end
    send_limit_frame();
    wait_records(5);

    // Send windows of one frame back to back. Frames without a free set are
    // discarded and the next record carries the overrun flag.
    $display("overrun");
    set_window(0);
    for (int frame = 0; frame < 24; frame++) begin
      send_frame(512, 1'b0);
    end
    idle(20);
    wait_idle();
    expect_value("discarded frames", 192'(discards_seen), 192'(discards_expected));
    expect_value("windows left", 192'(done_windows.size()), 192'd0);
    if (discards_expected == 0) begin
      fail("no frame was discarded");
    end

    $display("%0d records, %0d frames discarded", records, discards_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("accum_tb failed");
    end
    $finish;
  end

endmodule
