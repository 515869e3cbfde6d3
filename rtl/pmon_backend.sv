// DGD and PDL back end

module pmon_backend
  import pmon_math_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               slot_valid,
  input  logic [8:0]         slot_index,
  input  logic               slot_first,
  input  logic               slot_last,
  input  logic signed [15:0] t_re,
  input  logic signed [15:0] t_im,
  input  logic [4:0]         s_shift,
  input  logic signed [33:0] s2_re,
  input  logic signed [33:0] s2_im,
  input  logic signed [33:0] p,
  input  logic signed [33:0] q,
  input  logic signed [33:0] r_re,
  input  logic signed [33:0] r_im,
  input  logic [4:0]         slot_a_shift,
  input  logic [4:0]         slot_b_shift,

  output logic               bin_valid,
  output logic [8:0]         bin_index,
  output logic               bin_first,
  output logic               bin_last,
  output logic [15:0]        bin_dgd,
  output logic [15:0]        bin_pdl,
  output logic               bin_power,
  output logic [15:0]        bin_trace,
  output logic [4:0]         bin_a_shift,
  output logic [4:0]         bin_b_shift
);

  // A slot starts on the next cycle of phase 0 and uses the CORDIC lane
  // once in each phase, so slots five or more cycles apart never collide.
  // Cycles count from the start:
  //
  //    0  vec(s2)        9 R1, phi   18 isqrt   19 u
  //    2  vec(r)        11 R2        13 rn
  //   13  vec(hd, rn)   22 R4        24 rho     25 mu1, mu2   31 PDL
  //   19  rot(u, phi/2) 28 s         31 P
  //   31  vec(P)        40 theta     41 DGD
  localparam int PHI_CYCLE = 9;
  localparam int VECTOR_R_CYCLE = 2;
  localparam int VECTOR_H_CYCLE = 13;
  localparam int ROTATE_CYCLE = 19;
  localparam int MU_CYCLE = 24;
  localparam int EIGEN_CYCLE = 28;
  localparam int PDL_CYCLE = 30;
  localparam int OUTPUT_CYCLE = 40;

  logic [2:0] phase;
  logic       pending;
  logic [2:0] wait_count;
  logic       launch;
  logic [7:0] live;

  // Grid phase
  always_ff @(posedge clk) begin
    if (rst || phase == 3'd4) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Capture a slot until its grid start
  logic signed [15:0] in_t_re;
  logic signed [15:0] in_t_im;
  logic [4:0]         in_s_shift;
  logic signed [34:0] in_s2_re;
  logic signed [34:0] in_s2_im;
  logic               in_s2_turned;
  logic               in_s2_below;
  logic signed [33:0] in_p;
  logic signed [33:0] in_q;
  logic signed [34:0] in_r_re;
  logic signed [34:0] in_r_im;
  logic [8:0]         in_index;
  logic               in_first;
  logic               in_last;
  logic [4:0]         in_a_shift;
  logic [4:0]         in_b_shift;

  // Vectors in the left half plane are turned by pi as they are captured,
  // which keeps the negation out of the first CORDIC stage
  always_ff @(posedge clk) begin
    if (slot_valid) begin
      in_t_re <= t_re;
      in_t_im <= t_im;
      in_s_shift <= s_shift;
      in_s2_re <= s2_re[33] ? -35'(s2_re) : 35'(s2_re);
      in_s2_im <= s2_re[33] ? -35'(s2_im) : 35'(s2_im);
      in_s2_turned <= s2_re[33];
      in_s2_below <= s2_im[33];
      in_p <= p;
      in_q <= q;
      in_r_re <= r_re[33] ? -35'(r_re) : 35'(r_re);
      in_r_im <= r_re[33] ? -35'(r_im) : 35'(r_im);
      in_index <= slot_index;
      in_first <= slot_first;
      in_last <= slot_last;
      in_a_shift <= slot_a_shift;
      in_b_shift <= slot_b_shift;
    end
  end

  assign launch = pending && phase == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (slot_valid) begin
      pending <= 1'b1;
    end else if (launch) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      wait_count <= 3'd0;
    end else if (pending) begin
      wait_count <= wait_count + 3'd1;
    end
  end

  // Track live slots on the grid
  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
    end else if (phase == 3'd0) begin
      live <= {live[6:0], launch};
    end
  end

  // Form the power terms at the start
  logic [34:0]        power_sum;
  logic signed [34:0] power_difference;
  logic [33:0]        h_start;
  logic signed [33:0] hd_start;
  logic signed [34:0] hd_turned;
  logic [15:0]        trace_start;
  logic               power_start;

  assign power_sum = 35'(in_p) + 35'(in_q);
  assign power_difference = 35'(in_p) - 35'(in_q);
  assign h_start = power_sum[34:1];
  assign hd_start = power_difference[34:1];
  assign hd_turned = -35'(hd_start);
  assign trace_start = power_sum[33:18];
  assign power_start = h_start != '0;

  // Hold slot values across the grid
  localparam int TAG_WIDTH = 3 + 9 + 1 + 1 + 5 + 5 + 16 + 1;

  logic [TAG_WIDTH-1:0] tag_out;
  logic [2:0]           tag_wait;
  logic [8:0]           tag_index;
  logic                 tag_first;
  logic                 tag_last;
  logic [4:0]           tag_a_shift;
  logic [4:0]           tag_b_shift;
  logic [15:0]          tag_trace;
  logic                 tag_power;

  pmon_backend_hold #(
    .WIDTH(TAG_WIDTH),
    .WRITE_CYCLE(0),
    .READ_CYCLE(OUTPUT_CYCLE)
  ) u_hold_tag (
    .clk(clk),
    .phase(phase),
    .write_data({wait_count, in_index, in_first, in_last, in_a_shift, in_b_shift, trace_start, power_start}),
    .read_data(tag_out)
  );

  assign {tag_wait, tag_index, tag_first, tag_last, tag_a_shift, tag_b_shift, tag_trace, tag_power} = tag_out;

  logic signed [15:0] held_t_re;
  logic signed [15:0] held_t_im;
  logic [4:0]         held_s_shift;

  pmon_backend_hold #(
    .WIDTH(37),
    .WRITE_CYCLE(0),
    .READ_CYCLE(EIGEN_CYCLE)
  ) u_hold_t (
    .clk(clk),
    .phase(phase),
    .write_data({in_t_re, in_t_im, in_s_shift}),
    .read_data({held_t_re, held_t_im, held_s_shift})
  );

  logic signed [34:0] held_r_re;
  logic signed [34:0] held_r_im;

  pmon_backend_hold #(
    .WIDTH(70),
    .WRITE_CYCLE(0),
    .READ_CYCLE(VECTOR_R_CYCLE)
  ) u_hold_r (
    .clk(clk),
    .phase(phase),
    .write_data({in_r_re, in_r_im}),
    .read_data({held_r_re, held_r_im})
  );

  // Keep hd turned into the right half plane, and whether it was turned
  logic [33:0] held_hd;
  logic        held_hd_turned;

  pmon_backend_hold #(
    .WIDTH(35),
    .WRITE_CYCLE(0),
    .READ_CYCLE(VECTOR_H_CYCLE)
  ) u_hold_hd (
    .clk(clk),
    .phase(phase),
    .write_data({hd_start[33], hd_start[33] ? hd_turned[33:0] : hd_start}),
    .read_data({held_hd_turned, held_hd})
  );

  logic [33:0] held_h;

  pmon_backend_hold #(
    .WIDTH(34),
    .WRITE_CYCLE(0),
    .READ_CYCLE(MU_CYCLE)
  ) u_hold_h (
    .clk(clk),
    .phase(phase),
    .write_data(h_start),
    .read_data(held_h)
  );

  // CORDIC lane
  logic               cordic_vector;
  logic signed [39:0] cordic_x;
  logic signed [39:0] cordic_y;
  logic signed [21:0] cordic_z;
  logic signed [39:0] result_x;
  logic signed [39:0] result_y;
  logic signed [21:0] result_z;
  logic signed [21:0] held_half_angle;
  logic [17:0]        u_q;
  logic [35:0]        scaled_q;
  logic signed [36:0] product_re_q;
  logic signed [36:0] product_im_q;
  logic               product_turned_q;
  logic               product_below_q;
  logic [35:0]        scaled_negative_q;

  // Select the operation of this phase from a one-hot copy of the phase,
  // which keeps the wide operand select off the phase decode
  logic [4:0] operation;

  always_ff @(posedge clk) begin
    if (rst) begin
      operation <= 5'b00001;
    end else begin
      operation <= {operation[3:0], operation[4]};
    end
  end

  // A turned vector starts at plus or minus pi. The angles of vec(r) and
  // vec(hd, rn) are never used, so those start at 0.
  logic signed [21:0] s2_start;
  logic signed [21:0] product_start;
  logic [35:0]        rn_turned;

  assign s2_start = in_s2_turned ? (in_s2_below ? -HALF_TURN : HALF_TURN) : '0;
  assign product_start = product_turned_q ? (product_below_q ? -HALF_TURN : HALF_TURN) : '0;
  assign rn_turned = held_hd_turned ? scaled_negative_q : scaled_q;

  always_comb begin
    cordic_vector = !operation[4];
    cordic_x = {40{operation[0]}} & 40'(in_s2_re);
    cordic_x = cordic_x | ({40{operation[1]}} & 40'(product_re_q));
    cordic_x = cordic_x | ({40{operation[2]}} & 40'(held_r_re));
    cordic_x = cordic_x | ({40{operation[3]}} & {6'd0, held_hd});
    cordic_x = cordic_x | ({40{operation[4]}} & {22'd0, u_q});
    cordic_y = {40{operation[0]}} & 40'(in_s2_im);
    cordic_y = cordic_y | ({40{operation[1]}} & 40'(product_im_q));
    cordic_y = cordic_y | ({40{operation[2]}} & 40'(held_r_im));
    cordic_y = cordic_y | ({40{operation[3]}} & 40'(signed'(rn_turned)));
    cordic_z = {22{operation[0]}} & s2_start;
    cordic_z = cordic_z | ({22{operation[1]}} & product_start);
    cordic_z = cordic_z | ({22{operation[4]}} & held_half_angle);
  end

  pmon_cordic u_cordic (
    .clk(clk),
    .in_vector(cordic_vector),
    .in_x(cordic_x),
    .in_y(cordic_y),
    .in_z(cordic_z),
    .out_x(result_x),
    .out_y(result_y),
    .out_z(result_z)
  );

  // Halve the angle of s^2
  pmon_backend_hold #(
    .WIDTH(22),
    .WRITE_CYCLE(PHI_CYCLE),
    .READ_CYCLE(ROTATE_CYCLE)
  ) u_hold_angle (
    .clk(clk),
    .phase(phase),
    .write_data(result_z >>> 1),
    .read_data(held_half_angle)
  );

  // Square root of R1 and gain correction
  logic [17:0] root;
  logic [33:0] root_scaled;

  pmon_sqrt u_sqrt (
    .clk(clk),
    .radicand(result_x[35:0]),
    .root(root)
  );

  assign root_scaled = root * KINV3;

  always_ff @(posedge clk) begin
    u_q <= root_scaled[33:16];
  end

  // Scale R2 and R4 by KINV in two steps
  logic [43:0] scale_high_q;
  logic [43:0] scale_low_q;
  logic [51:0] scale_sum;

  always_ff @(posedge clk) begin
    scale_high_q <= result_x[35:0] * KINV[15:8];
    scale_low_q <= result_x[35:0] * KINV[7:0];
  end

  assign scale_sum = {scale_high_q, 8'd0} + 52'(scale_low_q);

  // Keep -rn beside rn for a turned vec(hd, rn)
  always_ff @(posedge clk) begin
    scaled_q <= scale_sum[51:16];
    scaled_negative_q <= -scale_sum[51:16];
  end

  // Eigenvalues of H^H H
  logic [35:0]        mu_sum;
  logic signed [36:0] mu_difference;
  logic [35:0]        mu1_q;
  logic [35:0]        mu2_q;
  logic [3:0]         infinite_q;
  logic [3:0]         dark_q;

  assign mu_sum = 36'(held_h) + scaled_q;
  assign mu_difference = signed'(37'(held_h)) - signed'({1'b0, scaled_q});

  always_ff @(posedge clk) begin
    mu1_q <= mu_sum;
    mu2_q <= mu_difference[36] ? '0 : mu_difference[35:0];
    infinite_q <= {infinite_q[2:0], mu_difference <= 0};
    dark_q <= {dark_q[2:0], held_h == '0};
  end

  // Ratio of the eigenvalues in dB
  logic [21:0] log_mu1;
  logic [21:0] log_mu2;
  logic [21:0] ratio_q;
  logic [37:0] ratio_scaled;
  logic [15:0] pdl_scaled_q;
  logic        infinite_ratio_q;
  logic        dark_ratio_q;
  logic        infinite_pdl_q;
  logic        dark_pdl_q;
  logic [15:0] pdl;
  logic [15:0] held_pdl;

  pmon_log u_log_mu1 (
    .clk(clk),
    .value(mu1_q),
    .logarithm(log_mu1)
  );

  pmon_log u_log_mu2 (
    .clk(clk),
    .value(mu2_q),
    .logarithm(log_mu2)
  );

  always_ff @(posedge clk) begin
    ratio_q <= log_mu1 - log_mu2;
    infinite_ratio_q <= infinite_q[3];
    dark_ratio_q <= dark_q[3];
  end

  // The ratio stays below 2^22, so the scaled value is below 49321 and needs no clamp
  assign ratio_scaled = ratio_q * DB_SCALE;

  always_ff @(posedge clk) begin
    pdl_scaled_q <= ratio_scaled[37:22];
    infinite_pdl_q <= infinite_ratio_q;
    dark_pdl_q <= dark_ratio_q;
  end

  always_comb begin
    pdl = pdl_scaled_q;
    if (infinite_pdl_q) begin
      pdl = 16'hffff;
    end
    if (dark_pdl_q) begin
      pdl = '0;
    end
  end

  pmon_backend_hold #(
    .WIDTH(16),
    .WRITE_CYCLE(PDL_CYCLE),
    .READ_CYCLE(OUTPUT_CYCLE)
  ) u_hold_pdl (
    .clk(clk),
    .phase(phase),
    .write_data(pdl),
    .read_data(held_pdl)
  );

  // Bring s from the scale of its own group to that of t
  logic signed [17:0] s_re;
  logic signed [17:0] s_im;

  assign s_re = signed'(result_x[17:0]) >>> held_s_shift;
  assign s_im = signed'(result_y[17:0]) >>> held_s_shift;

  // Eigenvalues t + s and t - s, wrapped to 18 bits
  logic signed [17:0] l1_re_q;
  logic signed [17:0] l1_im_q;
  logic signed [17:0] l2_re_q;
  logic signed [17:0] l2_im_q;

  always_ff @(posedge clk) begin
    l1_re_q <= 18'(held_t_re) + s_re;
    l1_im_q <= 18'(held_t_im) + s_im;
    l2_re_q <= 18'(held_t_re) - s_re;
    l2_im_q <= 18'(held_t_im) - s_im;
  end

  // Form l1 conj(l2)
  logic signed [35:0] real_real_q;
  logic signed [35:0] imag_imag_q;
  logic signed [35:0] imag_real_q;
  logic signed [35:0] real_imag_q;

  always_ff @(posedge clk) begin
    real_real_q <= l1_re_q * l2_re_q;
    imag_imag_q <= l1_im_q * l2_im_q;
    imag_real_q <= l1_im_q * l2_re_q;
    real_imag_q <= l1_re_q * l2_im_q;
  end

  // Form P and -P side by side and keep P turned into the right half plane
  logic signed [36:0] sum_re;
  logic signed [36:0] sum_im;
  logic signed [36:0] sum_re_negative;
  logic signed [36:0] sum_im_negative;

  assign sum_re = 37'(real_real_q) + 37'(imag_imag_q);
  assign sum_im = 37'(imag_real_q) - 37'(real_imag_q);
  assign sum_re_negative = -37'(real_real_q) - 37'(imag_imag_q);
  assign sum_im_negative = 37'(real_imag_q) - 37'(imag_real_q);

  always_ff @(posedge clk) begin
    product_re_q <= sum_re[36] ? sum_re_negative : sum_re;
    product_im_q <= sum_re[36] ? sum_im_negative : sum_im;
    product_turned_q <= sum_re[36];
    product_below_q <= sum_im[36];
  end

  // Angle of l1 conj(l2) to DGD
  logic [21:0] theta_magnitude;
  logic [22:0] dgd_rounded;
  logic [15:0] dgd;

  assign theta_magnitude = result_z[21] ? 22'(-result_z) : 22'(result_z);
  assign dgd_rounded = 23'(theta_magnitude) + 23'd16;
  assign dgd = tag_last ? '0 : dgd_rounded[20:5];

  // Delay every slot to the latest grid start, so the latency is fixed
  logic        ready_valid;
  logic [2:0]  ready_count;
  logic [8:0]  ready_index;
  logic        ready_first;
  logic        ready_last;
  logic [15:0] ready_dgd;
  logic [15:0] ready_pdl;
  logic        ready_power;
  logic [15:0] ready_trace;
  logic [4:0]  ready_a_shift;
  logic [4:0]  ready_b_shift;
  logic        ready_emit;

  assign ready_emit = ready_valid && ready_count == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_valid <= 1'b0;
    end else if (live[7] && phase == 3'd0) begin
      ready_valid <= 1'b1;
    end else if (ready_emit) begin
      ready_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (live[7] && phase == 3'd0) begin
      ready_count <= 3'd4 - tag_wait;
      ready_index <= tag_index;
      ready_first <= tag_first;
      ready_last <= tag_last;
      ready_dgd <= dgd;
      ready_pdl <= held_pdl;
      ready_power <= tag_power;
      ready_trace <= tag_trace;
      ready_a_shift <= tag_a_shift;
      ready_b_shift <= tag_b_shift;
    end else if (ready_valid) begin
      ready_count <= ready_count - 3'd1;
    end
  end

  // Bin stream
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= ready_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_emit) begin
      bin_index <= ready_index;
      bin_first <= ready_first;
      bin_last <= ready_last;
      bin_dgd <= ready_dgd;
      bin_pdl <= ready_pdl;
      bin_power <= ready_power;
      bin_trace <= ready_trace;
      bin_a_shift <= ready_a_shift;
      bin_b_shift <= ready_b_shift;
    end
  end

endmodule
