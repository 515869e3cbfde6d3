// Training ingress

module pmon_ingress (
  input  logic        clk,
  input  logic        rst,

  input  logic        train_valid,
  input  logic        train_sof,
  input  logic        train_eof,
  input  logic [8:0]  train_bin,
  input  logic [95:0] train_data,

  input  logic        ctrl_enable,
  input  logic [3:0]  ctrl_window_log2,

  input  logic        acc_set,
  input  logic        set_pending,
  input  logic        solver_holds,

  output logic        window_start,
  output logic        window_start_set,
  output logic        window_done,
  output logic        window_frame_error,
  output logic        window_overrun,
  output logic [3:0]  window_log2,

  output logic        beat_ahead,
  output logic        beat_valid,
  output logic [8:0]  beat_bin,
  output logic        beat_set,
  output logic [95:0] beat_data,

  output logic        accumulating,
  output logic        frame_taken,
  output logic        frame_error,
  output logic        frame_discarded
);

  // Register the input at the west edge
  logic        in_valid;
  logic        in_sof;
  logic        in_eof;
  logic [8:0]  in_bin;
  logic [95:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_eof <= 1'b0;
    end else begin
      in_valid <= train_valid;
      in_sof <= train_sof;
      in_eof <= train_eof;
    end
    in_bin <= train_bin;
    in_data <= train_data;
  end

  // Toggle the alignment phase
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Track the frame and window
  logic        in_frame;
  logic        frame_broken;
  logic        frame_last;
  logic        frame_delay;
  logic        frame_set;
  logic [8:0]  expect_bin;
  logic        window_open;
  logic [15:0] window_index;
  logic        window_set;
  logic        window_error;
  logic        overrun_pending;

  // Check the frame in progress
  logic sof;
  logic fault_gap;
  logic fault_order;
  logic fault_abort;
  logic frame_fault;
  logic frame_beat;
  logic frame_end;
  logic done_now;

  assign sof = in_valid && in_sof;
  assign fault_gap = !in_valid;
  assign fault_order = (in_bin != expect_bin) || (in_eof != (in_bin == 9'd511));
  assign fault_abort = sof;
  assign frame_fault = ctrl_enable && in_frame && (frame_broken || fault_gap || fault_abort || fault_order);
  assign frame_beat = ctrl_enable && in_frame && !frame_fault;
  assign frame_end = frame_fault || (frame_beat && in_eof);
  assign done_now = frame_end && frame_last;

  // Start a frame, in a new window when none is open
  logic new_window;
  logic set_free;
  logic take;
  logic start_set;
  logic first_bad;
  logic next_last;

  assign new_window = !window_open || done_now;
  assign set_free = done_now ? !solver_holds : !set_pending;
  assign take = ctrl_enable && sof && (!new_window || set_free);
  assign start_set = done_now ? !acc_set : acc_set;
  assign first_bad = (in_bin != 9'd0) || in_eof;
  assign next_last = new_window ? (ctrl_window_log2 == 4'd0) : ((window_index + 16'd1) == ((16'd1 << window_log2) - 16'd1));

  assign window_start = take && new_window;
  assign window_start_set = start_set;
  assign window_done = done_now;
  assign window_frame_error = window_error || frame_fault;
  assign window_overrun = overrun_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
    end else if (!ctrl_enable) begin
      in_frame <= 1'b0;
    end else if (take) begin
      in_frame <= 1'b1;
    end else if (frame_end) begin
      in_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      frame_broken <= first_bad;
      frame_last <= next_last;
      frame_delay <= phase;
      frame_set <= new_window ? start_set : window_set;
      expect_bin <= 9'd1;
    end else if (frame_beat) begin
      expect_bin <= expect_bin + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_open <= 1'b0;
      window_error <= 1'b0;
      overrun_pending <= 1'b0;
    end else begin
      if (!ctrl_enable) begin
        window_open <= 1'b0;
      end else if (window_start) begin
        window_open <= 1'b1;
      end else if (done_now) begin
        window_open <= 1'b0;
      end

      if (window_start) begin
        window_error <= 1'b0;
      end else if (frame_fault) begin
        window_error <= 1'b1;
      end

      if (ctrl_enable && sof && !take) begin
        overrun_pending <= 1'b1;
      end else if (done_now) begin
        overrun_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      window_log2 <= ctrl_window_log2;
      window_index <= 16'd0;
      window_set <= start_set;
    end else if (take) begin
      window_index <= window_index + 16'd1;
    end
  end

  // Register the checked beat
  logic        check_valid;
  logic        check_delay;
  logic        check_set;
  logic [8:0]  check_bin;
  logic [95:0] check_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= frame_beat || (take && !first_bad);
    end
    check_delay <= take ? phase : frame_delay;
    check_set <= take ? (new_window ? start_set : window_set) : frame_set;
    check_bin <= in_bin;
    check_data <= in_data;
  end

  // Delay a frame by one cycle to keep bin 0 on phase 0
  logic        delay_valid;
  logic        delay_delay;
  logic        delay_set;
  logic [8:0]  delay_bin;
  logic [95:0] delay_data;

  // Drop the beat just before a train_sof that cuts the frame, whether or
  // not the frame is delayed, so the cut frame loses the same beats either way.
  logic drop_previous;

  assign drop_previous = ctrl_enable && in_frame && sof;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= check_valid && !drop_previous;
    end
    delay_delay <= check_delay;
    delay_set <= check_set;
    delay_bin <= check_bin;
    delay_data <= check_data;
  end

  // Pick the beat for this phase. With the beat before a cutting train_sof
  // dropped, a delayed and an undelayed beat never meet.
  logic pick_check;
  logic pick_delay;

  assign pick_check = check_valid && !check_delay && !drop_previous;
  assign pick_delay = delay_valid && delay_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pick_check || pick_delay;
    end
    beat_set <= pick_check ? check_set : delay_set;
    beat_bin <= pick_check ? check_bin : delay_bin;
    beat_data <= pick_check ? check_data : delay_data;
  end

  assign beat_ahead = check_valid || delay_valid;

  // Report events
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_taken <= 1'b0;
      frame_error <= 1'b0;
      frame_discarded <= 1'b0;
    end else begin
      frame_taken <= take;
      frame_error <= frame_fault;
      frame_discarded <= ctrl_enable && sof && !take;
    end
  end

  assign accumulating = window_open;

endmodule
