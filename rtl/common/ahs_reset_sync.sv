module ahs_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first;
  logic second;

  // assertion and release both take two edges
  always_ff @(posedge clk) begin
    first  <= raw_rst_n;
    second <= first;
  end

  assign rst_n = test_mode ? raw_rst_n : second;

endmodule
