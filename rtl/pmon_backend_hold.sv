// Back end slot value hold

module pmon_backend_hold #(
  parameter int WIDTH = 1,
  parameter int WRITE_CYCLE = 0,
  parameter int READ_CYCLE = 1
) (
  input  logic             clk,
  input  logic [2:0]       phase,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // Slots start only at phase 0 and at least five cycles apart, so a value
  // needs one entry for each grid period it spans. Entries move on at
  // phase 0, and the value is written at the phase of its own cycle.
  localparam int FIRST = WRITE_CYCLE / 5;
  localparam int LAST = (READ_CYCLE - 1) / 5;
  localparam logic [2:0] WRITE_PHASE = 3'(WRITE_CYCLE % 5);

  logic [WIDTH-1:0] entry [FIRST:LAST];

  always_ff @(posedge clk) begin
    if (phase == 3'd0) begin
      for (int j = FIRST + 1; j <= LAST; j++) begin
        entry[j] <= entry[j-1];
      end
    end
    if (phase == WRITE_PHASE) begin
      entry[FIRST] <= write_data;
    end
  end

  assign read_data = entry[LAST];

endmodule
