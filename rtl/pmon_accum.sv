// Bank read-add-write loop

module pmon_accum (
  input  logic         clk,
  input  logic         rst,

  input  logic         issue_valid,
  input  logic         issue_add,
  input  logic         issue_set,
  input  logic [7:0]   issue_address,
  input  logic [95:0]  issue_data,

  input  logic [191:0] read_data_a,
  input  logic [191:0] read_data_b,

  output logic         write_valid,
  output logic         write_set,
  output logic [7:0]   write_address,
  output logic [191:0] write_data,

  output logic         saturation,
  output logic         busy
);

  // Carry the beat while the bank reads
  logic        carry_valid;
  logic        carry_add;
  logic        carry_set;
  logic [7:0]  carry_address;
  logic [95:0] carry_data;
  logic        add_valid;
  logic        add_add;
  logic        add_set;
  logic [7:0]  add_address;
  logic [95:0] add_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      carry_valid <= issue_valid;
      add_valid <= carry_valid;
    end
    carry_add <= issue_add;
    carry_set <= issue_set;
    carry_address <= issue_address;
    carry_data <= issue_data;
    add_add <= carry_add;
    add_set <= carry_set;
    add_address <= carry_address;
    add_data <= carry_data;
  end

  // Take the previous sum when its write lands after this read. The match is
  // found a cycle early, so that the add starts from registers.
  logic         bypass;
  logic [191:0] operand;

  always_ff @(posedge clk) begin
    bypass <= write_valid && (write_set == carry_set) && (write_address == carry_address);
  end

  assign operand = bypass ? write_data : (add_set ? read_data_b : read_data_a);

  // Add with saturation
  logic [191:0] sum;
  logic [7:0]   overflow;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic signed [24:0] wide;
      logic signed [23:0] beat;
      beat = 24'(signed'(add_data[12*c +: 12]));
      wide = 25'(signed'(operand[24*c +: 24])) + 25'(beat);
      overflow[c] = add_add && (wide[24] != wide[23]);
      if (!add_add) begin
        sum[24*c +: 24] = beat;
      end else if (overflow[c]) begin
        sum[24*c +: 24] = wide[24] ? 24'h800000 : 24'h7fffff;
      end else begin
        sum[24*c +: 24] = wide[23:0];
      end
    end
  end

  // Register the sum for the write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      saturation <= 1'b0;
    end else begin
      write_valid <= add_valid;
      saturation <= add_valid && (|overflow);
    end
    if (add_valid) begin
      write_set <= add_set;
      write_address <= add_address;
      write_data <= sum;
    end
  end

  assign busy = carry_valid || add_valid || write_valid;

endmodule
