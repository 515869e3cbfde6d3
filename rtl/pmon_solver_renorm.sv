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
  output logic [15:0]        n21_im
);

  logic [32:0]       differs;
  logic [5:0]        shift_next;
  logic [5:0]        block_shift;
  logic [7:0][15:0]  n;
  logic [16:0]       t_re_sum;
  logic [16:0]       t_im_sum;
  logic [16:0]       d_re_sum;
  logic [16:0]       d_im_sum;

  // count redundant sign bits over the block
  always_comb begin
    differs = '0;
    for (int i = 0; i < 8; i++) begin
      differs |= m_terms[i][32:0] ^ {33{m_terms[i][33]}};
    end
  end

  always_comb begin
    shift_next = 6'd33;
    for (int b = 0; b <= 32; b++) begin
      if (differs[b]) begin
        shift_next = 6'(32 - b);
      end
    end
  end

  always_ff @(posedge clk) begin
    block_shift <= shift_next;
  end

  // shift each value up and keep its top 16 bits
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      n[i] = 16'((m_terms[i] << block_shift) >> 18);
    end
  end

  // halve the sum and the difference of the diagonal
  assign t_re_sum = {n[0][15], n[0]} + {n[6][15], n[6]};
  assign t_im_sum = {n[1][15], n[1]} + {n[7][15], n[7]};
  assign d_re_sum = {n[0][15], n[0]} - {n[6][15], n[6]};
  assign d_im_sum = {n[1][15], n[1]} - {n[7][15], n[7]};

  always_ff @(posedge clk) begin
    if (load) begin
      t_re <= t_re_sum[16:1];
      t_im <= t_im_sum[16:1];
      d_re <= d_re_sum[16:1];
      d_im <= d_im_sum[16:1];
      n12_re <= n[2];
      n12_im <= n[3];
      n21_re <= n[4];
      n21_im <= n[5];
    end
  end

endmodule
