// CORDIC lane

module pmon_cordic
  import pmon_math_pkg::*;
(
  input  logic               clk,
  input  logic               in_vector,
  input  logic signed [39:0] in_x,
  input  logic signed [39:0] in_y,
  input  logic signed [21:0] in_z,
  output logic signed [39:0] out_x,
  output logic signed [39:0] out_y,
  output logic signed [21:0] out_z
);

  // Vectoring takes x >= 0. The caller turns a vector in the left half
  // plane by pi and gives the start angle in in_z, to keep the negation out
  // of the first stage.
  localparam int STAGES = CORDIC_ITERATIONS / 2;

  // One iteration. Vectoring turns towards y = 0 and rotation towards z = 0.
  function automatic void iterate(
    input  logic               vector,
    input  logic [4:0]         i,
    input  logic signed [39:0] x,
    input  logic signed [39:0] y,
    input  logic signed [21:0] z,
    output logic signed [39:0] x_next,
    output logic signed [39:0] y_next,
    output logic signed [21:0] z_next
  );
    logic signed [21:0] angle;
    logic clockwise;
    angle = signed'({1'b0, atan_step(i)});
    clockwise = vector ? !y[39] : z[21];
    if (clockwise) begin
      x_next = x + (y >>> i);
      y_next = y - (x >>> i);
      z_next = z + angle;
    end else begin
      x_next = x - (y >>> i);
      y_next = y + (x >>> i);
      z_next = z - angle;
    end
  endfunction

  // Flag the null vector, whose angle is defined as 0
  logic zero_start;

  assign zero_start = in_vector && in_x == '0 && in_y == '0;

  // Two iterations a stage
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic signed [39:0] x_in;
    logic signed [39:0] y_in;
    logic signed [21:0] z_in;
    logic               vector_in;
    logic               zero_in;
    logic signed [39:0] x_half;
    logic signed [39:0] y_half;
    logic signed [21:0] z_half;
    logic signed [39:0] x_next;
    logic signed [39:0] y_next;
    logic signed [21:0] z_next;
    logic signed [39:0] x_q;
    logic signed [39:0] y_q;
    logic signed [21:0] z_q;
    logic               vector_q;
    logic               zero_q;

    if (s == 0) begin : g_first
      assign x_in = in_x;
      assign y_in = in_y;
      assign z_in = in_z;
      assign vector_in = in_vector;
      assign zero_in = zero_start;
    end else begin : g_next
      assign x_in = g_stage[s-1].x_q;
      assign y_in = g_stage[s-1].y_q;
      assign z_in = g_stage[s-1].z_q;
      assign vector_in = g_stage[s-1].vector_q;
      assign zero_in = g_stage[s-1].zero_q;
    end

    always_comb begin
      iterate(vector_in, 5'(2 * s), x_in, y_in, z_in, x_half, y_half, z_half);
      iterate(vector_in, 5'(2 * s + 1), x_half, y_half, z_half, x_next, y_next, z_next);
    end

    always_ff @(posedge clk) begin
      x_q <= x_next;
      y_q <= y_next;
      z_q <= (s == STAGES - 1 && zero_in) ? '0 : z_next;
      vector_q <= vector_in;
      zero_q <= zero_in;
    end
  end

  assign out_x = g_stage[STAGES-1].x_q;
  assign out_y = g_stage[STAGES-1].y_q;
  assign out_z = g_stage[STAGES-1].z_q;

endmodule
