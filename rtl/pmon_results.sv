// Per-bin results buffers

module pmon_results (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        bin_valid,
  input  logic [8:0]  bin_index,
  input  logic        bin_last,
  input  logic [15:0] bin_dgd,
  input  logic [15:0] bin_pdl,

  input  logic        ctrl_result_hold,
  output logic        shown_buffer,
  output logic        results_dropped,

  input  logic        read_request,
  input  logic [8:0]  read_address,
  output logic        read_valid,
  output logic [31:0] read_data
);

  // Register the write beside the macros
  logic        write_valid;
  logic        write_last;
  logic        write_hold;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= bin_valid;
    end
    if (bin_valid) begin
      write_last <= bin_last;
      write_hold <= ctrl_result_hold;
      write_address <= bin_index;
      write_data <= {bin_pdl, bin_dgd};
    end
  end

  // Swap the buffers after the last word of a sweep unless held
  always_ff @(posedge clk) begin
    if (rst) begin
      shown_buffer <= 1'b0;
      results_dropped <= 1'b0;
    end else begin
      results_dropped <= write_valid && write_last && write_hold;
      if (write_valid && write_last && !write_hold) begin
        shown_buffer <= !shown_buffer;
      end
    end
  end

  // Register the window read
  logic       read_issue;
  logic       read_buffer;
  logic [8:0] read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issue <= 1'b0;
    end else begin
      read_issue <= read_request;
    end
    if (read_request) begin
      read_buffer <= shown_buffer;
      read_word <= read_address;
    end
  end

  // Drive the macro ports, indexed by buffer and half
  logic        macro_enable [2][2];
  logic        macro_write [2][2];
  logic [7:0]  macro_address [2][2];
  logic [31:0] macro_read [2][2];
  logic        read_fire [2][2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int h = 0; h < 2; h++) begin
        logic writing;
        writing = write_valid && (shown_buffer != 1'(r)) && (write_address[8] == 1'(h));
        read_fire[r][h] = read_issue && (read_buffer == 1'(r)) && (read_word[8] == 1'(h));
        macro_enable[r][h] = writing || read_fire[r][h];
        macro_write[r][h] = writing;
        macro_address[r][h] = writing ? write_address[7:0] : read_word[7:0];
      end
    end
  end

  // Register each macro's read data
  logic [31:0] read_register [2][2];
  logic        read_taken [2][2];
  logic        read_select_buffer;
  logic        read_select_half;
  logic        read_done;
  logic        read_ready;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int h = 0; h < 2; h++) begin
        if (rst) begin
          read_taken[r][h] <= 1'b0;
        end else begin
          read_taken[r][h] <= read_fire[r][h];
        end
        if (read_taken[r][h]) begin
          read_register[r][h] <= macro_read[r][h];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
      read_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_done <= read_issue;
      read_ready <= read_done;
      read_valid <= read_ready;
    end
    if (read_issue) begin
      read_select_buffer <= read_buffer;
      read_select_half <= read_word[8];
    end
  end

  // Select after the read registers
  always_ff @(posedge clk) begin
    if (read_ready) begin
      read_data <= read_register[read_select_buffer][read_select_half];
    end
  end

  // Gate each macro's clock on its own enable
  logic sram_clk [2][2];

  pmon_clock_gate u_gate_sram_r0_lo (
    .clk         (clk),
    .enable      (macro_enable[0][0]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[0][0])
  );

  pmon_clock_gate u_gate_sram_r0_hi (
    .clk         (clk),
    .enable      (macro_enable[0][1]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[0][1])
  );

  pmon_clock_gate u_gate_sram_r1_lo (
    .clk         (clk),
    .enable      (macro_enable[1][0]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[1][0])
  );

  pmon_clock_gate u_gate_sram_r1_hi (
    .clk         (clk),
    .enable      (macro_enable[1][1]),
    .test_enable (scan_en),
    .gated_clk   (sram_clk[1][1])
  );

  // Place buffer 0, bins 0 to 255 and 256 to 511
  pmon_sram_256x32 u_sram_r0_lo (
    .clk          (sram_clk[0][0]),
    .chip_enable  (macro_enable[0][0]),
    .write_enable (macro_write[0][0]),
    .address      (macro_address[0][0]),
    .write_data   (write_data),
    .read_data    (macro_read[0][0])
  );

  pmon_sram_256x32 u_sram_r0_hi (
    .clk          (sram_clk[0][1]),
    .chip_enable  (macro_enable[0][1]),
    .write_enable (macro_write[0][1]),
    .address      (macro_address[0][1]),
    .write_data   (write_data),
    .read_data    (macro_read[0][1])
  );

  // Place buffer 1
  pmon_sram_256x32 u_sram_r1_lo (
    .clk          (sram_clk[1][0]),
    .chip_enable  (macro_enable[1][0]),
    .write_enable (macro_write[1][0]),
    .address      (macro_address[1][0]),
    .write_data   (write_data),
    .read_data    (macro_read[1][0])
  );

  pmon_sram_256x32 u_sram_r1_hi (
    .clk          (sram_clk[1][1]),
    .chip_enable  (macro_enable[1][1]),
    .write_enable (macro_write[1][1]),
    .address      (macro_address[1][1]),
    .write_data   (write_data),
    .read_data    (macro_read[1][1])
  );

endmodule
