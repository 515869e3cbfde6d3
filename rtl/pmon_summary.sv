// Summary record

module pmon_summary (
  input  logic        clk,
  input  logic        rst,

  input  logic        fit_done,
  input  logic [15:0] mean_dgd,
  input  logic [15:0] dgd_slope,
  input  logic [11:0] mean_pdl,
  input  logic [11:0] peak_pdl,
  input  logic        no_result,

  input  logic        sweep_frame_error,
  input  logic        sweep_overrun,
  input  logic        sweep_saturation,

  output logic        sum_valid,
  output logic [63:0] sum_data
);

  logic       done_seen;
  logic       issue;
  logic [3:0] sequence_count;

  assign issue = fit_done && !done_seen;

  // Register the record at the east edge
  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen <= 1'b0;
      sum_valid <= 1'b0;
      sum_data <= 64'd0;
      sequence_count <= 4'd0;
    end else begin
      done_seen <= fit_done;
      sum_valid <= issue;
      if (issue) begin
        sum_data[15:0] <= no_result ? 16'd0 : mean_dgd;
        sum_data[31:16] <= no_result ? 16'd0 : dgd_slope;
        sum_data[43:32] <= mean_pdl;
        sum_data[55:44] <= peak_pdl;
        sum_data[56] <= sweep_frame_error;
        sum_data[57] <= sweep_overrun;
        sum_data[58] <= sweep_saturation;
        sum_data[59] <= no_result;
        sum_data[63:60] <= sequence_count;
        sequence_count <= sequence_count + 4'd1;
      end
    end
  end

endmodule
