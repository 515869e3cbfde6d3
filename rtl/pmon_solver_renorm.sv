// Solver M renormalization

module pmon_solver_renorm (
  input  logic               clk,
  input  logic               load,
  input  logic [7:0][33:0]   m_terms,
  output logic [15:0]        t_re,
  output logic [15:0]        t_im,
  output logic [15:0]        d_re,
  output logic [15:0]        d_im,
  output logic [15:0]        n12_re,
  output logic [15:0]        n12_im,
  output logic [15:0]        n21_re,
  output logic [15:0]        n21_im,
  output logic [4:0]         s_shift
);

  logic [34:0]       difference_re;
  logic [34:0]       difference_im;
  logic [5:0][33:0]  group;
  logic [32:0]       off_differs;
  logic [32:0]       block_differs;
  logic [32:0]       group_differs;
  logic [5:0]        block_next;
  logic [5:0]        group_next;
  logic [5:0]        block_shift;
  logic [5:0]        group_shift;
  logic [5:0]        shift_difference;
  logic [15:0]       n11_re;
  logic [15:0]       n11_im;
  logic [15:0]       n22_re;
  logic [15:0]       n22_im;
  logic [5:0][15:0]  n;
  logic [16:0]       t_re_sum;
  logic [16:0]       t_im_sum;

  // halve the exact difference of the diagonal
  assign difference_re = {m_terms[0][33], m_terms[0]} - {m_terms[6][33], m_terms[6]};
  assign difference_im = {m_terms[1][33], m_terms[1]} - {m_terms[7][33], m_terms[7]};
  assign group = {m_terms[5], m_terms[4], m_terms[3], m_terms[2], difference_im[34:1], difference_re[34:1]};

  // count redundant sign bits over the block and over the group, which
  // share the off-diagonal terms
  always_comb begin
    off_differs = '0;
    for (int i = 2; i < 6; i++) begin
      off_differs |= m_terms[i][32:0] ^ {33{m_terms[i][33]}};
    end
    block_differs = off_differs;
    for (int i = 0; i < 8; i += 6) begin
      block_differs |= m_terms[i][32:0] ^ {33{m_terms[i][33]}};
      block_differs |= m_terms[i + 1][32:0] ^ {33{m_terms[i + 1][33]}};
    end
    group_differs = off_differs;
    for (int i = 0; i < 2; i++) begin
      group_differs |= group[i][32:0] ^ {33{group[i][33]}};
    end
  end

  always_comb begin
    block_next = 6'd34;
    group_next = 6'd34;
    for (int b = 0; b <= 32; b++) begin
      if (block_differs[b]) begin
        block_next = 6'(32 - b);
      end
      if (group_differs[b]) begin
        group_next = 6'(32 - b);
      end
    end
  end

  always_ff @(posedge clk) begin
    block_shift <= block_next;
    group_shift <= group_next;
  end

  // shift each value up and keep its top 16 bits
  always_comb begin
    n11_re = 16'((m_terms[0] << block_shift) >> 18);
    n11_im = 16'((m_terms[1] << block_shift) >> 18);
    n22_re = 16'((m_terms[6] << block_shift) >> 18);
    n22_im = 16'((m_terms[7] << block_shift) >> 18);
    for (int i = 0; i < 6; i++) begin
      n[i] = 16'((group[i] << group_shift) >> 18);
    end
  end

  // halve the sum of the diagonal
  assign t_re_sum = {n11_re[15], n11_re} + {n22_re[15], n22_re};
  assign t_im_sum = {n11_im[15], n11_im} + {n22_im[15], n22_im};

  // The group's shift is never below the block's, and any shift over 17
  // leaves an 18-bit s at its sign alone, so five bits carry it.
  assign shift_difference = group_shift - block_shift;

  always_ff @(posedge clk) begin
    if (load) begin
      t_re <= t_re_sum[16:1];
      t_im <= t_im_sum[16:1];
      d_re <= n[0];
      d_im <= n[1];
      n12_re <= n[2];
      n12_im <= n[3];
      n21_re <= n[4];
      n21_im <= n[5];
      s_shift <= shift_difference[5] ? 5'd31 : shift_difference[4:0];
    end
  end

endmodule
