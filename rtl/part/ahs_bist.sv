module ahs_bist (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail,

  input  logic         func_read_enable,
  input  logic [6:0]   func_read_address,
  input  logic         func_write_enable,
  input  logic [6:0]   func_write_address,
  input  logic [63:0]  func_write_data [2],

  output logic         sram_read_enable,
  output logic [6:0]   sram_read_address,
  input  logic [63:0]  sram_read_data [2],
  output logic         sram_write_enable,
  output logic [6:0]   sram_write_address,
  output logic [63:0]  sram_write_data [2]
);

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic         running;
  logic [2:0]   element;
  logic [6:0]   address;
  logic         second;
  logic         read_op;
  logic         read_value;
  logic         write_value;
  logic         descending;
  logic         element_end;
  logic         last_op;

  assign read_op = (element == 3'd5) | ((element != 3'd0) & ~second);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign element_end = (descending ? (address == 7'd0) : (address == 7'd127))
                     & ((element == 3'd0) | (element == 3'd5) | second);
  assign last_op = element_end & (element == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (!running) begin
      if (bist_start && !bist_busy) begin
        running <= 1'b1;
        element <= '0;
        address <= '0;
        second <= 1'b0;
      end
    end else if (last_op) begin
      running <= 1'b0;
    end else if (element_end) begin
      element <= element + 3'd1;
      address <= ((element == 3'd2) || (element == 3'd3)) ? 7'd127 : 7'd0;
      second <= 1'b0;
    end else if ((element == 3'd0) || (element == 3'd5) || second) begin
      address <= descending ? address - 7'd1 : address + 7'd1;
      second <= 1'b0;
    end else begin
      second <= 1'b1;
    end
  end

  // read data is compared one cycle after the read
  logic         compare;
  logic         compare_value;
  logic         compare_last;
  logic         mismatch;
  logic         failed;

  assign mismatch = compare & ((sram_read_data[0] != {64{compare_value}})
                             | (sram_read_data[1] != {64{compare_value}}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      compare_last <= 1'b0;
      bist_busy <= 1'b0;
      failed <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      compare <= running & read_op;
      compare_last <= running & last_op;
      if (bist_start && !bist_busy) begin
        bist_busy <= 1'b1;
        failed <= 1'b0;
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end else begin
        failed <= failed | mismatch;
        if (compare_last) begin
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
          bist_fail <= failed | mismatch;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    compare_value <= read_value;
  end

  // the test takes the sram ports while it runs
  always_comb begin
    if (running) begin
      sram_read_enable = read_op;
      sram_read_address = address;
      sram_write_enable = ~read_op;
      sram_write_address = address;
      sram_write_data[0] = {64{write_value}};
      sram_write_data[1] = {64{write_value}};
    end else begin
      sram_read_enable = func_read_enable;
      sram_read_address = func_read_address;
      sram_write_enable = func_write_enable;
      sram_write_address = func_write_address;
      sram_write_data[0] = func_write_data[0];
      sram_write_data[1] = func_write_data[1];
    end
  end

endmodule
