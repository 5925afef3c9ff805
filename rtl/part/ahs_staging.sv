module ahs_staging #(
  parameter int ENTRIES = 24
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [1:0]                      disp_valid,
  input  logic [7:0]                      disp_slot,
  input  logic [191:0]                    disp_msg,
  output logic                            disp_free_valid,
  output logic [3:0]                      disp_free_slot,

  input  logic [7:0]                      lkh_valid,
  input  logic [31:0]                     lkh_slot,
  input  logic [23:0]                     lkh_owner,
  input  logic [8*$clog2(ENTRIES)-1:0]    lkh_entry,

  output logic                            mig_out_valid,
  output logic [2:0]                      mig_out_owner,
  output logic [2:0]                      mig_out_bank,
  output logic [$clog2(ENTRIES)-1:0]      mig_out_entry,
  output logic [95:0]                     mig_out_msg,
  input  logic                            mig_out_grant,
  input  logic [7:0]                      mig_out_space,
  output logic [7:0]                      mig_out_wait,
  input  logic [7:0]                      mig_out_turn
);

  localparam int EW = $clog2(ENTRIES);
  localparam int SLOTS = 16;
  localparam int MW = 6 + EW;

  typedef logic [MW-1:0] meta_t;

  // response input register
  logic [7:0]           resp_valid;
  logic [3:0]           resp_slot [8];
  logic [2:0]           resp_owner [8];
  logic [EW-1:0]        resp_entry [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= '0;
    end else begin
      resp_valid <= lkh_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      resp_slot[b] <= lkh_slot[b*4 +: 4];
      resp_owner[b] <= lkh_owner[b*3 +: 3];
      resp_entry[b] <= lkh_entry[b*EW +: EW];
    end
  end

  // slot state
  logic [SLOTS-1:0]     slot_wait;
  logic [SLOTS-1:0]     slot_ready;
  logic [95:0]          slot_msg [SLOTS];
  meta_t                slot_meta [SLOTS];

  logic [SLOTS-1:0]     disp_write [2];
  logic [SLOTS-1:0]     new_ready;
  logic [2:0]           ready_lane [SLOTS];
  meta_t                ready_meta [SLOTS];
  meta_t                resp_meta [8];
  logic [SLOTS-1:0]     granted_slot;
  logic                 granted;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      disp_write[0][i] = disp_valid[0] & (disp_slot[3:0] == 4'(i));
      disp_write[1][i] = disp_valid[1] & (disp_slot[7:4] == 4'(i));
      new_ready[i] = 1'b0;
      ready_lane[i] = '0;
      ready_meta[i] = '0;
      for (int b = 0; b < 8; b++) begin
        if (resp_valid[b] && resp_slot[b] == 4'(i)) begin
          new_ready[i] = 1'b1;
          ready_lane[i] = ready_lane[i] | 3'(b);
          ready_meta[i] = ready_meta[i] | resp_meta[b];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      resp_meta[b] = {resp_owner[b], 3'(b), resp_entry[b]};
    end
  end

  // request register
  logic [3:0]           request_slot;
  logic                 request_load;

  assign granted = mig_out_valid & mig_out_grant;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      granted_slot[i] = granted & (request_slot == 4'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wait <= '0;
      slot_ready <= '0;
      disp_free_valid <= 1'b0;
    end else begin
      slot_wait <= (slot_wait | disp_write[0] | disp_write[1]) & ~new_ready;
      slot_ready <= (slot_ready | new_ready) & ~granted_slot;
      disp_free_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      disp_free_slot <= request_slot;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        msg_clk;
    logic [95:0] msg;
    meta_t       meta;

    ahs_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (disp_write[0][i] | disp_write[1][i]),
      .test_enable (scan_en),
      .gated_clk   (msg_clk)
    );

    always_ff @(posedge msg_clk) begin
      msg <= disp_write[1][i] ? disp_msg[191:96] : disp_msg[95:0];
    end

    always_ff @(posedge clk) begin
      if (new_ready[i]) begin
        meta <= ready_meta[i];
      end
    end

    assign slot_msg[i] = msg;
    assign slot_meta[i] = meta;
  end

  // age order of ready slots, kept for i < j only
  logic                 older [SLOTS][SLOTS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (new_ready[i] && new_ready[j]) begin
          older[i][j] <= ready_lane[i] < ready_lane[j];
        end else if (new_ready[i]) begin
          older[i][j] <= 1'b0;
        end else if (new_ready[j]) begin
          older[i][j] <= 1'b1;
        end
      end
    end
  end

  // oldest ready slot at an owner that owes this home a freed entry, else the
  // oldest at an owner that gives this home its turn, else the oldest whose
  // owner has space, else the first new response by bank
  logic [SLOTS-1:0]     stored_candidate;
  logic [SLOTS-1:0]     stored_pick;
  logic [7:0]           lane_candidate;
  logic [7:0]           lane_pick;
  logic [SLOTS-1:0]     lane_pick_slot;
  logic [SLOTS-1:0]     pick;
  logic                 pick_valid;
  logic                 stored_any;
  logic [3:0]           pick_slot;
  meta_t                pick_meta;
  logic [95:0]          pick_msg;

  logic                 turned_any;
  logic [7:0]           offered;
  logic                 called_any;
  logic [7:0]           ready_owner;
  logic [7:0]           space_last;
  logic [7:0]           space_rose;
  logic [7:0]           owed;
  logic [7:0]           owed_now;
  logic [7:0]           served;
  logic [7:0]           calling;
  logic [7:0]           pick_owner_bit;

  // Owners that give this home the turn, with space. The owner of the request
  // in hand is left out, because its turn still names this home in the cycle
  // of the grant, and another slot of that owner picked then would go without
  // the turn.
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      offered[o] = mig_out_space[o] & mig_out_turn[o] & ~(mig_out_valid & mig_out_owner == 3'(o));
    end
  end

  // owners for which this home holds a ready message
  always_comb begin
    ready_owner = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_ready[i]) begin
        ready_owner[slot_meta[i][MW-1 -: 3]] = 1'b1;
      end
    end
  end

  // An owner owes this home a freed entry from the cycle in which its space
  // rises while it gives the home its turn, until the home requests it or the
  // turn or the space goes. Owed owners are requested before every turn, one
  // per cycle, oldest slot first, so a message alone at a full owner is
  // requested in the cycle in which that owner's space rises. Each owner is
  // called at most once between two of the home's other requests (served),
  // so ahead of each of those the owed requests take at most one cycle per
  // other owner.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_last <= '1;
    end else begin
      space_last <= mig_out_space;
    end
  end

  assign space_rose = mig_out_space & ~space_last;
  assign owed_now = offered & (space_rose | owed);
  assign calling = owed_now & ~served;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed_now & ready_owner;
    end
  end

  // Each slot looks up its owner's bit of every class, and the class is
  // chosen last, so that the late space and turn bits pass one lookup and the
  // class decision runs beside it on the owner bits.
  assign called_any = |(calling & ready_owner);
  assign turned_any = |(offered & ready_owner);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [2:0] owner;
      owner = slot_meta[i][MW-1 -: 3];
      stored_candidate[i] = slot_ready[i] & ~(mig_out_valid & request_slot == 4'(i))
                          & (called_any ? calling[owner] : turned_any ? offered[owner] : mig_out_space[owner]);
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      stored_pick[i] = stored_candidate[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j < i) begin
          stored_pick[i] = stored_pick[i] & (~stored_candidate[j] | ~older[j][i]);
        end else if (j > i) begin
          stored_pick[i] = stored_pick[i] & (~stored_candidate[j] | older[i][j]);
        end
      end
    end
  end

  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int b = 0; b < 8; b++) begin
      lane_candidate[b] = resp_valid[b] & mig_out_space[resp_owner[b]];
      lane_pick[b] = lane_candidate[b] & ~earlier;
      earlier = earlier | lane_candidate[b];
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      lane_pick_slot[i] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        lane_pick_slot[i] = lane_pick_slot[i] | (lane_pick[b] & resp_slot[b] == 4'(i));
      end
    end
  end

  assign stored_any = |stored_candidate;
  assign pick = stored_any ? stored_pick : lane_pick_slot;
  assign pick_valid = stored_any | (|lane_candidate);

  always_comb begin
    meta_t stored_meta;
    meta_t lane_meta;
    stored_meta = '0;
    lane_meta = '0;
    pick_msg = '0;
    pick_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      stored_meta = stored_meta | ({MW{stored_pick[i]}} & slot_meta[i]);
      pick_msg = pick_msg | ({96{pick[i]}} & slot_msg[i]);
      pick_slot = pick_slot | ({4{pick[i]}} & 4'(i));
    end
    for (int b = 0; b < 8; b++) begin
      lane_meta = lane_meta | ({MW{lane_pick[b]}} & resp_meta[b]);
    end
    pick_meta = stored_any ? stored_meta : lane_meta;
  end

  // a request is held until granted, or dropped when its owner runs out of space
  // or another owner gives this home its turn
  assign request_load = ~mig_out_valid | mig_out_grant | ~mig_out_space[mig_out_owner] | turned_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mig_out_valid <= 1'b0;
    end else if (request_load) begin
      mig_out_valid <= pick_valid;
    end
  end

  logic request_clk;

  ahs_clock_gate u_request_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (request_load & pick_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // owners called since the home's last other request
  always_comb begin
    pick_owner_bit = '0;
    pick_owner_bit[pick_meta[MW-1 -: 3]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= '0;
    end else if (request_load) begin
      served <= called_any ? (served | pick_owner_bit) : '0;
    end
  end

  always_ff @(posedge request_clk) begin
    request_slot <= pick_slot;
    {mig_out_owner, mig_out_bank, mig_out_entry} <= pick_meta;
    mig_out_msg <= pick_msg;
  end

  // owners with a ready message, a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mig_out_wait <= '0;
    end else begin
      mig_out_wait <= ready_owner;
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

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n && reset_edges == 3'd7) begin
      assert (((disp_write[0] | disp_write[1]) & (slot_wait | slot_ready)) == '0)
        else $error("staging: dispatch to a busy slot");
      assert ((disp_write[0] & disp_write[1]) == '0)
        else $error("staging: two dispatches to one slot");
      assert ((new_ready & ~slot_wait) == '0)
        else $error("staging: response for a slot that does not wait");
      assert ((pick & (pick - 1'b1)) == '0)
        else $error("staging: more than one slot picked");
      for (int b = 0; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          assert (!(resp_valid[b] && resp_valid[c] && resp_slot[b] == resp_slot[c]))
            else $error("staging: two responses for one slot");
        end
      end
    end
  end

endmodule
