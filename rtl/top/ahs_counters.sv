module ahs_counters (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // events, one per bank, home or engine
  input  logic [7:0]            conflict_event,
  input  logic [7:0]            migrate_event,
  input  logic [7:0]            cpl_error_event,

  // control
  input  logic                  clear_errors,
  input  logic                  clear_bist,
  input  logic                  bist_end,
  input  logic [7:0]            bist_result,

  output logic [7:0][31:0]      conflict_count,
  output logic [7:0][31:0]      migrate_count,
  output logic [7:0][31:0]      cpl_error_count,
  output logic [7:0]            cpl_error_sticky,
  output logic                  bist_done,
  output logic [7:0]            bist_fail
);

  logic [23:0]          event_q;
  logic [23:0][31:0]    count;
  logic [23:0]          count_clock;

  // events come from across the spine, so they are registered first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {cpl_error_event, migrate_event, conflict_event};
    end
  end

  for (genvar i = 0; i < 24; i++) begin : g_count
    ahs_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (event_q[i]),
      .test_enable (scan_en),
      .gated_clk   (count_clock[i])
    );

    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    // the carry into the upper half is kept in a register, so that it does not ripple through the lower
    always_ff @(posedge count_clock[i]) begin
      if (!rst_n) begin
        low <= '0;
        high <= '0;
        low_full <= 1'b0;
      end else begin
        low <= low + 1'b1;
        low_full <= low == 16'hfffe;
        if (low_full) begin
          high <= high + 1'b1;
        end
      end
    end

    assign count[i] = {high, low};
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      conflict_count[k] = count[k];
      migrate_count[k] = count[8 + k];
      cpl_error_count[k] = count[16 + k];
    end
  end

  // sticky status; a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_error_sticky <= '0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      cpl_error_sticky <= (cpl_error_sticky & ~{8{clear_errors}}) | event_q[23:16];
      if (bist_end) begin
        bist_done <= 1'b1;
        bist_fail <= bist_result;
      end else if (clear_bist) begin
        bist_done <= 1'b0;
        bist_fail <= '0;
      end
    end
  end

endmodule
