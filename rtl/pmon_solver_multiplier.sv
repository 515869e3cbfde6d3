// Solver multiplier

module pmon_solver_multiplier
  import pmon_slot_pkg::*;
#(
  parameter int MULTIPLIER_COUNT = 8,
  parameter int INDEX = 0
) (
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       select_run,
  input  logic [3:0]                                 select_cycle,
  input  logic                                       accumulate_run,
  input  logic [3:0]                                 accumulate_cycle,
  input  logic [SOURCE_COUNT-1:0][15:0]              sources,
  output logic signed [ACCUMULATOR_WIDTH-1:0]        accumulator
);

  localparam logic [15:0] LOAD_CYCLES = 16'(operation_cycles(MULTIPLIER_COUNT, INDEX, OPERATION_LOAD_ADD)
                                          | operation_cycles(MULTIPLIER_COUNT, INDEX, OPERATION_LOAD_SUBTRACT));
  localparam logic [15:0] SUBTRACT_CYCLES = 16'(operation_cycles(MULTIPLIER_COUNT, INDEX, OPERATION_LOAD_SUBTRACT)
                                              | operation_cycles(MULTIPLIER_COUNT, INDEX, OPERATION_SUBTRACT));
  localparam logic [15:0] ACTIVE_CYCLES = LOAD_CYCLES
                                        | SUBTRACT_CYCLES
                                        | 16'(operation_cycles(MULTIPLIER_COUNT, INDEX, OPERATION_ADD));

  logic [SOURCE_COUNT-1:0] select_x;
  logic [SOURCE_COUNT-1:0] select_y;
  logic [15:0]             operand_x_next;
  logic [15:0]             operand_y_next;
  logic signed [15:0]      operand_x;
  logic signed [15:0]      operand_y;
  logic signed [24:0]      product_low;
  logic signed [23:0]      product_high;
  logic [31:0]             product;
  logic                    accumulate_enable;
  logic                    accumulate_load;
  logic                    accumulate_subtract;
  logic [ACCUMULATOR_WIDTH-1:0] addend;
  logic [ACCUMULATOR_WIDTH-1:0] base;

  // decode the operand selects one cycle ahead
  for (genvar s = 0; s < SOURCE_COUNT; s++) begin : g_source
    localparam logic [15:0] X_CYCLES = 16'(source_cycles(MULTIPLIER_COUNT, INDEX, 0, s));
    localparam logic [15:0] Y_CYCLES = 16'(source_cycles(MULTIPLIER_COUNT, INDEX, 1, s));

    if (X_CYCLES != 0) begin : g_x
      always_ff @(posedge clk) begin
        select_x[s] <= !rst && select_run && X_CYCLES[select_cycle];
      end
    end else begin : g_x_unused
      assign select_x[s] = 1'b0;
    end

    if (Y_CYCLES != 0) begin : g_y
      always_ff @(posedge clk) begin
        select_y[s] <= !rst && select_run && Y_CYCLES[select_cycle];
      end
    end else begin : g_y_unused
      assign select_y[s] = 1'b0;
    end
  end

  // select the operands
  always_comb begin
    operand_x_next = '0;
    operand_y_next = '0;
    for (int s = 0; s < SOURCE_COUNT; s++) begin
      operand_x_next |= sources[s] & {16{select_x[s]}};
      operand_y_next |= sources[s] & {16{select_y[s]}};
    end
  end

  always_ff @(posedge clk) begin
    operand_x <= operand_x_next;
    operand_y <= operand_y_next;
  end

  // form the product in two stages, low and high byte of y
  always_ff @(posedge clk) begin
    product_low <= operand_x * $signed({1'b0, operand_y[7:0]});
    product_high <= operand_x * $signed(operand_y[15:8]);
  end

  always_ff @(posedge clk) begin
    product <= {product_high, 8'b0} + {{7{product_low[24]}}, product_low};
  end

  // decode the accumulator operation one cycle ahead
  always_ff @(posedge clk) begin
    accumulate_enable <= !rst && accumulate_run && ACTIVE_CYCLES[accumulate_cycle];
    accumulate_load <= LOAD_CYCLES[accumulate_cycle];
    accumulate_subtract <= SUBTRACT_CYCLES[accumulate_cycle];
  end

  // accumulate
  assign addend = accumulate_subtract ? -{{(ACCUMULATOR_WIDTH-32){product[31]}}, product}
                                      : {{(ACCUMULATOR_WIDTH-32){product[31]}}, product};
  assign base = accumulate_load ? '0 : accumulator;

  always_ff @(posedge clk) begin
    if (accumulate_enable) begin
      accumulator <= base + addend;
    end
  end

endmodule
