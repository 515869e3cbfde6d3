// Jones solver

module pmon_solver
  import pmon_slot_pkg::*;
#(
  parameter int MULTIPLIER_COUNT = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          operand_valid,
  input  logic [8:0]    operand_slot,
  input  logic          operand_first,
  input  logic          operand_last,
  input  logic [127:0]  a_mantissa,
  input  logic [127:0]  b_mantissa,
  input  logic [4:0]    a_shift,
  input  logic [4:0]    b_shift,
  output logic          slot_valid,
  output logic [8:0]    slot_index,
  output logic          slot_first,
  output logic          slot_last,
  output logic [15:0]   t_re,
  output logic [15:0]   t_im,
  output logic [4:0]    s_shift,
  output logic [33:0]   s2_re,
  output logic [33:0]   s2_im,
  output logic [33:0]   p,
  output logic [33:0]   q,
  output logic [33:0]   r_re,
  output logic [33:0]   r_im,
  output logic [4:0]    slot_a_shift,
  output logic [4:0]    slot_b_shift,
  output logic          busy
);

  localparam int SLOT_LENGTH = slot_cycles(MULTIPLIER_COUNT);
  localparam int SPAN = frame_span(MULTIPLIER_COUNT);
  localparam int RENORM = renorm_cycle(MULTIPLIER_COUNT);
  localparam int HOLD = hold_cycle(MULTIPLIER_COUNT);
  localparam int OUTPUT = output_cycle(MULTIPLIER_COUNT);
  localparam int TAG_STAGES = (OUTPUT - 1) / SLOT_LENGTH + 1;
  localparam int TAG_WIDTH = 21;

  if (SLOT_LENGTH == 0) begin : g_bad_count
    $error("MULTIPLIER_COUNT %0d has no slot table", MULTIPLIER_COUNT);
  end

  logic                 frame_run;
  logic [3:0]           frame_cycle;
  logic [SPAN:0]        frame_slots;
  logic                 frame_last;
  logic                 frame_start;
  logic                 next_run;
  logic [3:0]           next_cycle;
  logic [3:1]           stage_run;
  logic [3:1][3:0]      stage_cycle;
  logic                 renorm_load;
  logic                 output_next;
  logic [127:0]         a_operands;
  logic [127:0]         b_operands;
  logic [TAG_STAGES-1:0][TAG_WIDTH-1:0] tags;
  logic [SOURCE_COUNT-1:0][15:0]        sources;
  logic [MULTIPLIER_COUNT-1:0][ACCUMULATOR_WIDTH-1:0] accumulators;
  logic [TERM_COUNT-1:0][ACCUMULATOR_WIDTH-1:0]       terms;
  logic [15:0]          trace_re;
  logic [15:0]          trace_im;
  logic [15:0]          d_re;
  logic [15:0]          d_im;
  logic [15:0]          n12_re;
  logic [15:0]          n12_im;
  logic [15:0]          n21_re;
  logic [15:0]          n21_im;
  logic [4:0]           renorm_s_shift;

  // step the frames, one per slot and one for each later use of a slot
  assign frame_last = frame_cycle == 4'(SLOT_LENGTH - 1);
  assign frame_start = operand_valid || (frame_run && frame_last && |frame_slots[SPAN-1:0]);
  assign next_run = frame_start || (frame_run && !frame_last);
  assign next_cycle = frame_start ? 4'd0 : frame_cycle + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_run <= 1'b0;
      frame_cycle <= '0;
      frame_slots <= '0;
    end else begin
      frame_run <= next_run;
      if (next_run) begin
        frame_cycle <= next_cycle;
      end
      if (frame_start) begin
        frame_slots <= {frame_slots[SPAN-1:0], operand_valid};
      end else if (!next_run) begin
        frame_slots <= '0;
      end
    end
  end

  // Slots must come a whole number of slot lengths apart, or while busy is
  // low, because a slot inside a running frame would overlap the schedule.
  slot_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                 !(operand_valid && frame_run && !frame_last))
    else $error("operand_valid inside a running slot frame");

  // delay the frame cycle to the product stages
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_run <= '0;
    end else begin
      stage_run <= {stage_run[2:1], frame_run};
    end
    stage_cycle <= {stage_cycle[2:1], frame_cycle};
  end

  // capture the operands and tags of a slot
  always_ff @(posedge clk) begin
    if (operand_valid) begin
      a_operands <= a_mantissa;
      b_operands <= b_mantissa;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      tags[0] <= {operand_slot, operand_first, operand_last, a_shift, b_shift};
    end
    if (frame_start) begin
      for (int j = 1; j < TAG_STAGES; j++) begin
        tags[j] <= tags[j-1];
      end
    end
  end

  assign sources = {n21_im, n21_re, n12_im, n12_re, d_im, d_re, b_operands, a_operands};

  // form the products
  for (genvar m = 0; m < MULTIPLIER_COUNT; m++) begin : g_multiplier
    pmon_solver_multiplier #(
      .MULTIPLIER_COUNT (MULTIPLIER_COUNT),
      .INDEX            (m)
    ) u_multiplier (
      .clk              (clk),
      .rst              (rst),
      .select_run       (next_run),
      .select_cycle     (next_cycle),
      .accumulate_run   (stage_run[2]),
      .accumulate_cycle (stage_cycle[2]),
      .sources          (sources),
      .accumulator      (accumulators[m])
    );
  end

  // combine partial sums into terms
  for (genvar t = 0; t < TERM_COUNT; t++) begin : g_term
    pmon_solver_term #(
      .MULTIPLIER_COUNT (MULTIPLIER_COUNT),
      .TERM             (t)
    ) u_term (
      .clk              (clk),
      .rst              (rst),
      .combine_run      (stage_run[3]),
      .combine_cycle    (stage_cycle[3]),
      .accumulators     (accumulators),
      .value            (terms[t])
    );
  end

  // time the renormalization, hold and output from the slot's frame
  always_ff @(posedge clk) begin
    if (rst) begin
      renorm_load <= 1'b0;
    end else begin
      renorm_load <= frame_run && frame_cycle == 4'(RENORM % SLOT_LENGTH) && frame_slots[RENORM / SLOT_LENGTH];
    end
  end

  assign output_next = frame_run && frame_cycle == 4'((OUTPUT - 1) % SLOT_LENGTH)
                       && frame_slots[(OUTPUT - 1) / SLOT_LENGTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= output_next;
    end
  end

  always_ff @(posedge clk) begin
    if (output_next) begin
      {slot_index, slot_first, slot_last, slot_a_shift, slot_b_shift} <= tags[TAG_STAGES-1];
    end
  end

  // renormalize M
  pmon_solver_renorm u_renorm (
    .clk     (clk),
    .load    (renorm_load),
    .m_terms (terms[7:0]),
    .t_re    (trace_re),
    .t_im    (trace_im),
    .d_re    (d_re),
    .d_im    (d_im),
    .n12_re  (n12_re),
    .n12_im  (n12_im),
    .n21_re  (n21_re),
    .n21_im  (n21_im),
    .s_shift (renorm_s_shift)
  );

  assign s2_re = terms[TERM_S2_RE];
  assign s2_im = terms[TERM_S2_IM];

  // hold p, q, r and t where the schedule needs it
  if (HOLD >= 0) begin : g_hold
    logic hold_load;

    always_ff @(posedge clk) begin
      if (rst) begin
        hold_load <= 1'b0;
      end else begin
        hold_load <= frame_run && frame_cycle == 4'((HOLD - 1) % SLOT_LENGTH) && frame_slots[(HOLD - 1) / SLOT_LENGTH];
      end
    end

    always_ff @(posedge clk) begin
      if (hold_load) begin
        p <= terms[TERM_P];
        q <= terms[TERM_Q];
        r_re <= terms[TERM_R_RE];
        r_im <= terms[TERM_R_IM];
        t_re <= trace_re;
        t_im <= trace_im;
        s_shift <= renorm_s_shift;
      end
    end
  end else begin : g_direct
    assign p = terms[TERM_P];
    assign q = terms[TERM_Q];
    assign r_re = terms[TERM_R_RE];
    assign r_im = terms[TERM_R_IM];
    assign t_re = trace_re;
    assign t_im = trace_im;
    assign s_shift = renorm_s_shift;
  end

  assign busy = frame_run || slot_valid;

endmodule
