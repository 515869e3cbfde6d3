// Fit multiplier

module pmon_fit_multiplier (
  input  logic               clk,
  input  logic signed [35:0] a,
  input  logic signed [17:0] b,
  output logic signed [53:0] product
);

  logic signed [45:0] low_q;
  logic signed [44:0] high_q;

  // Split b into an unsigned low half and a signed high half
  always_ff @(posedge clk) begin
    low_q <= a * signed'({1'b0, b[8:0]});
    high_q <= a * signed'(b[17:9]);
  end

  always_ff @(posedge clk) begin
    product <= (54'(high_q) <<< 9) + 54'(low_q);
  end

endmodule
