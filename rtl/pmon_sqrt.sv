// Integer square root

module pmon_sqrt (
  input  logic        clk,
  input  logic [35:0] radicand,
  output logic [17:0] root
);

  localparam int STAGES = 9;

  // One root bit from the next two radicand bits
  function automatic void root_step(
    input  logic [21:0] remainder,
    input  logic [17:0] partial,
    input  logic [1:0]  pair,
    output logic [21:0] remainder_next,
    output logic [17:0] partial_next
  );
    logic [21:0] widened;
    logic [21:0] trial;
    widened = {remainder[19:0], pair};
    trial = {2'b00, partial, 2'b01};
    if (widened >= trial) begin
      remainder_next = widened - trial;
      partial_next = {partial[16:0], 1'b1};
    end else begin
      remainder_next = widened;
      partial_next = {partial[16:0], 1'b0};
    end
  endfunction

  // Two root bits a stage, most significant first
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int REST = 32 - 4 * s;

    logic [35-4*s:0] bits_in;
    logic [21:0]     remainder_in;
    logic [17:0]     partial_in;
    logic [21:0]     remainder_half;
    logic [17:0]     partial_half;
    logic [21:0]     remainder_next;
    logic [17:0]     partial_next;
    logic [21:0]     remainder_q;
    logic [17:0]     partial_q;

    if (s == 0) begin : g_first
      assign bits_in = radicand;
      assign remainder_in = '0;
      assign partial_in = '0;
    end else begin : g_next
      assign bits_in = g_stage[s-1].g_rest.rest_q;
      assign remainder_in = g_stage[s-1].remainder_q;
      assign partial_in = g_stage[s-1].partial_q;
    end

    always_comb begin
      root_step(remainder_in, partial_in, bits_in[35-4*s:34-4*s], remainder_half, partial_half);
      root_step(remainder_half, partial_half, bits_in[33-4*s:32-4*s], remainder_next, partial_next);
    end

    always_ff @(posedge clk) begin
      remainder_q <= remainder_next;
      partial_q <= partial_next;
    end

    // Carry only the radicand bits still to come
    if (REST > 0) begin : g_rest
      logic [REST-1:0] rest_q;
      always_ff @(posedge clk) begin
        rest_q <= bits_in[REST-1:0];
      end
    end
  end

  assign root = g_stage[STAGES-1].partial_q;

endmodule
