// Solver term combiner

module pmon_solver_term
  import pmon_slot_pkg::*;
#(
  parameter int MULTIPLIER_COUNT = 8,
  parameter int TERM = 0
) (
  input  logic                                                 clk,
  input  logic                                                 rst,
  input  logic                                                 combine_run,
  input  logic [3:0]                                           combine_cycle,
  input  logic [MULTIPLIER_COUNT-1:0][ACCUMULATOR_WIDTH-1:0]   accumulators,
  output logic signed [ACCUMULATOR_WIDTH-1:0]                  value
);

  localparam int FIRST_END = first_end(MULTIPLIER_COUNT, TERM);
  localparam bit SINGLE_GROUP = single_group(MULTIPLIER_COUNT, TERM);

  logic [MAX_PARTIALS-1:0]                         partial_done;
  logic [MAX_PARTIALS-1:0]                         partial_first;
  logic [MAX_PARTIALS-1:0][ACCUMULATOR_WIDTH-1:0]  partial_value;
  logic [ACCUMULATOR_WIDTH-1:0]                    sum;

  // mark each partial sum in the cycle its accumulator holds it
  for (genvar j = 0; j < MAX_PARTIALS; j++) begin : g_partial
    localparam int SOURCE = partial_multiplier(MULTIPLIER_COUNT, TERM, j);
    localparam int LAST = partial_end(MULTIPLIER_COUNT, TERM, j);

    if (SOURCE >= 0) begin : g_used
      always_ff @(posedge clk) begin
        partial_done[j] <= !rst && combine_run && combine_cycle == 4'(LAST);
      end
      assign partial_first[j] = LAST == FIRST_END;
      assign partial_value[j] = partial_done[j] ? accumulators[SOURCE] : '0;
    end else begin : g_unused
      assign partial_done[j] = 1'b0;
      assign partial_first[j] = 1'b0;
      assign partial_value[j] = '0;
    end
  end

  // add the partial sums that end now to the term
  if (SINGLE_GROUP) begin : g_single
    always_comb begin
      sum = '0;
      for (int j = 0; j < MAX_PARTIALS; j++) begin
        sum += partial_value[j];
      end
    end
  end else begin : g_groups
    always_comb begin
      sum = |(partial_done & partial_first) ? '0 : value;
      for (int j = 0; j < MAX_PARTIALS; j++) begin
        sum += partial_value[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|partial_done) begin
      value <= sum;
    end
  end

endmodule
