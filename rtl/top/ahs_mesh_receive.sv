module ahs_mesh_receive #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // mesh stop
  input  logic        mesh_valid,
  input  logic [95:0] mesh_msg,
  output logic        mesh_credit,

  // dispatcher
  input  logic        credit_init,
  output logic        head_valid,
  output logic [95:0] head_msg,
  output logic [5:0]  head_fold,
  input  logic        head_taken
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic              in_valid;
  logic [95:0]       in_msg;
  logic [95:0]       buffer [DEPTH];
  logic [5:0]        buffer_fold [DEPTH];
  logic [5:0]        in_fold;
  logic [DEPTH-1:0]  read_select;
  logic [PW-1:0]     write_pointer;
  logic [CW-1:0]     count;
  logic [CW-1:0]     owed;
  logic [CW-1:0]     count_kept;
  logic              empty;
  logic [DEPTH-1:0]  entry_clock;

  // input register, right at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mesh_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_msg <= mesh_msg;
  end

  // the seed-free part of both hashes is folded once, ahead of the buffer
  function automatic logic [2:0] fold3(input logic [39:0] value);
    logic [2:0] folded;
    folded = '0;
    for (int k = 0; k < 40; k++) begin
      folded[k % 3] = folded[k % 3] ^ value[k];
    end
    return folded;
  endfunction

  assign in_fold = {fold3({20'd0, in_msg[59:40]}), fold3(in_msg[39:0])};

  // head of the channel
  logic [95:0] buffer_head;
  logic [5:0]  buffer_head_fold;

  always_comb begin
    buffer_head = '0;
    buffer_head_fold = '0;
    for (int i = 0; i < DEPTH; i++) begin
      buffer_head = buffer_head | (buffer[i] & {96{read_select[i]}});
      buffer_head_fold = buffer_head_fold | (buffer_fold[i] & {6{read_select[i]}});
    end
  end

  assign empty = count == '0;
  assign head_valid = empty ? in_valid : 1'b1;
  assign head_msg = empty ? in_msg : buffer_head;
  assign head_fold = empty ? in_fold : buffer_head_fold;

  // Every captured message is written into the buffer, even when it is dispatched at
  // once, so the write side never waits for the dispatch decision. A dispatch only moves
  // the read side past it.
  assign count_kept = count + CW'(in_valid);

  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    ahs_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (in_valid & (write_pointer == PW'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [95:0] message;
    logic [5:0]  fold;

    always_ff @(posedge entry_clock[i]) begin
      message <= in_msg;
      fold <= in_fold;
    end

    assign buffer[i] = message;
    assign buffer_fold[i] = fold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (in_valid) begin
      write_pointer <= (write_pointer == PW'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (head_taken) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        count <= count_kept - 1'b1;
      end else begin
        count <= count_kept;
      end
    end
  end

  // credit return, one pulse per cycle at most
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      mesh_credit <= 1'b0;
    end else begin
      mesh_credit <= head_taken | (owed != '0);
      if (credit_init) begin
        owed <= CW'(DEPTH);
      end else if ((owed != '0) & ~head_taken) begin
        owed <= owed - 1'b1;
      end
    end
  end

  // The checks start once the reset has been held for seven edges in a row.
  // Registers power up unknown, and the reset pipeline can pass a glitch to
  // this block in its first edges.
  logic [2:0] reset_edges = 3'd0;

  always_ff @(posedge clk) begin
    if (reset_edges != 3'd7) begin
      reset_edges <= rst_n ? 3'd0 : reset_edges + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_edges == 3'd7) begin
      assert (!(in_valid & (count == CW'(DEPTH))))
        else $error("mesh message arrived without a credit");
      assert (read_select == DEPTH'(1) << ((int'(write_pointer) + DEPTH - int'(count)) % DEPTH))
        else $error("mesh buffer read place does not trail the write place by the count");
      assert (count <= CW'(DEPTH))
        else $error("mesh buffer count above its depth");
      assert (!(head_taken & ~head_valid))
        else $error("dispatch of an empty channel");
      assert (!(credit_init & head_taken))
        else $error("initial credits while dispatching");
    end
  end

endmodule
