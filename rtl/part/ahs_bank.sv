module ahs_bank #(
  parameter int ENTRIES = 24
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [1:0]                      lkq_valid,
  input  logic [79:0]                     lkq_line,
  input  logic [5:0]                      lkq_home,
  input  logic [7:0]                      lkq_slot,
  output logic                            lkq_pop,
  output logic [3:0]                      lkq_entry_credit,

  output logic                            lkr_valid,
  output logic [2:0]                      lkr_home,
  output logic [3:0]                      lkr_slot,
  output logic [2:0]                      lkr_owner,
  output logic [$clog2(ENTRIES)-1:0]      lkr_entry,
  output logic                            lkr_conflict,

  input  logic [7:0]                      rel_in_valid,
  input  logic [8*$clog2(ENTRIES)-1:0]    rel_in_entry
);

  localparam int EW = $clog2(ENTRIES);
  localparam int COUNT_W = 11;
  localparam int BODY = 7;
  localparam int RW = 47;

  typedef logic [RW-1:0] lookup_t;

  // lookup fifo with a head register and seven places
  logic                 head_valid;
  logic [39:0]          head_line;
  logic [2:0]           head_home;
  logic [3:0]           head_slot;
  lookup_t              body [BODY];
  logic [BODY-1:0]      body_read;
  logic [BODY-1:0]      body_write;
  logic [2:0]           body_count;

  lookup_t              lane_record [2];
  logic                 body_any;
  logic [1:0]           arrivals;
  lookup_t              first_arrival;
  lookup_t              body_head;
  lookup_t              head_next;
  logic                 head_next_valid;
  logic [1:0]           pushes;
  logic [BODY-1:0]      write_second;
  logic [BODY-1:0]      place_write;
  lookup_t              place_data [BODY];

  assign lane_record[0] = {lkq_line[39:0], lkq_home[2:0], lkq_slot[3:0]};
  assign lane_record[1] = {lkq_line[79:40], lkq_home[5:3], lkq_slot[7:4]};

  assign body_any = body_count != 3'd0;
  assign arrivals = {1'b0, lkq_valid[0]} + {1'b0, lkq_valid[1]};
  assign first_arrival = lkq_valid[0] ? lane_record[0] : lane_record[1];

  always_comb begin
    body_head = '0;
    for (int p = 0; p < BODY; p++) begin
      body_head = body_head | ({RW{body_read[p]}} & body[p]);
    end
  end

  // the head is taken every cycle, so it reloads from the body, else from the first arrival
  always_comb begin
    if (body_any) begin
      head_next = body_head;
      head_next_valid = 1'b1;
      pushes = arrivals;
    end else begin
      head_next = first_arrival;
      head_next_valid = lkq_valid[0] | lkq_valid[1];
      pushes = {1'b0, arrivals[1]};
    end
  end

  assign write_second = {body_write[BODY-2:0], body_write[BODY-1]};

  always_comb begin
    for (int p = 0; p < BODY; p++) begin
      place_write[p] = 1'b0;
      place_data[p] = lane_record[1];
      if (pushes != 2'd0 && body_write[p]) begin
        place_write[p] = 1'b1;
        place_data[p] = body_any ? first_arrival : lane_record[1];
      end
      if (pushes == 2'd2 && write_second[p]) begin
        place_write[p] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      body_read <= BODY'(1);
      body_write <= BODY'(1);
      body_count <= '0;
    end else begin
      head_valid <= head_next_valid;
      if (body_any) begin
        body_read <= {body_read[BODY-2:0], body_read[BODY-1]};
      end
      if (pushes == 2'd1) begin
        body_write <= write_second;
      end else if (pushes == 2'd2) begin
        body_write <= {write_second[BODY-2:0], write_second[BODY-1]};
      end
      body_count <= body_count - {2'b0, body_any} + {1'b0, pushes};
    end
  end

  logic head_clk;

  ahs_clock_gate u_head_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (head_next_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_line, head_home, head_slot} <= head_next;
  end

  for (genvar p = 0; p < BODY; p++) begin : g_place
    logic place_clk;

    ahs_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (place_write[p]),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    lookup_t stored;

    always_ff @(posedge place_clk) begin
      stored <= place_data[p];
    end

    assign body[p] = stored;
  end

  // releases are registered at the port and count one cycle later, which keeps the spine's delay out of the compare cycle
  logic [7:0]           release_valid;
  logic [EW-1:0]        release_entry [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
    end else begin
      release_valid <= rel_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      release_entry[q] <= rel_in_entry[q*EW +: EW];
    end
  end

  // table entries
  logic [ENTRIES-1:0]   entry_valid;
  logic [39:0]          entry_line [ENTRIES];
  logic [2:0]           entry_owner [ENTRIES];
  logic [COUNT_W-1:0]   entry_count [ENTRIES];

  logic [ENTRIES-1:0]   released;
  logic [ENTRIES-1:0]   count_one;
  logic [ENTRIES-1:0]   hit;
  logic [ENTRIES-1:0]   foreign;
  logic [ENTRIES-1:0]   lowest_free;
  logic [ENTRIES-1:0]   allocate;
  logic [ENTRIES-1:0]   last_release;
  logic                 hit_any;
  logic                 conflict;
  logic [2:0]           hit_owner;
  logic [EW-1:0]        hit_index;
  logic [EW-1:0]        free_index;

  always_comb begin
    released = '0;
    for (int q = 0; q < 8; q++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (release_valid[q] && release_entry[q] == EW'(e)) begin
          released[e] = 1'b1;
        end
      end
    end
  end

  // compare and allocate
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      hit[e] = head_valid & entry_valid[e] & (entry_line[e] == head_line);
      foreign[e] = entry_owner[e] != head_home;
      count_one[e] = entry_count[e] == COUNT_W'(1);
    end
  end

  ahs_find_first #(
    .WIDTH (ENTRIES)
  ) u_free (
    .request (~entry_valid),
    .first   (lowest_free),
    .index   (free_index)
  );

  always_comb begin
    hit_owner = '0;
    hit_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_owner = hit_owner | ({3{hit[e]}} & entry_owner[e]);
      hit_index = hit_index | ({EW{hit[e]}} & EW'(e));
    end
  end

  assign hit_any = |hit;
  assign conflict = |(hit & foreign);
  assign allocate = {ENTRIES{head_valid & ~hit_any}} & lowest_free;
  assign last_release = entry_valid & count_one & released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_count[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate[e]) begin
          entry_valid[e] <= 1'b1;
          entry_count[e] <= COUNT_W'(1);
        end else if (hit[e] && !released[e]) begin
          entry_count[e] <= entry_count[e] + COUNT_W'(1);
        end else if (!hit[e] && released[e]) begin
          entry_count[e] <= entry_count[e] - COUNT_W'(1);
          if (count_one[e]) begin
            entry_valid[e] <= 1'b0;
          end
        end
      end
    end
  end

  // the lowest free entry loads every head line so that its gate does not wait for the compare, and a hit leaves it free
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    ahs_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (head_valid & lowest_free[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [39:0] line;
    logic [2:0]  owner;

    always_ff @(posedge entry_clk) begin
      line <= head_line;
      owner <= head_home;
    end

    assign entry_line[e] = line;
    assign entry_owner[e] = owner;
  end

  // entry credits for hits and freed entries
  logic [7:0]           lane_frees;
  logic [3:0]           free_count;
  logic                 hit_kept;

  always_comb begin
    free_count = '0;
    for (int q = 0; q < 8; q++) begin
      lane_frees[q] = 1'b0;
      // decoded, because an index past the last entry would read an unknown
      for (int e = 0; e < ENTRIES; e++) begin
        if (release_entry[q] == EW'(e)) begin
          lane_frees[q] = release_valid[q] & entry_valid[e] & count_one[e];
        end
      end
      free_count = free_count + {3'b0, lane_frees[q]};
    end
  end

  assign hit_kept = hit_any & ~|(hit & last_release);

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkr_valid <= 1'b0;
      lkr_conflict <= 1'b0;
      lkq_pop <= 1'b0;
      lkq_entry_credit <= '0;
    end else begin
      lkr_valid <= head_valid;
      lkr_conflict <= conflict;
      lkq_pop <= head_valid;
      lkq_entry_credit <= free_count + {3'b0, hit_kept};
    end
  end

  always_ff @(posedge clk) begin
    lkr_home <= head_home;
    lkr_slot <= head_slot;
    lkr_owner <= hit_any ? hit_owner : head_home;
    lkr_entry <= hit_any ? hit_index : free_index;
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
      assert ((hit & (hit - 1'b1)) == '0)
        else $error("bank: more than one entry hit");
      assert ((released & ~entry_valid) == '0)
        else $error("bank: release to an entry that is not valid");
      assert (!(head_valid && !hit_any && lowest_free == '0))
        else $error("bank: miss with no free entry");
      assert ({1'b0, body_count} - {3'b0, body_any} + {2'b0, pushes} <= 4'(BODY))
        else $error("bank: lookup fifo overflow");
      for (int q = 0; q < 8; q++) begin
        for (int r = q + 1; r < 8; r++) begin
          assert (!(release_valid[q] && release_valid[r] && release_entry[q] == release_entry[r]))
            else $error("bank: two releases to one entry");
        end
      end
    end
  end

endmodule
