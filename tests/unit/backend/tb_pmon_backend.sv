// Back end unit testbench

module tb_pmon_backend;

  localparam int LATENCY = 47;
  localparam int MAX_SLOTS = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic               slot_valid = 1'b0;
  logic [8:0]         slot_index = '0;
  logic               slot_first = 1'b0;
  logic               slot_last = 1'b0;
  logic signed [15:0] t_re = '0;
  logic signed [15:0] t_im = '0;
  logic        [4:0]  s_shift = '0;
  logic signed [33:0] s2_re = '0;
  logic signed [33:0] s2_im = '0;
  logic signed [33:0] p = '0;
  logic signed [33:0] q = '0;
  logic signed [33:0] r_re = '0;
  logic signed [33:0] r_im = '0;
  logic [4:0]         slot_a_shift = '0;
  logic [4:0]         slot_b_shift = '0;

  logic        bin_valid;
  logic [8:0]  bin_index;
  logic        bin_first;
  logic        bin_last;
  logic [15:0] bin_dgd;
  logic [15:0] bin_pdl;
  logic        bin_power;
  logic [15:0] bin_trace;
  logic [4:0]  bin_a_shift;
  logic [4:0]  bin_b_shift;

  pmon_backend dut (
    .clk(clk),
    .rst(rst),
    .slot_valid(slot_valid),
    .slot_index(slot_index),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .t_re(t_re),
    .t_im(t_im),
    .s_shift(s_shift),
    .s2_re(s2_re),
    .s2_im(s2_im),
    .p(p),
    .q(q),
    .r_re(r_re),
    .r_im(r_im),
    .slot_a_shift(slot_a_shift),
    .slot_b_shift(slot_b_shift),
    .bin_valid(bin_valid),
    .bin_index(bin_index),
    .bin_first(bin_first),
    .bin_last(bin_last),
    .bin_dgd(bin_dgd),
    .bin_pdl(bin_pdl),
    .bin_power(bin_power),
    .bin_trace(bin_trace),
    .bin_a_shift(bin_a_shift),
    .bin_b_shift(bin_b_shift)
  );

  // Vector fields, most significant first
  typedef struct packed {
    logic [11:0] unused;
    logic [4:0]  s_shift;
    logic [7:0]  gap;
    logic [15:0] t_re;
    logic [15:0] t_im;
    logic [33:0] s2_re;
    logic [33:0] s2_im;
    logic [33:0] p;
    logic [33:0] q;
    logic [33:0] r_re;
    logic [33:0] r_im;
    logic [4:0]  a_shift;
    logic [4:0]  b_shift;
    logic [15:0] dgd;
    logic [15:0] pdl;
    logic        power;
    logic [15:0] trace;
  } vector_t;

  logic [319:0] memory [0:MAX_SLOTS];
  vector_t      vectors [0:MAX_SLOTS-1];
  int           slot_count;
  longint       cycle = 0;
  longint       sent_cycle [$];
  int           sent_vector [$];
  int           slot_vector = 0;
  int           received = 0;
  int           errors = 0;
  int           dgd_errors = 0;
  int           pdl_errors = 0;
  int           latency_min = 1 << 30;
  int           latency_max = 0;

  // Count cycles and note when each slot is taken; a reset drops the slots in flight
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      sent_cycle.delete();
      sent_vector.delete();
    end else if (slot_valid) begin
      sent_cycle.push_back(cycle);
      sent_vector.push_back(slot_vector);
    end
  end

  // Check each bin against its vector
  always @(posedge clk) begin
    if (!rst && bin_valid && sent_vector.size() == 0) begin
      errors++;
      $display("MISMATCH bin %0d out with no slot in flight", bin_index);
    end else if (!rst && bin_valid) begin
      automatic int number = sent_vector.pop_front();
      automatic vector_t expected = vectors[number];
      automatic int latency = int'(cycle - sent_cycle.pop_front());
      automatic int index = number % 512;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (bin_dgd != expected.dgd) dgd_errors++;
      if (bin_pdl != expected.pdl) pdl_errors++;
      if (bin_index != 9'(index) || bin_first != (index == 0) || bin_last != (index == 511)
          || bin_dgd != expected.dgd || bin_pdl != expected.pdl || bin_power != expected.power
          || bin_trace != expected.trace || bin_a_shift != expected.a_shift
          || bin_b_shift != expected.b_shift || latency != LATENCY) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH vector %0d: dgd %0d/%0d pdl %0d/%0d power %0d/%0d trace %0d/%0d index %0d latency %0d",
                   number, bin_dgd, expected.dgd, bin_pdl, expected.pdl, bin_power, expected.power,
                   bin_trace, expected.trace, bin_index, latency);
        end
      end
      received++;
      if (received % 256 == 0) begin
        $display("checked %0d bins", received);
      end
    end
  end

  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/backend/backend_vectors.hex";
    end
    $readmemh(path, memory);
    slot_count = int'(memory[0]);
    if (slot_count <= 0 || slot_count > MAX_SLOTS) begin
      $display("FAIL cannot read vectors from %s", path);
      $fatal(1);
    end
    for (int i = 0; i < slot_count; i++) begin
      vectors[i] = vector_t'(memory[i + 1]);
    end
    $display("read %0d slots from %s", slot_count, path);

    // Reset
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // Reset with slots in flight, which must not come out
    for (int i = 0; i < 6; i++) begin
      send(i, 5);
    end
    repeat (5) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    repeat (80) @(negedge clk);
    if (received != 0) begin
      errors++;
    end
    $display("reset with 6 slots in flight, %0d bins came out", received);

    // Drive the slots at their spacing
    for (int i = 0; i < slot_count; i++) begin
      send(i, int'(vectors[i].gap));
      if ((i + 1) % 256 == 0) begin
        $display("sent %0d slots", i + 1);
      end
    end

    // Drain
    for (int wait_cycles = 0; wait_cycles < 200 && received < slot_count; wait_cycles++) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    $display("FIGURE backend_latency_cycles %0d to %0d", latency_min, latency_max);
    $display("DGD mismatches %0d, PDL mismatches %0d", dgd_errors, pdl_errors);
    if (received != slot_count) begin
      $display("FAIL received %0d bins for %0d slots", received, slot_count);
      $fatal(1);
    end else if (errors != 0) begin
      $display("FAIL %0d of %0d bins differ", errors, slot_count);
      $fatal(1);
    end else begin
      $display("PASS %0d bins bit-exact at a fixed latency of %0d cycles", slot_count, LATENCY);
    end
    $finish;
  end

  // Present one slot, then wait out its spacing
  task automatic send(input int i, input int gap);
    slot_vector = i;
    slot_valid = 1'b1;
    slot_index = 9'(i % 512);
    slot_first = (i % 512) == 0;
    slot_last = (i % 512) == 511;
    t_re = vectors[i].t_re;
    t_im = vectors[i].t_im;
    s_shift = vectors[i].s_shift;
    s2_re = vectors[i].s2_re;
    s2_im = vectors[i].s2_im;
    p = vectors[i].p;
    q = vectors[i].q;
    r_re = vectors[i].r_re;
    r_im = vectors[i].r_im;
    slot_a_shift = vectors[i].a_shift;
    slot_b_shift = vectors[i].b_shift;
    @(negedge clk);
    slot_valid = 1'b0;
    for (int cycles = 1; cycles < gap; cycles++) begin
      @(negedge clk);
    end
  endtask

endmodule
