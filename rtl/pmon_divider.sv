// Sequential divider

module pmon_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [85:0] dividend,
  input  logic [69:0] divisor,
  output logic [15:0] quotient,
  output logic        overflow
);

  logic [4:0]  steps;
  logic [69:0] remainder;
  logic [15:0] pending_bits;
  logic [69:0] divisor_q;
  logic [70:0] widened;
  logic [71:0] difference;

  // Sixteen steps follow each start, one quotient bit each
  always_ff @(posedge clk) begin
    if (rst) begin
      steps <= '0;
    end else if (start) begin
      steps <= 5'd16;
    end else if (steps != '0) begin
      steps <= steps - 5'd1;
    end
  end

  assign widened = {remainder, pending_bits[15]};
  assign difference = {1'b0, widened} - {2'b00, divisor_q};

  // A quotient of 2^16 or more is flagged, not formed
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= dividend[85:16];
      pending_bits <= dividend[15:0];
      divisor_q <= divisor;
      overflow <= dividend[85:16] >= divisor;
      quotient <= '0;
    end else if (steps != '0) begin
      remainder <= difference[71] ? widened[69:0] : difference[69:0];
      pending_bits <= {pending_bits[14:0], 1'b0};
      quotient <= {quotient[14:0], !difference[71]};
    end
  end

endmodule
