// DGD and PDL fit

module pmon_fit (
  input  logic               clk,
  input  logic               rst,
  input  logic               sweep_start,

  input  logic               bin_valid,
  input  logic [8:0]         bin_index,
  input  logic               bin_first,
  input  logic               bin_last,
  input  logic [15:0]        bin_dgd,
  input  logic [15:0]        bin_pdl,
  input  logic               bin_power,
  input  logic [15:0]        bin_trace,
  input  logic [4:0]         bin_a_shift,
  input  logic [4:0]         bin_b_shift,
  input  logic [3:0]         window_log2,

  output logic               fit_done,
  output logic [15:0]        mean_dgd,
  output logic signed [15:0] dgd_slope,
  output logic [11:0]        mean_pdl,
  output logic [11:0]        peak_pdl,
  output logic               no_result
);

  // Cycles after bin_last. The closing products take the multiplier from
  // cycle 2 to 12, and the divider runs mean PDL, mean DGD and the slope
  // back to back, 17 cycles each.
  localparam logic [5:0] PASS_FIRST = 6'd2;
  localparam logic [5:0] PASS_LAST = 6'd12;
  localparam logic [5:0] ACCUMULATE_FIRST = 6'd4;
  localparam logic [5:0] ACCUMULATE_LAST = 6'd14;
  localparam logic [5:0] NUMERATOR_DONE = 6'd10;
  localparam logic [5:0] CLOSED = 6'd15;
  localparam logic [5:0] PDL_START = 6'd2;
  localparam logic [5:0] DGD_START = 6'd19;
  localparam logic [5:0] SLOPE_START = 6'd36;
  localparam logic [5:0] FINAL = 6'd53;

  // Weight step
  // Shifts count from a full-scale bin of this window length, 12 - W per bin.
  logic [5:0]  shift_sum;
  logic [5:0]  shift_reference;
  logic [5:0]  shift_total;
  logic [15:0] weight;

  assign shift_sum = 6'(bin_a_shift) + 6'(bin_b_shift);

  always_comb begin
    shift_reference = '0;
    if (window_log2 < 4'd12) begin
      shift_reference = 6'(5'd24 - {window_log2, 1'b0});
    end
  end

  always_comb begin
    shift_total = '0;
    if (shift_sum > shift_reference) begin
      shift_total = shift_sum - shift_reference;
    end
  end

  always_comb begin
    weight = bin_trace >> shift_total[3:0];
    if (shift_total >= 6'd16) begin
      weight = '0;
    end
  end

  // Register the bin
  logic [15:0]       weight_q;
  logic signed [9:0] position_q;
  logic [15:0]       dgd_q;
  logic [15:0]       pdl_q;
  logic              power_q;
  logic              bin_q;
  logic [5:0]        pair_step;

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      weight_q <= weight;
      position_q <= signed'({~bin_index[8], bin_index[7:0], 1'b1});
      dgd_q <= bin_dgd;
      pdl_q <= bin_pdl;
      power_q <= bin_power;
    end
  end

  // Bin 511 has no pair and stays out of the DGD sums
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_q <= 1'b0;
      pair_step <= '0;
    end else begin
      bin_q <= bin_valid;
      pair_step <= {pair_step[4:0], bin_valid && !bin_last};
    end
  end

  // Closing sequence. The passes read the sums and hold the multiplier, so
  // the next sweep must start after fit_done.
  logic       finishing;
  logic [5:0] finish_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      finishing <= 1'b0;
      finish_cycle <= '0;
    end else if (bin_valid && bin_last) begin
      finishing <= 1'b1;
      finish_cycle <= 6'd1;
    end else if (finishing) begin
      finishing <= finish_cycle != FINAL;
      finish_cycle <= finish_cycle + 6'd1;
    end
  end

  // Multiplier operands
  logic signed [35:0] multiplicand;
  logic signed [17:0] multiplier;
  logic signed [53:0] product;
  logic [3:0]         present_pass;
  logic [3:0]         accumulate_pass;

  logic [25:0]        sum_s0;
  logic signed [34:0] sum_s1;
  logic [43:0]        sum_s2;
  logic [41:0]        sum_sy;
  logic signed [51:0] sum_sxy;

  assign present_pass = 4'(finish_cycle - PASS_FIRST);
  assign accumulate_pass = 4'(finish_cycle - ACCUMULATE_FIRST);

  always_comb begin
    multiplicand = '0;
    multiplier = '0;
    if (pair_step[0]) begin
      multiplicand = signed'({20'd0, weight_q});
      multiplier = 18'(position_q);
    end else if (pair_step[1]) begin
      multiplicand = signed'({20'd0, weight_q});
      multiplier = signed'({2'b00, dgd_q});
    end else if (pair_step[2] || pair_step[3]) begin
      multiplicand = product[35:0];
      multiplier = 18'(position_q);
    end else if (finishing && finish_cycle >= PASS_FIRST && finish_cycle <= PASS_LAST) begin
      // Closing products, each as passes over 17-bit pieces of one operand
      multiplicand = present_pass < 4'd3 || (present_pass >= 4'd6 && present_pass < 4'd9)
          ? signed'({10'd0, sum_s0})
          : 36'(sum_s1);
      case (present_pass)
        4'd0: multiplier = signed'({1'b0, sum_sxy[16:0]});
        4'd1: multiplier = signed'({1'b0, sum_sxy[33:17]});
        4'd2: multiplier = sum_sxy[51:34];
        4'd3: multiplier = signed'({1'b0, sum_sy[16:0]});
        4'd4: multiplier = signed'({1'b0, sum_sy[33:17]});
        4'd5: multiplier = signed'({10'd0, sum_sy[41:34]});
        4'd6: multiplier = signed'({1'b0, sum_s2[16:0]});
        4'd7: multiplier = signed'({1'b0, sum_s2[33:17]});
        4'd8: multiplier = signed'({8'd0, sum_s2[43:34]});
        4'd9: multiplier = signed'({1'b0, sum_s1[16:0]});
        default: multiplier = sum_s1[34:17];
      endcase
    end
  end

  pmon_fit_multiplier u_multiplier (
    .clk(clk),
    .a(multiplicand),
    .b(multiplier),
    .product(product)
  );

  // Weighted sums over the pairs
  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      sum_s0 <= '0;
      sum_s1 <= '0;
      sum_s2 <= '0;
      sum_sy <= '0;
      sum_sxy <= '0;
    end else begin
      if (pair_step[0]) begin
        sum_s0 <= sum_s0 + 26'(weight_q);
      end
      if (pair_step[2]) begin
        sum_s1 <= sum_s1 + 35'(product);
      end
      if (pair_step[3]) begin
        sum_sy <= sum_sy + 42'(product);
      end
      if (pair_step[4]) begin
        sum_s2 <= sum_s2 + 44'(product);
      end
      if (pair_step[5]) begin
        sum_sxy <= sum_sxy + 52'(product);
      end
    end
  end

  // PDL sums over the bins with power
  logic [9:0]  pdl_count;
  logic [24:0] pdl_sum;
  logic [15:0] pdl_peak;

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      pdl_count <= '0;
      pdl_sum <= '0;
      pdl_peak <= '0;
    end else if (bin_q && power_q) begin
      pdl_count <= pdl_count + 10'd1;
      pdl_sum <= pdl_sum + 25'(pdl_q);
      if (pdl_q > pdl_peak) begin
        pdl_peak <= pdl_q;
      end
    end
  end

  // Accumulate num = S0 Sxy - S1 Sy, then den = S0 S2 - S1^2 in the same register
  logic signed [79:0] shifted;
  logic               subtract;
  logic signed [79:0] closing;

  always_comb begin
    shifted = 80'(product);
    subtract = 1'b0;
    case (accumulate_pass)
      4'd1, 4'd7: shifted = 80'(product) <<< 17;
      4'd2, 4'd8: shifted = 80'(product) <<< 34;
      4'd3, 4'd9: subtract = 1'b1;
      4'd4, 4'd10: begin
        shifted = 80'(product) <<< 17;
        subtract = 1'b1;
      end
      4'd5: begin
        shifted = 80'(product) <<< 34;
        subtract = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (finishing && finish_cycle >= ACCUMULATE_FIRST && finish_cycle <= ACCUMULATE_LAST) begin
      if (accumulate_pass == 4'd0 || accumulate_pass == 4'd6) begin
        closing <= shifted;
      end else begin
        closing <= closing + (shifted ^ {80{subtract}}) + 80'(subtract);
      end
    end
  end

  // Slope operands
  logic        numerator_negative;
  logic [79:0] numerator_magnitude;
  logic        denominator_positive;
  logic        empty_fit;
  logic        empty_pdl;

  always_ff @(posedge clk) begin
    if (finishing && finish_cycle == NUMERATOR_DONE) begin
      numerator_negative <= closing[79];
      numerator_magnitude <= closing[79] ? 80'(-closing) : 80'(closing);
    end
    if (finishing && finish_cycle == CLOSED) begin
      denominator_positive <= !closing[79] && closing != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (finishing && finish_cycle == PASS_FIRST) begin
      empty_fit <= sum_s0 == '0;
      empty_pdl <= pdl_count == '0;
    end
  end

  // One divider for the three quotients
  logic        divide_start;
  logic [85:0] dividend;
  logic [69:0] divisor;
  logic [15:0] quotient;
  logic        quotient_overflow;

  assign divide_start = finishing && (finish_cycle == PDL_START || finish_cycle == DGD_START || finish_cycle == SLOPE_START);

  always_comb begin
    dividend = 86'(pdl_sum);
    divisor = 70'(pdl_count);
    if (finish_cycle == DGD_START) begin
      dividend = 86'(sum_sy);
      divisor = 70'(sum_s0);
    end
    if (finish_cycle == SLOPE_START) begin
      dividend = {numerator_magnitude[77:0], 8'd0};
      divisor = closing[69:0];
    end
  end

  pmon_divider u_divider (
    .clk(clk),
    .rst(rst),
    .start(divide_start),
    .dividend(dividend),
    .divisor(divisor),
    .quotient(quotient),
    .overflow(quotient_overflow)
  );

  // Record fields
  logic [11:0]        mean_pdl_next;
  logic [15:0]        mean_dgd_next;
  logic signed [15:0] slope_next;

  always_ff @(posedge clk) begin
    if (finishing && finish_cycle == DGD_START) begin
      mean_pdl_next <= empty_pdl ? '0 : quotient[15:4];
    end
    if (finishing && finish_cycle == SLOPE_START) begin
      mean_dgd_next <= empty_fit ? '0 : quotient;
    end
  end

  // Clamp the slope to 16 bits, rounding toward zero
  always_comb begin
    slope_next = '0;
    if (denominator_positive) begin
      if (numerator_negative) begin
        slope_next = quotient_overflow || quotient[15] ? -16'sd32768 : -signed'(quotient);
      end else begin
        slope_next = quotient_overflow || quotient >= 16'd32767 ? 16'sd32767 : signed'(quotient);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_done <= 1'b0;
      mean_dgd <= '0;
      dgd_slope <= '0;
      mean_pdl <= '0;
      peak_pdl <= '0;
      no_result <= 1'b0;
    end else begin
      fit_done <= finishing && finish_cycle == FINAL;
      if (finishing && finish_cycle == FINAL) begin
        mean_dgd <= mean_dgd_next;
        dgd_slope <= slope_next;
        mean_pdl <= mean_pdl_next;
        peak_pdl <= pdl_peak[15:4];
        no_result <= empty_fit;
      end
    end
  end

endmodule
