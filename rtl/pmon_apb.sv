// APB slave

module pmon_apb (
  input  logic        pclk,
  input  logic        presetn,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  output logic        core_request,
  output logic [11:0] core_address,
  output logic        core_write,
  output logic [31:0] core_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_reset_flag,
  output logic        core_reset_acknowledge,
  input  logic        core_interrupt
);

  // Synchronize the reset and the core's signals
  logic rst;
  logic acknowledge;
  logic reset_flag;
  logic interrupt;

  pmon_sync u_sync_reset (
    .clk (pclk),
    .d   (!presetn),
    .q   (rst)
  );

  pmon_sync u_sync_acknowledge (
    .clk (pclk),
    .d   (core_acknowledge),
    .q   (acknowledge)
  );

  pmon_sync u_sync_reset_flag (
    .clk (pclk),
    .d   (core_reset_flag),
    .q   (reset_flag)
  );

  pmon_sync u_sync_interrupt (
    .clk (pclk),
    .d   (core_interrupt),
    .q   (interrupt)
  );

  // Decode the address
  logic [11:0] address;
  logic        local_access;
  logic        core_access;

  assign address = {paddr[11:2], 2'b00};
  assign local_access = address == 12'h040;
  assign core_access = !local_access;

  // Hold CORE_RESET. SEEN is set on the rise of the reset flag, so a write
  // can clear it during a long core reset. The APB reset clears the previous
  // flag, so a flag still up after it sets SEEN again.
  logic seen;
  logic seen_next;
  logic irq_enable;
  logic irq_enable_next;
  logic local_write;
  logic reset_flag_previous;

  assign local_write = psel && penable && pready && pwrite && local_access;
  assign seen_next = (seen && !(local_write && pwdata[0])) || (reset_flag && !reset_flag_previous);
  assign irq_enable_next = local_write ? pwdata[8] : irq_enable;

  always_ff @(posedge pclk) begin
    if (rst) begin
      seen <= 1'b0;
      irq_enable <= 1'b0;
      reset_flag_previous <= 1'b0;
    end else begin
      seen <= seen_next;
      irq_enable <= irq_enable_next;
      reset_flag_previous <= reset_flag;
    end
  end

  // Toggle the acknowledge while the flag is seen and no request is up
  always_ff @(posedge pclk) begin
    if (rst) begin
      core_reset_acknowledge <= 1'b0;
    end else begin
      core_reset_acknowledge <= reset_flag && !core_reset_acknowledge && !core_request;
    end
  end

  // Step through the transfer. A transfer starts on psel alone, so that one
  // whose setup phase fell in the last cycles of the APB reset still ends.
  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    REQUEST,
    RESPOND
  } state_t;

  state_t state;

  always_ff @(posedge pclk) begin
    if (rst) begin
      state <= IDLE;
      core_request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (psel && core_access && !reset_flag) begin
            state <= HOLD;
          end else if (psel) begin
            state <= RESPOND;
            pready <= 1'b1;
            pslverr <= core_access;
          end
        end
        HOLD: begin
          if (reset_flag) begin
            state <= RESPOND;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (!acknowledge) begin
            state <= REQUEST;
            core_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (reset_flag) begin
            state <= RESPOND;
            core_request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (acknowledge) begin
            state <= RESPOND;
            core_request <= 1'b0;
            pready <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          pready <= 1'b0;
          pslverr <= 1'b0;
        end
      endcase
    end
  end

  // Hold the access for the core while the request is up
  always_ff @(posedge pclk) begin
    if ((state == IDLE) && psel) begin
      core_address <= address;
      core_write <= pwrite;
      core_write_data <= pwdata;
    end
  end

  // Return the read data
  always_ff @(posedge pclk) begin
    if (rst) begin
      prdata <= 32'd0;
    end else if ((state == IDLE) && psel) begin
      prdata <= (local_access && !pwrite) ? {23'd0, irq_enable, 6'd0, reset_flag, seen} : 32'd0;
    end else if ((state == REQUEST) && acknowledge && !reset_flag && !core_write) begin
      prdata <= core_read_data;
    end
  end

  // Drive the interrupt
  always_ff @(posedge pclk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= (interrupt && !reset_flag) || (seen_next && irq_enable_next);
    end
  end

endmodule
