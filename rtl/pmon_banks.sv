// Accumulator banks and sweep sequencer

module pmon_banks #(
  parameter int MULTIPLIER_COUNT = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         window_start,
  input  logic         window_start_set,
  input  logic         window_done,
  input  logic         window_frame_error,
  input  logic         window_overrun,
  input  logic [3:0]   window_log2,
  output logic         acc_set,
  output logic         set_pending,
  output logic         solver_holds,

  input  logic         beat_ahead,
  input  logic         beat_valid,
  input  logic [8:0]   beat_bin,
  input  logic         beat_set,
  input  logic [95:0]  beat_data,

  input  logic         fit_done,
  input  logic         solver_busy,
  output logic         sweep_clock_enable,
  output logic         sweep_start,
  output logic         sweep_frame_error,
  output logic         sweep_overrun,
  output logic         sweep_saturation,
  output logic [3:0]   sweep_window_log2,

  output logic         pair_valid,
  output logic [8:0]   pair_slot,
  output logic         pair_first,
  output logic         pair_last,
  output logic [191:0] bin_a_sums,
  output logic [191:0] bin_b_sums,

  output logic         saturation_event
);

  localparam int SlotCycles = pmon_slot_pkg::slot_cycles(MULTIPLIER_COUNT);

  // The last write of a window lands 7 cycles after the hand-over and the
  // first sweep read DrainCycles + 2 cycles after it.
  localparam int DrainCycles = 9;

  // Hand the sets over
  logic       done_seen;
  logic       sweep_done;
  logic       pending_frame_error;
  logic       pending_overrun;
  logic [3:0] pending_window_log2;
  logic       solve_set;
  logic       handover;
  logic       handover_frame_error;
  logic       handover_overrun;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= fit_done;
    end
  end

  assign sweep_done = solver_holds && fit_done && !done_seen;
  assign handover = (sweep_done && set_pending) || (window_done && (!solver_holds || sweep_done));
  assign handover_frame_error = set_pending ? pending_frame_error : window_frame_error;
  assign handover_overrun = set_pending ? pending_overrun : window_overrun;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_set <= 1'b0;
      set_pending <= 1'b0;
      solver_holds <= 1'b0;
    end else begin
      if (handover) begin
        acc_set <= !acc_set;
      end else if (window_start) begin
        acc_set <= window_start_set;
      end

      if (handover) begin
        set_pending <= 1'b0;
      end else if (window_done) begin
        set_pending <= 1'b1;
      end

      if (handover) begin
        solver_holds <= 1'b1;
      end else if (sweep_done) begin
        solver_holds <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_done && !handover) begin
      pending_frame_error <= window_frame_error;
      pending_overrun <= window_overrun;
      pending_window_log2 <= window_log2;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      solve_set <= acc_set;
      sweep_frame_error <= handover_frame_error;
      sweep_overrun <= handover_overrun;
      sweep_window_log2 <= set_pending ? pending_window_log2 : window_log2;
    end
  end

  // Track fill counts and saturation of the two sets
  logic [9:0] fill [2];
  logic [1:0] saturated;
  logic       beat_add;
  logic       issue_saturation;
  logic       saturation_set;

  assign beat_add = {1'b0, beat_bin} < fill[beat_set];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill[0] <= 10'd0;
      fill[1] <= 10'd0;
      saturated <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (window_start && (window_start_set == 1'(s))) begin
          fill[s] <= 10'd0;
          saturated[s] <= 1'b0;
        end else begin
          if (beat_valid && !beat_add && (beat_set == 1'(s))) begin
            fill[s] <= {1'b0, beat_bin} + 10'd1;
          end
          if (issue_saturation && (saturation_set == 1'(s))) begin
            saturated[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Gate the accumulator clock
  logic accum_clk;
  logic accum_enable;
  logic issue_valid;
  logic even_busy;
  logic odd_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      accum_enable <= 1'b0;
    end else begin
      accum_enable <= beat_ahead || beat_valid || issue_valid || even_busy || odd_busy;
    end
  end

  pmon_clock_gate u_gate_accum (
    .clk         (clk),
    .enable      (accum_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (accum_clk)
  );

  // Issue the beat to its bank
  logic        issue_add;
  logic        issue_bank;
  logic        issue_set;
  logic [7:0]  issue_address;
  logic [95:0] issue_data;

  always_ff @(posedge accum_clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= beat_valid;
    end
    issue_add <= beat_add;
    issue_bank <= beat_bin[0];
    issue_set <= beat_set;
    issue_address <= beat_bin[8:1];
    issue_data <= beat_data;
  end

  // Register macro reads beside the macros, for the loops and the sweep
  logic [191:0] read_register [2][2];
  logic [191:0] macro_read [2][2];
  logic         read_fire [2][2];
  logic         read_taken [2][2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 2; b++) begin
        if (rst) begin
          read_taken[s][b] <= 1'b0;
        end else begin
          read_taken[s][b] <= read_fire[s][b];
        end
        if (read_taken[s][b]) begin
          read_register[s][b] <= macro_read[s][b];
        end
      end
    end
  end

  // Add in the read-add-write loops
  logic         write_valid [2];
  logic         write_set [2];
  logic [7:0]   write_address [2];
  logic [191:0] write_data [2];
  logic         loop_saturation [2];

  pmon_accum u_accum_even (
    .clk           (accum_clk),
    .rst           (rst),
    .issue_valid   (issue_valid && !issue_bank),
    .issue_add     (issue_add),
    .issue_set     (issue_set),
    .issue_address (issue_address),
    .issue_data    (issue_data),
    .read_data_a   (read_register[0][0]),
    .read_data_b   (read_register[1][0]),
    .write_valid   (write_valid[0]),
    .write_set     (write_set[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .saturation    (loop_saturation[0]),
    .busy          (even_busy)
  );

  pmon_accum u_accum_odd (
    .clk           (accum_clk),
    .rst           (rst),
    .issue_valid   (issue_valid && issue_bank),
    .issue_add     (issue_add),
    .issue_set     (issue_set),
    .issue_address (issue_address),
    .issue_data    (issue_data),
    .read_data_a   (read_register[0][1]),
    .read_data_b   (read_register[1][1]),
    .write_valid   (write_valid[1]),
    .write_set     (write_set[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .saturation    (loop_saturation[1]),
    .busy          (odd_busy)
  );

  // The two banks saturate on opposite cycles, so one set tag serves both
  assign issue_saturation = loop_saturation[0] || loop_saturation[1];
  assign saturation_set = loop_saturation[1] ? write_set[1] : write_set[0];
  assign saturation_event = issue_saturation;

  // Sequence the sweep
  logic       draining;
  logic [3:0] drain_count;
  logic       reading;
  logic [8:0] slot;
  logic [3:0] slot_cycle;
  logic       slot_issue;

  assign slot_issue = reading && (slot_cycle == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      reading <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= draining && (drain_count == 4'd0);
      if (handover) begin
        draining <= 1'b1;
      end else if (draining && (drain_count == 4'd0)) begin
        draining <= 1'b0;
        reading <= 1'b1;
      end else if (slot_issue && (slot == 9'd511)) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      drain_count <= 4'(DrainCycles - 1);
    end else if (draining) begin
      drain_count <= drain_count - 4'd1;
    end

    if (draining) begin
      slot <= 9'd0;
      slot_cycle <= 4'd0;
    end else if (reading) begin
      slot_cycle <= (slot_cycle == 4'(SlotCycles - 1)) ? 4'd0 : slot_cycle + 4'd1;
      if (slot_issue) begin
        slot <= slot + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (draining && (drain_count == 4'd0)) begin
      sweep_saturation <= saturated[solve_set];
    end
  end

  // Address both banks: bin k and bin k+1
  logic       zero_a;
  logic       zero_b;
  logic       request_valid;
  logic       request_zero_a;
  logic       request_zero_b;
  logic       request_swap;
  logic [8:0] request_slot;
  logic [7:0] request_address [2];
  logic       request_need [2];

  assign zero_a = {1'b0, slot} >= fill[solve_set];
  assign zero_b = ({1'b0, slot} + 10'd1) >= fill[solve_set];

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= slot_issue;
    end
    request_slot <= slot;
    request_swap <= slot[0];
    request_zero_a <= zero_a;
    request_zero_b <= zero_b;
    request_address[0] <= slot[8:1] + {7'd0, slot[0]};
    request_address[1] <= slot[8:1];
    request_need[0] <= slot[0] ? !zero_b : !zero_a;
    request_need[1] <= slot[0] ? !zero_a : !zero_b;
  end

  // Carry the slot past the macro read and the read register
  logic       read_valid;
  logic       read_zero_a;
  logic       read_zero_b;
  logic       read_swap;
  logic [8:0] read_slot;
  logic       held_valid;
  logic       held_zero_a;
  logic       held_zero_b;
  logic       held_swap;
  logic [8:0] held_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
      held_valid <= read_valid;
    end
    read_slot <= request_slot;
    read_swap <= request_swap;
    read_zero_a <= request_zero_a;
    read_zero_b <= request_zero_b;
    held_slot <= read_slot;
    held_swap <= read_swap;
    held_zero_a <= read_zero_a;
    held_zero_b <= read_zero_b;
  end

  // Present the pair
  logic [191:0] even_sums;
  logic [191:0] odd_sums;

  assign even_sums = read_register[solve_set][0];
  assign odd_sums = read_register[solve_set][1];

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= held_valid;
    end
    if (held_valid) begin
      pair_slot <= held_slot;
      pair_first <= held_slot == 9'd0;
      pair_last <= held_slot == 9'd511;
      bin_a_sums <= held_zero_a ? '0 : (held_swap ? odd_sums : even_sums);
      bin_b_sums <= held_zero_b ? '0 : (held_swap ? even_sums : odd_sums);
    end
  end

  // Enable the solver and fit clocks
  logic [2:0] sweep_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_tail <= 3'd0;
      sweep_clock_enable <= 1'b0;
    end else begin
      if (sweep_done) begin
        sweep_tail <= 3'd7;
      end else if (sweep_tail != 3'd0) begin
        sweep_tail <= sweep_tail - 3'd1;
      end
      sweep_clock_enable <= solver_holds || handover || solver_busy || (sweep_tail != 3'd0);
    end
  end

  // Drive the macro ports
  logic       macro_enable [2][2];
  logic       macro_write [2][2];
  logic [7:0] macro_address [2][2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 2; b++) begin
        logic accum_read;
        logic accum_write;
        logic sweep_read;
        accum_read = issue_valid && issue_add && (issue_bank == 1'(b)) && (issue_set == 1'(s));
        accum_write = write_valid[b] && (write_set[b] == 1'(s));
        sweep_read = request_valid && request_need[b] && (solve_set == 1'(s));
        read_fire[s][b] = accum_read || sweep_read;
        macro_enable[s][b] = accum_read || accum_write || sweep_read;
        macro_write[s][b] = accum_write;
        if (accum_write) begin
          macro_address[s][b] = write_address[b];
        end else if (accum_read) begin
          macro_address[s][b] = issue_address;
        end else begin
          macro_address[s][b] = request_address[b];
        end
      end
    end
  end

  // Gate each macro's clock on its bank's chip enable
  // The enables come partly from the accumulator's gated clock, which is safe because no register sits behind these gates.
  logic [2:0] sram_clk [2][2];

  pmon_clock_gate u_gate_sram_a_even_0 (
    .clk         (clk),
    .enable      (macro_enable[0][0]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[0][0][0])
  );

  pmon_clock_gate u_gate_sram_a_even_1 (
    .clk         (clk),
    .enable      (macro_enable[0][0]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[0][0][1])
  );

  pmon_clock_gate u_gate_sram_a_even_2 (
    .clk         (clk),
    .enable      (macro_enable[0][0]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[0][0][2])
  );

  pmon_clock_gate u_gate_sram_a_odd_0 (
    .clk         (clk),
    .enable      (macro_enable[0][1]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[0][1][0])
  );

  pmon_clock_gate u_gate_sram_a_odd_1 (
    .clk         (clk),
    .enable      (macro_enable[0][1]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[0][1][1])
  );

  pmon_clock_gate u_gate_sram_a_odd_2 (
    .clk         (clk),
    .enable      (macro_enable[0][1]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[0][1][2])
  );

  pmon_clock_gate u_gate_sram_b_even_0 (
    .clk         (clk),
    .enable      (macro_enable[1][0]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[1][0][0])
  );

  pmon_clock_gate u_gate_sram_b_even_1 (
    .clk         (clk),
    .enable      (macro_enable[1][0]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[1][0][1])
  );

  pmon_clock_gate u_gate_sram_b_even_2 (
    .clk         (clk),
    .enable      (macro_enable[1][0]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[1][0][2])
  );

  pmon_clock_gate u_gate_sram_b_odd_0 (
    .clk         (clk),
    .enable      (macro_enable[1][1]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[1][1][0])
  );

  pmon_clock_gate u_gate_sram_b_odd_1 (
    .clk         (clk),
    .enable      (macro_enable[1][1]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[1][1][1])
  );

  pmon_clock_gate u_gate_sram_b_odd_2 (
    .clk         (clk),
    .enable      (macro_enable[1][1]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[1][1][2])
  );

  // Place set A, even bank
  pmon_sram_256x64 u_sram_a_even_0 (
    .clk          (sram_clk[0][0][0]),
    .chip_enable  (macro_enable[0][0]),
    .write_enable (macro_write[0][0]),
    .address      (macro_address[0][0]),
    .write_data   (write_data[0][63:0]),
    .read_data    (macro_read[0][0][63:0])
  );

  pmon_sram_256x64 u_sram_a_even_1 (
    .clk          (sram_clk[0][0][1]),
    .chip_enable  (macro_enable[0][0]),
    .write_enable (macro_write[0][0]),
    .address      (macro_address[0][0]),
    .write_data   (write_data[0][127:64]),
    .read_data    (macro_read[0][0][127:64])
  );

  pmon_sram_256x64 u_sram_a_even_2 (
    .clk          (sram_clk[0][0][2]),
    .chip_enable  (macro_enable[0][0]),
    .write_enable (macro_write[0][0]),
    .address      (macro_address[0][0]),
    .write_data   (write_data[0][191:128]),
    .read_data    (macro_read[0][0][191:128])
  );

  // Place set A, odd bank
  pmon_sram_256x64 u_sram_a_odd_0 (
    .clk          (sram_clk[0][1][0]),
    .chip_enable  (macro_enable[0][1]),
    .write_enable (macro_write[0][1]),
    .address      (macro_address[0][1]),
    .write_data   (write_data[1][63:0]),
    .read_data    (macro_read[0][1][63:0])
  );

  pmon_sram_256x64 u_sram_a_odd_1 (
    .clk          (sram_clk[0][1][1]),
    .chip_enable  (macro_enable[0][1]),
    .write_enable (macro_write[0][1]),
    .address      (macro_address[0][1]),
    .write_data   (write_data[1][127:64]),
    .read_data    (macro_read[0][1][127:64])
  );

  pmon_sram_256x64 u_sram_a_odd_2 (
    .clk          (sram_clk[0][1][2]),
    .chip_enable  (macro_enable[0][1]),
    .write_enable (macro_write[0][1]),
    .address      (macro_address[0][1]),
    .write_data   (write_data[1][191:128]),
    .read_data    (macro_read[0][1][191:128])
  );

  // Place set B, even bank
  pmon_sram_256x64 u_sram_b_even_0 (
    .clk          (sram_clk[1][0][0]),
    .chip_enable  (macro_enable[1][0]),
    .write_enable (macro_write[1][0]),
    .address      (macro_address[1][0]),
    .write_data   (write_data[0][63:0]),
    .read_data    (macro_read[1][0][63:0])
  );

  pmon_sram_256x64 u_sram_b_even_1 (
    .clk          (sram_clk[1][0][1]),
    .chip_enable  (macro_enable[1][0]),
    .write_enable (macro_write[1][0]),
    .address      (macro_address[1][0]),
    .write_data   (write_data[0][127:64]),
    .read_data    (macro_read[1][0][127:64])
  );

  pmon_sram_256x64 u_sram_b_even_2 (
    .clk          (sram_clk[1][0][2]),
    .chip_enable  (macro_enable[1][0]),
    .write_enable (macro_write[1][0]),
    .address      (macro_address[1][0]),
    .write_data   (write_data[0][191:128]),
    .read_data    (macro_read[1][0][191:128])
  );

  // Place set B, odd bank
  pmon_sram_256x64 u_sram_b_odd_0 (
    .clk          (sram_clk[1][1][0]),
    .chip_enable  (macro_enable[1][1]),
    .write_enable (macro_write[1][1]),
    .address      (macro_address[1][1]),
    .write_data   (write_data[1][63:0]),
    .read_data    (macro_read[1][1][63:0])
  );

  pmon_sram_256x64 u_sram_b_odd_1 (
    .clk          (sram_clk[1][1][1]),
    .chip_enable  (macro_enable[1][1]),
    .write_enable (macro_write[1][1]),
    .address      (macro_address[1][1]),
    .write_data   (write_data[1][127:64]),
    .read_data    (macro_read[1][1][127:64])
  );

  pmon_sram_256x64 u_sram_b_odd_2 (
    .clk          (sram_clk[1][1][2]),
    .chip_enable  (macro_enable[1][1]),
    .write_enable (macro_write[1][1]),
    .address      (macro_address[1][1]),
    .write_data   (write_data[1][191:128]),
    .read_data    (macro_read[1][1][191:128])
  );

endmodule
