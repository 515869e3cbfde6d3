// Core register file

module pmon_regs #(
  parameter int MULTIPLIER_COUNT = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        core_request,
  input  logic [11:0] core_address,
  input  logic        core_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] core_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        core_acknowledge,
  output logic [31:0] core_read_data,
  output logic        core_reset_flag,
  input  logic        core_reset_acknowledge,
  output logic        core_interrupt,

  output logic        ctrl_enable,
  output logic [3:0]  ctrl_window_log2,
  output logic        ctrl_result_hold,

  input  logic        status_busy,
  input  logic        status_result_buffer,
  input  logic        status_accumulating,

  input  logic        event_record,
  input  logic        event_frame_error,
  input  logic        event_overrun,
  input  logic        event_results_dropped,
  input  logic        event_frame_taken,
  input  logic        event_saturation,
  input  logic [63:0] record,

  output logic        results_read,
  output logic [8:0]  results_address,
  input  logic        results_valid,
  input  logic [31:0] results_data
);

  localparam int SlotCycles = pmon_slot_pkg::slot_cycles(MULTIPLIER_COUNT);

  // Synchronize the pclk side's request and reset acknowledge
  logic request;
  logic reset_acknowledge;

  pmon_sync u_sync_request (
    .clk (clk),
    .d   (core_request),
    .q   (request)
  );

  pmon_sync u_sync_reset_acknowledge (
    .clk (clk),
    .d   (core_reset_acknowledge),
    .q   (reset_acknowledge)
  );

  // Hold the reset flag until the pclk side acknowledges it after the reset.
  // The acknowledge toggles while the flag is seen, so a low level must be
  // seen before a high one counts, to avoid taking a stale acknowledge.
  logic reset_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_flag <= 1'b1;
      reset_armed <= 1'b0;
    end else begin
      if (!reset_acknowledge) begin
        reset_armed <= 1'b1;
      end
      if (reset_armed && reset_acknowledge) begin
        core_reset_flag <= 1'b0;
      end
    end
  end

  // Register events on the free-running clock. The saturation event is
  // registered but not yet read, so that a status bit can take it later.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] events;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       record_event;
  logic       frame_error_event;
  logic       overrun_event;
  logic       dropped_event;
  logic       frame_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= 6'd0;
    end else begin
      events <= {event_saturation, event_frame_taken, event_results_dropped, event_overrun, event_frame_error, event_record};
    end
  end

  assign record_event = events[0];
  assign frame_error_event = events[1];
  assign overrun_event = events[2];
  assign dropped_event = events[3];
  assign frame_event = events[4];

  // Gate the register file clock
  logic regs_clk;
  logic regs_enable;
  logic waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      regs_enable <= 1'b0;
    end else begin
      regs_enable <= (request != core_acknowledge) || waiting || event_saturation || event_frame_taken || event_results_dropped || event_overrun || event_frame_error || event_record;
    end
  end

  pmon_clock_gate u_gate_regs (
    .clk         (clk),
    .enable      (regs_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  // Decode the access
  logic        accept;
  logic        write_access;
  logic        read_access;
  logic        results_access;
  logic [31:0] read_value;
  logic [3:0]  clear_bits;

  assign accept = request && !core_acknowledge && !waiting && !core_reset_flag;
  assign write_access = accept && core_write;
  assign read_access = accept && !core_write;
  assign results_access = core_address[11];
  assign clear_bits = (write_access && (core_address == 12'h008)) ? core_write_data[3:0] : 4'd0;

  // Hold configuration and interrupts
  logic [3:0] int_status;
  logic [3:0] int_enable;
  logic [3:0] int_status_next;
  logic [3:0] int_enable_next;

  assign int_status_next = (int_status & ~clear_bits) | {dropped_event, overrun_event, frame_error_event, record_event};
  assign int_enable_next = (write_access && (core_address == 12'h00c)) ? core_write_data[3:0] : int_enable;

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      ctrl_window_log2 <= 4'd0;
      ctrl_result_hold <= 1'b0;
      int_status <= 4'd0;
      int_enable <= 4'd0;
      core_interrupt <= 1'b0;
    end else begin
      if (write_access && (core_address == 12'h000)) begin
        ctrl_enable <= core_write_data[0];
        ctrl_window_log2 <= core_write_data[7:4];
        ctrl_result_hold <= core_write_data[8];
      end
      int_status <= int_status_next;
      int_enable <= int_enable_next;
      core_interrupt <= |(int_status_next & int_enable_next);
    end
  end

  // Count frames and records
  logic [31:0] frame_count;
  logic [15:0] malformed_count;
  logic [15:0] discarded_count;
  logic [31:0] record_count;
  logic [63:0] last_record;

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      frame_count <= 32'd0;
      malformed_count <= 16'd0;
      discarded_count <= 16'd0;
      record_count <= 32'd0;
      last_record <= 64'd0;
    end else begin
      if (frame_event) begin
        frame_count <= frame_count + 32'd1;
      end
      if (frame_error_event && (malformed_count != 16'hffff)) begin
        malformed_count <= malformed_count + 16'd1;
      end
      if (overrun_event && (discarded_count != 16'hffff)) begin
        discarded_count <= discarded_count + 16'd1;
      end
      if (record_event) begin
        record_count <= record_count + 32'd1;
        last_record <= record;
      end
    end
  end

  // Capture the snapshot
  logic [63:0] snap_record;
  logic [31:0] snap_frames;
  logic [31:0] snap_errors;
  logic [31:0] snap_records;

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      snap_record <= 64'd0;
      snap_frames <= 32'd0;
      snap_errors <= 32'd0;
      snap_records <= 32'd0;
    end else if (write_access && (core_address == 12'h014)) begin
      snap_record <= last_record;
      snap_frames <= frame_count;
      snap_errors <= {discarded_count, malformed_count};
      snap_records <= record_count;
    end
  end

  // Select the read data
  always_comb begin
    case (core_address)
      12'h000: read_value = {23'd0, ctrl_result_hold, ctrl_window_log2, 3'd0, ctrl_enable};
      12'h004: read_value = {28'd0, 1'b0, status_accumulating, status_result_buffer, status_busy};
      12'h008: read_value = {28'd0, int_status};
      12'h00c: read_value = {28'd0, int_enable};
      12'h010: read_value = {16'd0, 8'(SlotCycles), 8'(MULTIPLIER_COUNT)};
      12'h018: read_value = snap_record[31:0];
      12'h01c: read_value = snap_record[63:32];
      12'h020: read_value = snap_frames;
      12'h024: read_value = snap_errors;
      12'h028: read_value = snap_records;
      default: read_value = 32'd0;
    endcase
  end

  // Acknowledge once the access is done and drop with the request
  always_ff @(posedge regs_clk) begin
    if (rst) begin
      core_acknowledge <= 1'b0;
      waiting <= 1'b0;
      results_read <= 1'b0;
    end else begin
      results_read <= read_access && results_access;
      if (read_access && results_access) begin
        waiting <= 1'b1;
      end else if (waiting && results_valid) begin
        waiting <= 1'b0;
      end

      if (write_access || (read_access && !results_access) || (waiting && results_valid)) begin
        core_acknowledge <= 1'b1;
      end else if (!request) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge regs_clk) begin
    if (write_access) begin
      core_read_data <= 32'd0;
    end else if (read_access && !results_access) begin
      core_read_data <= read_value;
    end else if (waiting && results_valid) begin
      core_read_data <= results_data;
    end
    if (read_access) begin
      results_address <= core_address[10:2];
    end
  end

endmodule
