// Solver unit testbench

module tb_solver;
  import pmon_slot_pkg::*;

  parameter int MULTIPLIER_COUNT = 8;

  localparam int MAX_SLOTS = 4096;
  localparam int SLOT_LENGTH = slot_cycles(MULTIPLIER_COUNT);
  localparam int LATENCY = output_cycle(MULTIPLIER_COUNT) + 1;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          operand_valid = 1'b0;
  logic [8:0]    operand_slot = '0;
  logic          operand_first = 1'b0;
  logic          operand_last = 1'b0;
  logic [127:0]  a_mantissa = '0;
  logic [127:0]  b_mantissa = '0;
  logic [4:0]    a_shift = '0;
  logic [4:0]    b_shift = '0;
  logic          slot_valid;
  logic [8:0]    slot_index;
  logic          slot_first;
  logic          slot_last;
  logic [15:0]   t_re;
  logic [15:0]   t_im;
  logic [4:0]    s_shift;
  logic [33:0]   s2_re;
  logic [33:0]   s2_im;
  logic [33:0]   p;
  logic [33:0]   q;
  logic [33:0]   r_re;
  logic [33:0]   r_im;
  logic [4:0]    slot_a_shift;
  logic [4:0]    slot_b_shift;
  logic          busy;

  logic [287:0]  stimulus [MAX_SLOTS];
  logic [243:0]  expected [MAX_SLOTS];
  int            slot_count;
  int            sent;
  int            received;
  int            passed;
  int            discarded = 0;
  bit            after_reset = 1'b0;
  int            failed;
  longint        cycle = 0;
  int            accepted = 0;
  longint        sent_cycle [MAX_SLOTS];

  pmon_solver #(
    .MULTIPLIER_COUNT (MULTIPLIER_COUNT)
  ) u_solver (
    .clk           (clk),
    .rst           (rst),
    .operand_valid (operand_valid),
    .operand_slot  (operand_slot),
    .operand_first (operand_first),
    .operand_last  (operand_last),
    .a_mantissa    (a_mantissa),
    .b_mantissa    (b_mantissa),
    .a_shift       (a_shift),
    .b_shift       (b_shift),
    .slot_valid    (slot_valid),
    .slot_index    (slot_index),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .t_re          (t_re),
    .t_im          (t_im),
    .s_shift       (s_shift),
    .s2_re         (s2_re),
    .s2_im         (s2_im),
    .p             (p),
    .q             (q),
    .r_re          (r_re),
    .r_im          (r_im),
    .slot_a_shift  (slot_a_shift),
    .slot_b_shift  (slot_b_shift),
    .busy          (busy)
  );

  always #5 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // note when the solver takes each slot
  always @(posedge clk) begin
    if (!rst && operand_valid) begin
      sent_cycle[accepted] = cycle;
      accepted++;
    end
  end

  // drive random data between slots, so the solver must hold its operands
  task automatic idle_cycle();
    @(negedge clk);
    operand_valid = 1'b0;
    a_mantissa = {$urandom, $urandom, $urandom, $urandom};
    b_mantissa = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic send(int index);
    logic [31:0] control;
    control = stimulus[index][287:256];
    @(negedge clk);
    operand_valid = 1'b1;
    operand_slot = control[8:0];
    operand_first = control[9];
    operand_last = control[10];
    a_shift = control[15:11];
    b_shift = control[20:16];
    a_mantissa = stimulus[index][255:128];
    b_mantissa = stimulus[index][127:0];
  endtask

  // issue the slots
  initial begin
    string directory;
    logic [31:0] control;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/solver/vectors";
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);
    slot_count = 0;
    while (slot_count < MAX_SLOTS && stimulus[slot_count][287:256] != 32'hffff_ffff) begin
      slot_count++;
    end
    $display("solver bench: %0d multipliers, %0d cycles a slot, %0d slots from %s",
             MULTIPLIER_COUNT, SLOT_LENGTH, slot_count, directory);
    if (slot_count == 0) begin
      $display("FAIL");
      $fatal(1, "no vectors in %s", directory);
    end

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) idle_cycle();

    for (sent = 0; sent < slot_count; sent++) begin
      control = stimulus[sent][287:256];

      // start each sweep from idle, then keep the slot grid
      if (after_reset) begin
        after_reset = 1'b0;
        $display("solver bench: vector %0d in the first cycle after reset", sent);
      end else if (control[31]) begin
        idle_cycle();
        while (busy) begin
          idle_cycle();
        end
        repeat ($urandom_range(0, 5)) idle_cycle();
        $display("solver bench: sweep from vector %0d at cycle %0d", sent, cycle);
      end else begin
        repeat (SLOT_LENGTH * (1 + int'(control[30:24])) - 1) idle_cycle();
      end
      send(sent);

      // reset in mid-sweep, with slots offered during it
      if (control[23]) begin
        repeat (3) idle_cycle();
        $display("solver bench: reset at cycle %0d with slots in flight", cycle);
        rst = 1'b1;
        repeat (4) begin
          @(negedge clk);
          operand_valid = 1'b1;
        end
        if (busy !== 1'b0) begin
          $display("ERROR: busy not low in reset");
          failed++;
        end
        rst = 1'b0;
        operand_valid = 1'b0;
        after_reset = 1'b1;
      end
    end
    idle_cycle();
  end

  function automatic logic signed [33:0] field34(logic [243:0] word, int position);
    return word[position +: 34];
  endfunction

  // control outputs must be known from reset on
  always @(posedge clk) begin
    if (!rst && ($isunknown(slot_valid) || $isunknown(busy))) begin
      $display("ERROR: slot_valid or busy unknown at cycle %0d", cycle);
      failed++;
    end
  end

  // check each result against the model, and drop those that a reset cut off
  always @(posedge clk) begin
    if (rst) begin
      discarded += accepted - received;
      received = accepted;
    end else if (slot_valid) begin
      logic [243:0] want;
      logic [31:0]  control;
      bit           good;
      want = expected[received];
      control = stimulus[received][287:256];
      good = 1'b1;
      if (received >= accepted) begin
        $display("ERROR: result %0d before its slot was sent", received);
        good = 1'b0;
      end else if (cycle - sent_cycle[received] != longint'(LATENCY)) begin
        $display("ERROR: slot %0d came after %0d cycles, not %0d", received,
                 cycle - sent_cycle[received], LATENCY);
        good = 1'b0;
      end
      if ({slot_b_shift, slot_a_shift, slot_last, slot_first, slot_index} !== control[20:0]) begin
        $display("ERROR: slot %0d tags %h, want %h", received,
                 {slot_b_shift, slot_a_shift, slot_last, slot_first, slot_index}, control[20:0]);
        good = 1'b0;
      end
      if (t_re !== want[15:0] || t_im !== want[31:16]) begin
        $display("ERROR: slot %0d t %0d %0d, want %0d %0d", received, $signed(t_re), $signed(t_im),
                 $signed(want[15:0]), $signed(want[31:16]));
        good = 1'b0;
      end
      if (s2_re !== field34(want, 32) || s2_im !== field34(want, 66)) begin
        $display("ERROR: slot %0d s2 %0d %0d, want %0d %0d", received, $signed(s2_re), $signed(s2_im),
                 field34(want, 32), field34(want, 66));
        good = 1'b0;
      end
      if (p !== field34(want, 100) || q !== field34(want, 134)) begin
        $display("ERROR: slot %0d p q %0d %0d, want %0d %0d", received, $signed(p), $signed(q),
                 field34(want, 100), field34(want, 134));
        good = 1'b0;
      end
      if (r_re !== field34(want, 168) || r_im !== field34(want, 202)) begin
        $display("ERROR: slot %0d r %0d %0d, want %0d %0d", received, $signed(r_re), $signed(r_im),
                 field34(want, 168), field34(want, 202));
        good = 1'b0;
      end
      if (s_shift !== want[240:236]) begin
        $display("ERROR: slot %0d s_shift %0d, want %0d", received, s_shift, want[240:236]);
        good = 1'b0;
      end
      if (good) begin
        passed++;
      end else begin
        failed++;
      end
      received++;
      if (received % 128 == 0) begin
        $display("solver bench: %0d results checked, %0d failed", received, failed);
      end
    end
  end

  // finish once every slot is out and the solver is idle
  initial begin
    longint limit;
    wait (slot_count > 0);
    limit = longint'(slot_count) * SLOT_LENGTH * 8 + 10000;
    while (!(received == slot_count && sent == slot_count && !busy) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (2 * LATENCY) @(posedge clk);
    if (busy) begin
      $display("ERROR: busy still high at the end");
      failed++;
    end
    if (received != slot_count) begin
      $display("ERROR: %0d results for %0d slots", received, slot_count);
      failed += slot_count - received;
    end
    $display("solver bench: %0d slots cut off by reset", discarded);
    $display("solver latency: %0d cycles from operand_valid to slot_valid", LATENCY);
    $display("solver %0d multipliers: %0d passed, %0d failed", MULTIPLIER_COUNT, passed, failed);
    if (failed == 0 && passed + discarded == slot_count && discarded > 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "solver bench failed");
    end
  end

endmodule
