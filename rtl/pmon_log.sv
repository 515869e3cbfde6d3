// Base-2 logarithm

module pmon_log
  import pmon_math_pkg::*;
(
  input  logic        clk,
  input  logic [35:0] value,
  output logic [21:0] logarithm
);

  logic [5:0]  exponent;
  logic [35:0] normalized;
  logic [5:0]  exponent_q;
  logic [15:0] fraction_q;
  logic [5:0]  exponent_table_q;
  logic [15:0] base_q;
  logic [10:0] step_q;
  logic [9:0]  remainder_q;
  logic [20:0] interpolated;

  // Find the leading one
  always_comb begin
    exponent = '0;
    for (int i = 0; i < 36; i++) begin
      if (value[i]) begin
        exponent = 6'(i);
      end
    end
  end

  assign normalized = value << (6'd35 - exponent);

  // Keep the 16 bits below the leading one
  always_ff @(posedge clk) begin
    exponent_q <= exponent;
    fraction_q <= normalized[34:19];
  end

  // Look up the segment
  always_ff @(posedge clk) begin
    exponent_table_q <= exponent_q;
    base_q <= log_base(fraction_q[15:10]);
    step_q <= log_step(fraction_q[15:10]);
    remainder_q <= fraction_q[9:0];
  end

  // Interpolate within the segment
  assign interpolated = step_q * remainder_q;

  always_ff @(posedge clk) begin
    logarithm <= {exponent_table_q, base_q} + 22'(interpolated[20:10]);
  end

endmodule
