// Bin normalizer

module pmon_norm (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [8:0]   in_slot,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [191:0] sums,

  output logic         out_valid,
  output logic [8:0]   out_slot,
  output logic         out_first,
  output logic         out_last,
  output logic [127:0] mantissa,
  output logic [4:0]   shift
);

  // Count redundant sign bits of all eight sums at once. A bit that
  // differs from its sign in any sum ends the count, so the leading zeros
  // of the OR over the sums give the smallest count directly.
  logic [22:0] differs;
  logic [4:0]  smallest;

  always_comb begin
    differs = '0;
    for (int c = 0; c < 8; c++) begin
      differs = differs | (sums[24*c +: 23] ^ {23{sums[24*c + 23]}});
    end
  end

  always_comb begin
    smallest = 5'd23;
    for (int i = 0; i < 23; i++) begin
      if (differs[i]) begin
        smallest = 5'(22 - i);
      end
    end
    if (sums == '0) begin
      smallest = 5'd24;
    end
  end

  // Register the exponent with the sums
  logic         exponent_valid;
  logic [8:0]   exponent_slot;
  logic         exponent_first;
  logic         exponent_last;
  logic [191:0] exponent_sums;
  logic [4:0]   exponent;

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= in_valid;
    end
    if (in_valid) begin
      exponent_slot <= in_slot;
      exponent_first <= in_first;
      exponent_last <= in_last;
      exponent_sums <= sums;
      exponent <= smallest;
    end
  end

  // Shift each sum to a 16-bit mantissa
  logic [127:0] shifted;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      shifted[16*c +: 16] = 16'((exponent_sums[24*c +: 24] << exponent) >> 8);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= exponent_valid;
    end
    if (exponent_valid) begin
      out_slot <= exponent_slot;
      out_first <= exponent_first;
      out_last <= exponent_last;
      mantissa <= shifted;
      shift <= exponent;
    end
  end

endmodule
