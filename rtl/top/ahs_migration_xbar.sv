module ahs_migration_xbar #(
  parameter int EW = 5,
  parameter int QUEUE = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // requests of the homes
  input  logic [7:0]            mig_out_valid,
  input  logic [7:0][2:0]       mig_out_owner,
  input  logic [7:0][2:0]       mig_out_bank,
  input  logic [7:0][EW-1:0]    mig_out_entry,
  input  logic [7:0][95:0]      mig_out_msg,
  output logic [7:0]            mig_out_grant,
  output logic [7:0]            mig_out_space,
  input  logic [7:0][7:0]       mig_out_wait,
  output logic [7:0][7:0]       mig_out_turn,

  // deliveries to the owners' queues
  output logic [7:0]            mig_in_valid,
  output logic [7:0][2:0]       mig_in_home,
  output logic [7:0][2:0]       mig_in_bank,
  output logic [7:0][EW-1:0]    mig_in_entry,
  output logic [7:0][95:0]      mig_in_msg,
  input  logic [7:0]            mig_in_credit,

  output logic                  idle,
  output logic [7:0]            migrate_event
);

  localparam int CW = $clog2(QUEUE + 1);

  logic [7:0][CW-1:0]   credit;
  logic [7:0]           spare;
  logic [7:0][7:0]      due;
  logic [7:0][7:0]      above;
  logic [7:0][7:0]      waiting;
  logic [7:0][7:0]      request;
  logic [7:0][7:0]      grant;
  logic [7:0]           granted;
  logic [7:0][2:0]      granted_home;
  logic [7:0]           turn_waits;
  logic [7:0]           turn_moves;
  logic [7:0][7:0]      turn_next;

  // requests by output, only against a queue credit
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      for (int h = 0; h < 8; h++) begin
        request[o][h] = mig_out_valid[h] & (mig_out_owner[h] == 3'(o)) & mig_out_space[o];
        waiting[o][h] = mig_out_wait[h][o];
      end
      due[o] = above[o] & ~(above[o] << 1);
      turn_waits[o] = |(due[o] & waiting[o]);
    end
  end

  // round robin from the turn as a priority matrix
  // A registered mask holds the turn's home and the homes above it, so its lowest home is
  // the turn. That home comes first, then the homes above it in order, then the rest in
  // order. Which of two homes goes first depends only on the registered mask, so every
  // grant is the request ANDed with a flat OR of the requests that beat it. The last free
  // entry goes only to the turn's home while that home has a message for the owner.
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      for (int h = 0; h < 8; h++) begin
        logic beaten;
        beaten = 1'b0;
        for (int j = 0; j < 8; j++) begin
          if (j < h) begin
            beaten = beaten | (request[o][j] & (above[o][j] | ~above[o][h]));
          end else if (j > h) begin
            beaten = beaten | (request[o][j] & above[o][j] & ~above[o][h]);
          end
        end
        grant[o][h] = request[o][h] & ~beaten & (due[o][h] | spare[o] | ~turn_waits[o]);
      end
      granted[o] = |grant[o];
      granted_home[o] = '0;
      for (int h = 0; h < 8; h++) begin
        granted_home[o] = granted_home[o] | (3'(h) & {3{grant[o][h]}});
      end
    end
  end

  // The turn leaves its home when that home is granted or has no message for the owner,
  // and goes straight to the next home above it with one, else to the lowest such home.
  // It stays while no home has one.
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      logic [7:0] beyond;
      logic [7:0] first;
      beyond = waiting[o] & (above[o] << 1);
      first = |beyond ? beyond : waiting[o];
      for (int h = 0; h < 8; h++) begin
        turn_next[o][h] = |(first & 8'((9'd2 << h) - 9'd1));
      end
      turn_moves[o] = (|waiting[o]) & ~(turn_waits[o] & ~(|(due[o] & request[o])));
    end
  end

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      for (int o = 0; o < 8; o++) begin
        mig_out_turn[h][o] = due[o][h];
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      mig_out_grant[h] = 1'b0;
      for (int o = 0; o < 8; o++) begin
        mig_out_grant[h] = mig_out_grant[h] | grant[o][h];
      end
      migrate_event[h] = mig_out_grant[h] & (mig_out_owner[h] != 3'(h));
    end
  end

  // output multiplexers
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      mig_in_bank[o] = '0;
      mig_in_entry[o] = '0;
      mig_in_msg[o] = '0;
      for (int h = 0; h < 8; h++) begin
        mig_in_bank[o] = mig_in_bank[o] | (mig_out_bank[h] & {3{grant[o][h]}});
        mig_in_entry[o] = mig_in_entry[o] | (mig_out_entry[h] & {EW{grant[o][h]}});
        mig_in_msg[o] = mig_in_msg[o] | (mig_out_msg[h] & {96{grant[o][h]}});
      end
    end
  end

  assign mig_in_valid = granted;
  assign mig_in_home = granted_home;

  // queue credits and the turn masks
  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (!rst_n) begin
        credit[o] <= CW'(QUEUE);
        above[o] <= '1;
        mig_out_space[o] <= 1'b1;
        spare[o] <= 1'b1;
      end else begin
        credit[o] <= credit[o] - CW'(granted[o]) + CW'(mig_in_credit[o]);
        mig_out_space[o] <= (credit[o] > CW'(1)) | mig_in_credit[o] | ((credit[o] == CW'(1)) & ~granted[o]);
        spare[o] <= (credit[o] > CW'(2)) | ((credit[o] == CW'(2)) & (~granted[o] | mig_in_credit[o]))
                  | ((credit[o] == CW'(1)) & ~granted[o] & mig_in_credit[o]);
        if (turn_moves[o]) begin
          above[o] <= turn_next[o];
        end
      end
    end
  end

  always_comb begin
    idle = 1'b1;
    for (int o = 0; o < 8; o++) begin
      idle = idle & (credit[o] == CW'(QUEUE));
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
      for (int o = 0; o < 8; o++) begin
        assert ($onehot0(grant[o]) & ((|grant[o]) == (|(request[o] & (due[o] | {8{spare[o] | ~turn_waits[o]}})))))
          else $error("output %0d granted other than one request", o);
        assert (mig_out_space[o] == (credit[o] != '0))
          else $error("output %0d space bit disagrees with its credits", o);
        assert (spare[o] == (credit[o] > CW'(1)))
          else $error("output %0d spare bit disagrees with its credits", o);
        assert ($onehot(due[o]))
          else $error("output %0d holds no turn or more than one", o);
        assert (!(|(due[o] & request[o])) || (grant[o] == due[o]))
          else $error("output %0d passed over the home that holds its turn", o);
        assert (credit[o] <= CW'(QUEUE))
          else $error("output %0d credits above the queue size", o);
        assert (!(granted[o] & (credit[o] == '0)))
          else $error("output %0d granted without a credit", o);
        assert (!(mig_in_credit[o] & ~granted[o] & (credit[o] == CW'(QUEUE))))
          else $error("output %0d credit returned to a full counter", o);
      end
      for (int h = 0; h < 8; h++) begin
        logic [7:0] column;
        for (int o = 0; o < 8; o++) begin
          column[o] = grant[o][h];
        end
        assert ($onehot0(column))
          else $error("home %0d granted twice", h);
      end
    end
  end

endmodule
