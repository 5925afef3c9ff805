module ahs_find_first #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         request,
  output logic [WIDTH-1:0]         first,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int IW = $clog2(WIDTH);

  // prefix or in log depth, so that wide maps stay shallow
  logic [WIDTH-1:0] below;

  always_comb begin
    logic [WIDTH-1:0] span;
    span = {request[WIDTH-2:0], 1'b0};
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      span = span | (span << distance);
    end
    below = span;
  end

  assign first = request & ~below;

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({IW{first[i]}} & IW'(i));
    end
  end

endmodule
