module ahs_dispatcher #(
  parameter int ENTRIES = 24,
  parameter int LKQ_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // channel heads
  input  logic [1:0]            head_valid,
  input  logic [1:0][95:0]      head_msg,
  input  logic [1:0][5:0]       head_fold,
  output logic [1:0]            head_taken,
  output logic                  credit_init,

  // register image and control
  input  logic [31:0]           image_seed,
  input  logic [7:0]            image_enable,
  input  logic                  image_pending,
  input  logic                  image_written,
  output logic                  apply,
  input  logic                  bist_request,
  output logic                  bist_accept,
  output logic                  bist_active,
  output logic                  bist_end,
  output logic [7:0]            bist_result,

  // dispatch and lookup lanes
  output logic [1:0]            lane_valid,
  output logic [1:0][2:0]       lane_home,
  output logic [1:0][3:0]       lane_slot,
  output logic [1:0][2:0]       lane_bank,
  output logic [1:0][95:0]      lane_msg,

  // credit returns
  input  logic [7:0]            free_valid,
  input  logic [7:0][3:0]       free_slot,
  input  logic [7:0]            lkq_pop,
  input  logic [7:0][3:0]       entry_return,
  input  logic                  crossbar_idle,

  // memory test
  output logic                  bist_start,
  input  logic [7:0]            bist_busy,
  input  logic [7:0]            bist_done,
  input  logic [7:0]            bist_fail
);

  localparam int FW = $clog2(LKQ_DEPTH + 1);
  localparam int NW = $clog2(ENTRIES + 1);

  // applied image: bank seed term and the home table with the seed folded in
  logic [2:0]           bank_seed;
  logic [7:0][2:0]      home_table;
  logic                 applied;

  // credits
  logic [7:0][15:0]     free_map;
  logic [7:0][4:0]      free_count;
  logic [7:0][FW-1:0]   fifo_credit;
  logic [7:0][NW-1:0]   entry_credit;
  logic [7:0][1:0]      taken_q;
  logic [7:0][FW-1:0]   fifo_avail;
  logic [7:0][NW-1:0]   entry_avail;

  // returns, registered once at the west end
  logic [7:0]           free_valid_q;
  logic [7:0][3:0]      free_slot_q;
  logic [7:0]           pop_q;
  logic [7:0][3:0]      entry_return_q;

  logic                 priority_one;
  logic                 running;
  logic                 drained;
  logic [7:0]           bist_busy_q;
  logic [7:0]           bist_done_q;
  logic [7:0]           bist_fail_q;
  logic [7:0]           bist_seen;

  function automatic logic [2:0] fold3_40(input logic [39:0] value);
    logic [2:0] folded;
    folded = '0;
    for (int k = 0; k < 40; k++) begin
      folded[k % 3] = folded[k % 3] ^ value[k];
    end
    return folded;
  endfunction

  function automatic logic [2:0] fold3_20(input logic [19:0] value);
    logic [2:0] folded;
    folded = '0;
    for (int k = 0; k < 20; k++) begin
      folded[k % 3] = folded[k % 3] ^ value[k];
    end
    return folded;
  endfunction

  // first enabled engine at or after a home
  function automatic logic [2:0] first_enabled(input logic [7:0] enable, input logic [2:0] home);
    logic [2:0] found;
    found = home;
    for (int k = 7; k >= 0; k--) begin
      if (enable[3'(home + 3'(k))]) begin
        found = 3'(home + 3'(k));
      end
    end
    return found;
  endfunction

  // image apply
  // The folds and the remap search of a new image take two registered steps,
  // so an image is applied only once it has been held for two cycles.
  logic [2:0]           seed_bank_fold;
  logic [2:0]           seed_home_fold;
  logic [7:0]           enable_copy;
  logic [7:0][2:0]      table_next;
  logic [1:0]           image_age;
  logic                 image_settled;

  always_ff @(posedge clk) begin
    seed_bank_fold <= fold3_40({image_seed[7:0], image_seed});
    seed_home_fold <= fold3_20(image_seed[31:12]);
    enable_copy <= image_enable;
    for (int h = 0; h < 8; h++) begin
      table_next[h] <= first_enabled(enable_copy, 3'(h) ^ seed_home_fold);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_age <= '0;
    end else if (image_written) begin
      image_age <= '0;
    end else if (!image_settled) begin
      image_age <= image_age + 2'd1;
    end
  end

  assign image_settled = image_age[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_seed <= '0;
      applied <= 1'b0;
      for (int h = 0; h < 8; h++) begin
        home_table[h] <= 3'(h);
      end
    end else if (apply) begin
      bank_seed <= seed_bank_fold;
      applied <= 1'b1;
      home_table <= table_next;
    end
  end

  assign credit_init = apply & ~applied;

  // returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= '0;
      pop_q <= '0;
      entry_return_q <= '0;
    end else begin
      free_valid_q <= free_valid;
      pop_q <= lkq_pop;
      entry_return_q <= entry_return;
    end
  end

  always_ff @(posedge clk) begin
    free_slot_q <= free_slot;
  end

  // per home and per bank, ahead of the hashes
  // home_one and home_two are registers, kept beside the slot map from its free count,
  // so that no priority search over the map lies ahead of the dispatch decision.
  logic [7:0]           home_one;
  logic [7:0]           home_two;
  logic [7:0]           take_first;
  logic [7:0]           take_second;
  logic [7:0][3:0]      first_slot;
  logic [7:0][3:0]      second_slot;
  logic [7:0]           bank_one;
  logic [7:0]           bank_two;

  logic [7:0][15:0]     first_free;
  logic [7:0][15:0]     second_free;

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      logic [15:0] rest;
      for (int s = 0; s < 16; s++) begin
        first_free[h][s] = free_map[h][s] & ~|(free_map[h] & 16'((32'd1 << s) - 1));
      end
      rest = free_map[h] & ~first_free[h];
      for (int s = 0; s < 16; s++) begin
        second_free[h][s] = rest[s] & ~|(rest & 16'((32'd1 << s) - 1));
      end
      first_slot[h] = '0;
      second_slot[h] = '0;
      for (int s = 0; s < 16; s++) begin
        first_slot[h] = first_slot[h] | (4'(s) & {4{first_free[h][s]}});
        second_slot[h] = second_slot[h] | (4'(s) & {4{second_free[h][s]}});
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      fifo_avail[b] = fifo_credit[b] + FW'(pop_q[b]) - FW'(taken_q[b]);
      entry_avail[b] = entry_credit[b] + NW'(entry_return_q[b]) - NW'(taken_q[b]);
      bank_one[b] = (fifo_avail[b] != '0) & (entry_avail[b] != '0);
      bank_two[b] = (fifo_avail[b] > FW'(1)) & (entry_avail[b] > NW'(1));
    end
  end

  // the same checks indexed by the seed-free folds, so that the head only selects
  logic [7:0]           home_one_by_fold;
  logic [7:0]           home_two_by_fold;
  logic [7:0]           bank_one_by_fold;
  logic [7:0]           bank_two_by_fold;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      home_one_by_fold[x] = home_one[home_table[x]];
      home_two_by_fold[x] = home_two[home_table[x]];
      bank_one_by_fold[x] = bank_one[3'(x) ^ bank_seed];
      bank_two_by_fold[x] = bank_two[3'(x) ^ bank_seed];
    end
  end

  // hashes and checks
  logic [1:0][2:0]      bank_fold;
  logic [1:0][2:0]      home_fold;
  logic [1:0][2:0]      bank;
  logic [1:0][2:0]      home;
  logic [1:0]           can;
  logic [1:0]           go;
  logic [1:0][3:0]      slot;
  logic                 same_home;
  logic                 same_bank;
  logic                 short;
  logic                 conflict;

  assign running = applied & ~image_pending & ~bist_request & ~bist_active;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      bank_fold[c] = head_fold[c][2:0];
      home_fold[c] = head_fold[c][5:3];
      bank[c] = bank_fold[c] ^ bank_seed;
      home[c] = home_table[home_fold[c]];
      can[c] = head_valid[c] & running & home_one_by_fold[home_fold[c]] & bank_one_by_fold[bank_fold[c]];
    end
  end

  assign same_home = home[0] == home[1];
  assign same_bank = bank_fold[0] == bank_fold[1];
  assign short = (same_home & ~home_two_by_fold[home_fold[0]]) | (same_bank & ~bank_two_by_fold[bank_fold[0]]);

  // the loser of the last conflict wins the next one
  assign conflict = can[0] & can[1] & short;
  assign go[0] = can[0] & ~(conflict & priority_one);
  assign go[1] = can[1] & ~(conflict & ~priority_one);

  assign slot[0] = first_slot[home[0]];
  assign slot[1] = (same_home & go[0]) ? second_slot[home[1]] : first_slot[home[1]];

  assign head_taken = go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_one <= 1'b0;
    end else if (conflict) begin
      priority_one <= ~priority_one;
    end
  end

  // lanes
  logic [1:0] lane_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= go;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_lane
    ahs_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (head_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[c])
    );

    logic [2:0]  lane_home_q;
    logic [3:0]  lane_slot_q;
    logic [2:0]  lane_bank_q;
    logic [95:0] lane_msg_q;

    always_ff @(posedge lane_clock[c]) begin
      lane_home_q <= home[c];
      lane_slot_q <= slot[c];
      lane_bank_q <= bank[c];
      lane_msg_q <= head_msg[c];
    end

    assign lane_home[c] = lane_home_q;
    assign lane_slot[c] = lane_slot_q;
    assign lane_bank[c] = lane_bank_q;
    assign lane_msg[c] = lane_msg_q;
  end

  // slot maps: a home taken by both channels loses its two lowest free slots
  always_comb begin
    for (int h = 0; h < 8; h++) begin
      take_first[h] = (go[0] & (home[0] == 3'(h))) | (go[1] & (home[1] == 3'(h)));
      take_second[h] = go[0] & (home[0] == 3'(h)) & go[1] & (home[1] == 3'(h));
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 8; h++) begin
      if (!rst_n) begin
        free_map[h] <= '1;
      end else begin
        free_map[h] <= (free_map[h] & ~(first_free[h] & {16{take_first[h]}}) & ~(second_free[h] & {16{take_second[h]}}))
                       | ((16'd1 << free_slot_q[h]) & {16{free_valid_q[h]}});
      end
    end
  end

  // free counts and their flags; every sum is formed ahead of the takes, which only select
  always_ff @(posedge clk) begin
    for (int h = 0; h < 8; h++) begin
      logic [4:0] returned;
      logic [4:1] at_least;
      returned = free_count[h] + 5'(free_valid_q[h]);
      for (int n = 1; n < 5; n++) begin
        at_least[n] = returned >= 5'(n);
      end
      if (!rst_n) begin
        free_count[h] <= 5'd16;
        home_one[h] <= 1'b1;
        home_two[h] <= 1'b1;
      end else if (take_second[h]) begin
        free_count[h] <= returned - 5'd2;
        home_one[h] <= at_least[3];
        home_two[h] <= at_least[4];
      end else if (take_first[h]) begin
        free_count[h] <= returned - 5'd1;
        home_one[h] <= at_least[2];
        home_two[h] <= at_least[3];
      end else begin
        free_count[h] <= returned;
        home_one[h] <= at_least[1];
        home_two[h] <= at_least[2];
      end
    end
  end

  // bank credits: the lookups of a cycle come off the counters one cycle later, so
  // that no arithmetic follows the dispatch decision; the checks use the sum in between
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        fifo_credit[b] <= FW'(LKQ_DEPTH);
        entry_credit[b] <= NW'(ENTRIES);
        taken_q[b] <= '0;
      end else begin
        fifo_credit[b] <= fifo_avail[b];
        entry_credit[b] <= entry_avail[b];
        taken_q[b] <= {go[0] & go[1] & (bank[0] == 3'(b)) & (bank[1] == 3'(b)), (go[0] & (bank[0] == 3'(b))) ^ (go[1] & (bank[1] == 3'(b)))};
      end
    end
  end

  // drain: every credit home while nothing is dispatched
  always_ff @(posedge clk) begin
    logic all_home;
    all_home = crossbar_idle & (&free_map);
    for (int b = 0; b < 8; b++) begin
      all_home = all_home & (fifo_avail[b] == FW'(LKQ_DEPTH)) & (entry_avail[b] == NW'(ENTRIES));
    end
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= all_home & ~running;
    end
  end

  // apply first, then memory test
  assign apply = drained & image_pending & image_settled & ~bist_active;
  assign bist_accept = drained & applied & bist_request & ~image_pending & ~bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy_q <= '0;
      bist_done_q <= '0;
      bist_fail_q <= '0;
    end else begin
      bist_busy_q <= bist_busy;
      bist_done_q <= bist_done;
      bist_fail_q <= bist_fail;
    end
  end

  // a partition counts as finished once it was seen busy and is done again
  assign bist_end = bist_active & (&bist_seen) & ~(|bist_busy_q) & (&bist_done_q);
  assign bist_result = bist_fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      bist_active <= 1'b0;
      bist_seen <= '0;
    end else begin
      bist_start <= bist_accept;
      if (bist_accept) begin
        bist_active <= 1'b1;
        bist_seen <= '0;
      end else if (bist_end) begin
        bist_active <= 1'b0;
      end else begin
        bist_seen <= bist_seen | bist_busy_q;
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
      for (int b = 0; b < 8; b++) begin
        assert ({1'b0, fifo_credit[b]} + (FW+1)'(pop_q[b]) <= (FW+1)'(LKQ_DEPTH) + (FW+1)'(taken_q[b]))
          else $error("bank %0d fifo credits above their initial value", b);
        assert ({1'b0, entry_credit[b]} + (NW+1)'(entry_return_q[b]) <= (NW+1)'(ENTRIES) + (NW+1)'(taken_q[b]))
          else $error("bank %0d entry credits above their initial value", b);
        assert ({1'b0, fifo_credit[b]} + (FW+1)'(pop_q[b]) >= (FW+1)'(taken_q[b]))
          else $error("bank %0d fifo credits below zero", b);
        assert ({1'b0, entry_credit[b]} + (NW+1)'(entry_return_q[b]) >= (NW+1)'(taken_q[b]))
          else $error("bank %0d entry credits below zero", b);
        assert (fifo_avail[b] >= FW'(go[0] & (bank[0] == 3'(b))) + FW'(go[1] & (bank[1] == 3'(b))))
          else $error("bank %0d fifo credits overdrawn", b);
        assert (entry_avail[b] >= NW'(go[0] & (bank[0] == 3'(b))) + NW'(go[1] & (bank[1] == 3'(b))))
          else $error("bank %0d entry credits overdrawn", b);
      end
      for (int h = 0; h < 8; h++) begin
        assert (!(free_valid_q[h] & free_map[h][free_slot_q[h]]))
          else $error("home %0d returned a free slot", h);
        assert (free_count[h] == 5'($countones(free_map[h])))
          else $error("home %0d free count disagrees with its slot map", h);
        assert ((home_one[h] == (free_map[h] != '0)) & (home_two[h] == ($countones(free_map[h]) > 1)))
          else $error("home %0d slot flags disagree with its slot map", h);
      end
      assert (!(go[0] & go[1] & same_home & (slot[0] == slot[1])))
        else $error("two dispatches to one slot");
      assert (!(go[0] & ~free_map[home[0]][slot[0]]))
        else $error("channel 0 took a busy slot");
      assert (!(go[1] & ~free_map[home[1]][slot[1]]))
        else $error("channel 1 took a busy slot");
      assert (!(apply & (image_enable == '0)))
        else $error("image applied with no engine enabled");
    end
  end

endmodule
