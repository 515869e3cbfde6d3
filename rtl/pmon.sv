// Manitou-PMON polarization monitor

module pmon #(
  parameter int MULTIPLIER_COUNT = 6
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        train_valid,
  input  logic        train_sof,
  input  logic        train_eof,
  input  logic [8:0]  train_bin,
  input  logic [95:0] train_data,

  output logic        sum_valid,
  output logic [63:0] sum_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Tie off the scan outputs, which the layout stitches
  assign scan_out = 16'd0;

  // Synchronize the core reset
  logic rst;

  pmon_sync u_sync_core_reset (
    .clk (clk_core),
    .d   (!rst_core_n),
    .q   (rst)
  );

  // Configure from the register file
  logic       ctrl_enable;
  logic [3:0] ctrl_window_log2;
  logic       ctrl_result_hold;

  // Take the training input
  logic        acc_set;
  logic        set_pending;
  logic        solver_holds;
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
    .clk                (clk_core),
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

  // Accumulate and sweep the banks
  logic         fit_done;
  logic         solver_busy;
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

  pmon_banks #(
    .MULTIPLIER_COUNT (MULTIPLIER_COUNT)
  ) u_banks (
    .clk                (clk_core),
    .rst                (rst),
    .scan_en            (scan_en),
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
    .solver_busy        (solver_busy),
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

  // Normalize bin k
  logic         operand_valid;
  logic [8:0]   operand_slot;
  logic         operand_first;
  logic         operand_last;
  logic [127:0] a_mantissa;
  logic [127:0] b_mantissa;
  logic [4:0]   a_shift;
  logic [4:0]   b_shift;

  pmon_norm u_norm_a (
    .clk       (clk_core),
    .rst       (rst),
    .in_valid  (pair_valid),
    .in_slot   (pair_slot),
    .in_first  (pair_first),
    .in_last   (pair_last),
    .sums      (bin_a_sums),
    .out_valid (operand_valid),
    .out_slot  (operand_slot),
    .out_first (operand_first),
    .out_last  (operand_last),
    .mantissa  (a_mantissa),
    .shift     (a_shift)
  );

  // Normalize bin k+1, whose tags repeat those of bin k
  /* verilator lint_off PINCONNECTEMPTY */
  pmon_norm u_norm_b (
    .clk       (clk_core),
    .rst       (rst),
    .in_valid  (pair_valid),
    .in_slot   (pair_slot),
    .in_first  (pair_first),
    .in_last   (pair_last),
    .sums      (bin_b_sums),
    .out_valid (),
    .out_slot  (),
    .out_first (),
    .out_last  (),
    .mantissa  (b_mantissa),
    .shift     (b_shift)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Gate the solver and back end clock
  logic solver_clk;

  pmon_clock_gate u_gate_solver (
    .clk         (clk_core),
    .enable      (sweep_clock_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  // Solve each bin pair
  logic        slot_valid;
  logic [8:0]  slot_index;
  logic        slot_first;
  logic        slot_last;
  logic [15:0] t_re;
  logic [15:0] t_im;
  logic [4:0]  s_shift;
  logic [33:0] s2_re;
  logic [33:0] s2_im;
  logic [33:0] p;
  logic [33:0] q;
  logic [33:0] r_re;
  logic [33:0] r_im;
  logic [4:0]  slot_a_shift;
  logic [4:0]  slot_b_shift;

  pmon_solver #(
    .MULTIPLIER_COUNT (MULTIPLIER_COUNT)
  ) u_solver (
    .clk           (solver_clk),
    .rst           (rst),
    .operand_valid (operand_valid),
    .operand_slot  (operand_slot),
    .operand_first (operand_first),
    .operand_last  (operand_last),
    .a_mantissa    (a_mantissa),
    .b_mantissa    (b_mantissa),
    .a_shift       (a_shift),
    .b_shift       (b_shift),
    .slot_valid    (slot_valid),
    .slot_index    (slot_index),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .t_re          (t_re),
    .t_im          (t_im),
    .s_shift       (s_shift),
    .s2_re         (s2_re),
    .s2_im         (s2_im),
    .p             (p),
    .q             (q),
    .r_re          (r_re),
    .r_im          (r_im),
    .slot_a_shift  (slot_a_shift),
    .slot_b_shift  (slot_b_shift),
    .busy          (solver_busy)
  );

  // Find DGD and PDL
  logic        bin_valid;
  logic [8:0]  bin_index;
  logic        bin_first;
  logic        bin_last;
  logic [15:0] bin_dgd;
  logic [15:0] bin_pdl;
  logic        bin_power;
  logic [15:0] bin_trace;
  logic [4:0]  bin_a_shift;
  logic [4:0]  bin_b_shift;

  pmon_backend u_backend (
    .clk          (solver_clk),
    .rst          (rst),
    .slot_valid   (slot_valid),
    .slot_index   (slot_index),
    .slot_first   (slot_first),
    .slot_last    (slot_last),
    .t_re         (t_re),
    .t_im         (t_im),
    .s_shift      (s_shift),
    .s2_re        (s2_re),
    .s2_im        (s2_im),
    .p            (p),
    .q            (q),
    .r_re         (r_re),
    .r_im         (r_im),
    .slot_a_shift (slot_a_shift),
    .slot_b_shift (slot_b_shift),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_first    (bin_first),
    .bin_last     (bin_last),
    .bin_dgd      (bin_dgd),
    .bin_pdl      (bin_pdl),
    .bin_power    (bin_power),
    .bin_trace    (bin_trace),
    .bin_a_shift  (bin_a_shift),
    .bin_b_shift  (bin_b_shift)
  );

  // Gate the fit clock
  logic fit_clk;

  pmon_clock_gate u_gate_fit (
    .clk         (clk_core),
    .enable      (sweep_clock_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  // Fit the sweep
  logic [15:0] mean_dgd;
  logic [15:0] dgd_slope;
  logic [11:0] mean_pdl;
  logic [11:0] peak_pdl;
  logic        no_result;

  pmon_fit u_fit (
    .clk         (fit_clk),
    .rst         (rst),
    .sweep_start (sweep_start),
    .bin_valid   (bin_valid),
    .bin_index   (bin_index),
    .bin_first   (bin_first),
    .bin_last    (bin_last),
    .bin_dgd     (bin_dgd),
    .bin_pdl     (bin_pdl),
    .bin_power   (bin_power),
    .bin_trace   (bin_trace),
    .bin_a_shift (bin_a_shift),
    .bin_b_shift (bin_b_shift),
    .window_log2 (sweep_window_log2),
    .fit_done    (fit_done),
    .mean_dgd    (mean_dgd),
    .dgd_slope   (dgd_slope),
    .mean_pdl    (mean_pdl),
    .peak_pdl    (peak_pdl),
    .no_result   (no_result)
  );

  // Buffer the per-bin results
  logic        shown_buffer;
  logic        results_dropped;
  logic        results_read;
  logic [8:0]  results_address;
  logic        results_valid;
  logic [31:0] results_data;

  pmon_results u_results (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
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

  // Issue the summary record
  pmon_summary u_summary (
    .clk               (clk_core),
    .rst               (rst),
    .fit_done          (fit_done),
    .mean_dgd          (mean_dgd),
    .dgd_slope         (dgd_slope),
    .mean_pdl          (mean_pdl),
    .peak_pdl          (peak_pdl),
    .no_result         (no_result),
    .sweep_frame_error (sweep_frame_error),
    .sweep_overrun     (sweep_overrun),
    .sweep_saturation  (sweep_saturation),
    .sum_valid         (sum_valid),
    .sum_data          (sum_data)
  );

  // Hold the core registers
  logic        core_request;
  logic [11:0] core_address;
  logic        core_write;
  logic [31:0] core_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_reset_flag;
  logic        core_reset_acknowledge;
  logic        core_interrupt;

  pmon_regs #(
    .MULTIPLIER_COUNT (MULTIPLIER_COUNT)
  ) u_regs (
    .clk                    (clk_core),
    .rst                    (rst),
    .scan_en                (scan_en),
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
    .status_busy            (solver_holds),
    .status_result_buffer   (shown_buffer),
    .status_accumulating    (accumulating),
    .event_record           (sum_valid),
    .event_frame_error      (frame_error),
    .event_overrun          (frame_discarded),
    .event_results_dropped  (results_dropped),
    .event_frame_taken      (frame_taken),
    .event_saturation       (saturation_event),
    .record                 (sum_data),
    .results_read           (results_read),
    .results_address        (results_address),
    .results_valid          (results_valid),
    .results_data           (results_data)
  );

  // Serve the APB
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

endmodule
