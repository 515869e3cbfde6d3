// Ingress checks and frame alignment bench

module ingress_tb;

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
  logic        set_pending = 1'b0;

  logic        window_start;
  logic        window_start_set;
  logic        window_done;
  logic        window_frame_error;
  logic        window_overrun;
  logic [3:0]  window_log2;
  logic        beat_ahead;
  logic        beat_valid;
  logic [8:0]  beat_bin;
  logic        beat_set;
  logic [95:0] beat_data;
  logic        accumulating;
  logic        frame_taken;
  logic        frame_error;
  logic        frame_discarded;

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
    .acc_set            (1'b0),
    .set_pending        (set_pending),
    .solver_holds       (1'b0),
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

  // Name the frame kinds
  typedef enum int {
    GOOD,
    ABORT,
    GAP,
    WRONG_BIN,
    EARLY_EOF,
    MISSING_EOF,
    FIRST_BIN,
    FIRST_EOF
  } kind_t;

  // Queue expected beats
  typedef struct {
    logic [8:0]  bin;
    logic [95:0] data;
  } beat_t;

  beat_t expected [$];

  int passed = 0;
  int failed = 0;
  int dropped = 0;
  int beats_seen = 0;
  int taken_count = 0;
  int error_count = 0;
  int discard_count = 0;
  int done_count = 0;
  int done_error_count = 0;
  int done_overrun_count = 0;
  logic checking = 1'b1;

  task automatic fail(input string what);
    failed++;
    $display("FAIL %s at %0t", what, $time);
  endtask

  // Check every beat leaving the ingress
  always @(posedge clk) begin
    if (!rst && beat_valid) begin
      beats_seen++;
      if (beat_bin[0] != u_ingress.phase) begin
        fail($sformatf("bin %0d on the wrong phase", beat_bin));
      end
      if (!checking) begin
        passed++;
      end else if (expected.size() == 0) begin
        fail($sformatf("unexpected beat of bin %0d", beat_bin));
      end else begin
        beat_t want;
        want = expected.pop_front();
        if ((want.bin == beat_bin) && (want.data == beat_data)) begin
          passed++;
        end else begin
          fail($sformatf("beat of bin %0d, want bin %0d", beat_bin, want.bin));
        end
      end
    end
  end

  // Count events
  always @(posedge clk) begin
    if (!rst) begin
      taken_count += int'(frame_taken);
      error_count += int'(frame_error);
      discard_count += int'(frame_discarded);
      if (window_done) begin
        done_count++;
        done_error_count += int'(window_frame_error);
        done_overrun_count += int'(window_overrun);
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

  // Send a frame of the given kind, faulting at beat position
  task automatic send_frame(input kind_t kind, input int position, input logic take);
    for (int k = 0; k < 512; k++) begin
      logic [95:0] data;
      logic [8:0]  bin;
      logic        sof;
      logic        eof;
      logic        valid;
      data = random_data();
      bin = 9'(k);
      sof = k == 0;
      eof = k == 511;
      valid = 1'b1;
      if ((kind == ABORT) && (k == position)) begin
        // Expect the beat just before the cutting train_sof to be dropped
        if (take && (k > 0)) begin
          void'(expected.pop_back());
          dropped++;
        end
        return;
      end
      if ((kind == GAP) && (k == position)) begin
        valid = 1'b0;
      end
      if ((kind == WRONG_BIN) && (k == position)) begin
        bin = 9'(k + 5);
      end
      if ((kind == EARLY_EOF) && (k == position)) begin
        eof = 1'b1;
      end
      if ((kind == MISSING_EOF) && (k == 511)) begin
        eof = 1'b0;
      end
      if ((kind == FIRST_BIN) && (k == 0)) begin
        bin = 9'd3;
      end
      if ((kind == FIRST_EOF) && (k == 0)) begin
        eof = 1'b1;
      end
      drive(valid, sof, eof, bin, data);
      if (take && valid && (kind != FIRST_BIN) && (kind != FIRST_EOF) && !((kind != GOOD) && (kind != MISSING_EOF) && (k >= position)) && !((kind == MISSING_EOF) && (k == 511))) begin
        expected.push_back('{bin, data});
      end
    end
  endtask

  task automatic expect_count(input string what, input int got, input int want);
    if (got == want) begin
      passed++;
    end else begin
      fail($sformatf("%s: got %0d, want %0d", what, got, want));
    end
  endtask

  task automatic drain();
    idle(8);
    expect_count("beats left over", expected.size(), 0);
    expected.delete();
  endtask

  initial begin
    int frames;
    int errors;

    repeat (6) @(negedge clk);
    rst = 1'b0;
    ctrl_enable = 1'b1;
    ctrl_window_log2 = 4'd1;
    idle(3);

    // Send good frames with gaps of 0 to 3 cycles
    $display("good frames, gaps 0 to 3");
    frames = 0;
    for (int gap = 0; gap < 4; gap++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        send_frame(GOOD, 0, 1'b1);
        frames++;
        idle(gap);
      end
    end
    drain();
    expect_count("frames taken", taken_count, frames);
    expect_count("windows done", done_count, frames / 2);
    expect_count("frame errors", error_count, 0);

    // Send every malformed kind after gaps of 0 to 3 cycles
    $display("malformed frames");
    errors = 0;
    for (int gap = 0; gap < 4; gap++) begin
      send_frame(GAP, 100 + gap, 1'b1);
      idle(gap);
      send_frame(WRONG_BIN, 201 + gap, 1'b1);
      idle(gap);
      send_frame(EARLY_EOF, 300, 1'b1);
      idle(gap);
      send_frame(MISSING_EOF, 0, 1'b1);
      idle(gap);
      send_frame(FIRST_BIN, 0, 1'b1);
      idle(gap);
      send_frame(FIRST_EOF, 0, 1'b1);
      idle(gap);
      send_frame(GOOD, 0, 1'b1);
      idle(gap);
      send_frame(GOOD, 0, 1'b1);
      idle(gap);
      frames += 8;
      errors += 6;
    end
    drain();
    expect_count("frames taken", taken_count, frames);
    expect_count("frame errors", error_count, errors);
    expect_count("windows done", done_count, frames / 2);

    // Cut frames by a new train_sof after even and odd counts of beats
    $display("aborted frames");
    for (int cut = 1; cut < 9; cut++) begin
      idle(cut % 2);
      send_frame(ABORT, cut, 1'b1);
      send_frame(ABORT, cut + 2, 1'b1);
      send_frame(GOOD, 0, 1'b1);
      frames += 3;
      errors += 2;
    end
    idle(1);
    send_frame(GOOD, 0, 1'b1);
    frames++;
    drain();
    expect_count("frames taken", taken_count, frames);
    expect_count("frame errors", error_count, errors);
    expect_count("windows done", done_count, frames / 2);
    $display("beats dropped before a cutting train_sof: %0d", dropped);

    // Discard whole frames while no set is free and flag the next record
    $display("overrun");
    if (frames % 2 == 1) begin
      send_frame(GOOD, 0, 1'b1);
      frames++;
      drain();
    end
    ctrl_window_log2 = 4'd0;
    set_pending = 1'b1;
    send_frame(GOOD, 0, 1'b0);
    send_frame(GOOD, 0, 1'b0);
    idle(2);
    set_pending = 1'b0;
    send_frame(GOOD, 0, 1'b1);
    frames++;
    drain();
    expect_count("frames discarded", discard_count, 2);
    expect_count("overrun flags", done_overrun_count, 1);
    expect_count("frames taken", taken_count, frames);

    // Clear ENABLE to cut a frame without error
    $display("enable cleared");
    ctrl_window_log2 = 4'd2;
    checking = 1'b0;
    fork
      send_frame(GOOD, 0, 1'b0);
      begin
        repeat (40) @(negedge clk);
        ctrl_enable = 1'b0;
      end
    join
    frames++;
    idle(8);
    checking = 1'b1;
    expected.delete();
    expect_count("accumulating after disable", int'(accumulating), 0);
    expect_count("frame errors", error_count, errors);
    send_frame(GOOD, 0, 1'b0);
    ctrl_enable = 1'b1;
    ctrl_window_log2 = 4'd0;
    idle(1);
    send_frame(GOOD, 0, 1'b1);
    frames++;
    drain();
    expect_count("frames taken", taken_count, frames);
    expect_count("frame errors", error_count, errors);

    expect_count("frame-error flags", int'(done_error_count > 0), 1);
    $display("%0d beats checked", beats_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("ingress_tb failed");
    end
    $finish;
  end

endmodule
