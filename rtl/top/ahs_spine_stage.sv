module ahs_spine_stage (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // lanes from the dispatcher
  input  logic [1:0]            lane_valid,
  input  logic [1:0][2:0]       lane_home,
  input  logic [1:0][3:0]       lane_slot,
  input  logic [1:0][2:0]       lane_bank,
  input  logic [1:0][95:0]      lane_msg,

  // lanes to the partitions
  output logic [1:0]            spine_valid,
  output logic [1:0][2:0]       spine_home,
  output logic [1:0][3:0]       spine_slot,
  output logic [1:0][2:0]       spine_bank,
  output logic [1:0][95:0]      spine_msg
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
    end else begin
      spine_valid <= lane_valid;
    end
  end

  // data moves only behind a valid lane
  logic [1:0] lane_clock;

  for (genvar c = 0; c < 2; c++) begin : g_lane
    ahs_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (lane_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[c])
    );

    logic [2:0]  home;
    logic [3:0]  slot;
    logic [2:0]  bank;
    logic [95:0] msg;

    always_ff @(posedge lane_clock[c]) begin
      home <= lane_home[c];
      slot <= lane_slot[c];
      bank <= lane_bank[c];
      msg <= lane_msg[c];
    end

    assign spine_home[c] = home;
    assign spine_slot[c] = slot;
    assign spine_bank[c] = bank;
    assign spine_msg[c] = msg;
  end

endmodule
