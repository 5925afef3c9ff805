module ahs_queue #(
  parameter int ENTRIES = 24
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            mig_in_valid,
  input  logic [2:0]                      mig_in_home,
  input  logic [2:0]                      mig_in_bank,
  input  logic [$clog2(ENTRIES)-1:0]      mig_in_entry,
  input  logic [95:0]                     mig_in_msg,
  output logic                            mig_in_credit,

  output logic                            rel_out_valid,
  output logic [2:0]                      rel_out_bank,
  output logic [$clog2(ENTRIES)-1:0]      rel_out_entry,
  output logic                            evt_cpl_error,

  output logic                            issue_valid,
  input  logic                            issue_ready,
  output logic [95:0]                     issue_msg,
  output logic [6:0]                      issue_tag,
  input  logic                            cpl_valid,
  output logic                            cpl_ready,
  input  logic [6:0]                      cpl_tag,

  output logic                            sram_read_enable,
  output logic [6:0]                      sram_read_address,
  input  logic [63:0]                     sram_read_data [2],
  output logic                            sram_write_enable,
  output logic [6:0]                      sram_write_address,
  output logic [63:0]                     sram_write_data [2]
);

  localparam int EW = $clog2(ENTRIES);
  localparam int TW = 3 + EW;
  localparam int QUEUE = 128;
  localparam int GROUP = 8;

  typedef logic [TW-1:0] tag_t;

  // input register
  logic                 in_valid;
  logic [2:0]           in_home;
  tag_t                 in_tag;
  logic [95:0]          in_msg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mig_in_valid;
    end
  end

  // The message is taken at every edge, valid or not. A clock gate here would
  // need mig_in_valid at its enable, and that arrives too late in the cycle
  // for the gate's setup time.
  always_ff @(posedge clk) begin
    in_home <= mig_in_home;
    in_tag <= {mig_in_bank, mig_in_entry};
    in_msg <= mig_in_msg;
  end

  // completion register
  logic                 cpl_held;
  logic                 cpl_stale;
  logic [6:0]           cpl_index;
  logic                 handshake;

  assign handshake = issue_valid & issue_ready;

  // A completion taken at the edge that hands its tag to the engine cannot be
  // for that message, so it is marked stale and dropped as an error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_ready <= 1'b0;
      cpl_held <= 1'b0;
      cpl_stale <= 1'b0;
    end else begin
      cpl_ready <= 1'b1;
      cpl_held <= cpl_valid & cpl_ready;
      cpl_stale <= handshake & (issue_tag == cpl_tag);
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_valid && cpl_ready) begin
      cpl_index <= cpl_tag;
    end
  end

  // entry state
  logic [QUEUE-1:0]     entry_valid;
  logic [QUEUE-1:0]     in_service;
  logic [QUEUE-1:0]     is_tail;
  logic [QUEUE-1:0]     has_next;
  logic [6:0]           next_index [QUEUE];
  tag_t                 entry_tag [QUEUE];

  // completion
  logic                 cpl_good;
  logic                 wake;
  logic [6:0]           wake_index;

  assign cpl_good = cpl_held & ~cpl_stale & entry_valid[cpl_index] & in_service[cpl_index];
  assign wake = cpl_good & has_next[cpl_index];
  assign wake_index = next_index[cpl_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_out_valid <= 1'b0;
      mig_in_credit <= 1'b0;
      evt_cpl_error <= 1'b0;
    end else begin
      rel_out_valid <= cpl_good;
      mig_in_credit <= cpl_good;
      evt_cpl_error <= cpl_held & ~cpl_good;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_held) begin
      {rel_out_bank, rel_out_entry} <= entry_tag[cpl_index];
    end
  end

  // lowest free entry and the tail of the arriving line
  logic [QUEUE-1:0]     lowest_free;
  logic [6:0]           free_index;
  logic [QUEUE-1:0]     tail_hit;
  logic                 tail_any;
  logic                 tail_done;
  logic                 arrival_ready;
  logic                 link;

  ahs_find_first #(
    .WIDTH (QUEUE)
  ) u_free (
    .request (~entry_valid),
    .first   (lowest_free),
    .index   (free_index)
  );

  always_comb begin
    for (int k = 0; k < QUEUE; k++) begin
      tail_hit[k] = entry_valid[k] & is_tail[k] & (entry_tag[k] == in_tag);
    end
  end

  // a tail that completes in this cycle leaves the line free, so the arrival is ready at once
  assign tail_any = |tail_hit;
  assign tail_done = cpl_good & tail_hit[cpl_index];
  assign arrival_ready = in_valid & (~tail_any | tail_done);
  assign link = in_valid & tail_any & ~tail_done;

  assign sram_write_enable = in_valid;
  assign sram_write_address = free_index;
  assign sram_write_data[0] = in_msg[63:0];
  assign sram_write_data[1] = {in_home, in_tag, (29 - TW)'(0), in_msg[95:64]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      in_service <= '0;
    end else begin
      for (int k = 0; k < QUEUE; k++) begin
        if (in_valid && lowest_free[k]) begin
          entry_valid[k] <= 1'b1;
        end else if (cpl_good && cpl_index == 7'(k)) begin
          entry_valid[k] <= 1'b0;
          in_service[k] <= 1'b0;
        end else if (handshake && issue_tag == 7'(k)) begin
          in_service[k] <= 1'b1;
        end
      end
    end
  end

  // per-line chains, clocked in groups of eight entries
  // A group's clock runs only at an arrival that takes one of its entries or
  // finds one of its tails, so the chains hold still between arrivals.
  for (genvar g = 0; g < QUEUE / GROUP; g++) begin : g_chain
    logic              chain_clk;
    logic [GROUP-1:0]  taken;
    logic [GROUP-1:0]  tail;
    logic [GROUP-1:0]  linked;
    logic [6:0]        next [GROUP];
    tag_t              tag [GROUP];

    assign taken = lowest_free[g*GROUP +: GROUP] | tail_hit[g*GROUP +: GROUP];

    ahs_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (in_valid & |taken),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      for (int j = 0; j < GROUP; j++) begin
        if (in_valid && lowest_free[g*GROUP + j]) begin
          tag[j] <= in_tag;
          tail[j] <= 1'b1;
          linked[j] <= 1'b0;
        end else if (link && tail_hit[g*GROUP + j]) begin
          tail[j] <= 1'b0;
          linked[j] <= 1'b1;
          next[j] <= free_index;
        end
      end
    end

    for (genvar j = 0; j < GROUP; j++) begin : g_entry
      assign entry_tag[g*GROUP + j] = tag[j];
      assign is_tail[g*GROUP + j] = tail[j];
      assign has_next[g*GROUP + j] = linked[j];
      assign next_index[g*GROUP + j] = next[j];
    end
  end

  // ready list, with a wake-up ahead of an arrival
  logic [6:0]           ready_place [QUEUE];
  logic [6:0]           ready_read;
  logic [6:0]           ready_write;
  logic [7:0]           ready_count;
  logic [1:0]           ready_pushes;
  logic [6:0]           first_push;
  logic [6:0]           write_second;
  logic                 launch;

  assign ready_pushes = {1'b0, wake} + {1'b0, arrival_ready};
  assign first_push = wake ? wake_index : free_index;
  assign write_second = ready_write + 7'd1;

  // ready places, clocked in groups of eight
  // The gate opens on the registered arrival or completion alone, since the
  // push count comes too late in the cycle for the gate's setup.
  for (genvar g = 0; g < QUEUE / GROUP; g++) begin : g_ready
    logic        ready_clk;
    logic [6:0]  place [GROUP];

    ahs_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      ((in_valid | cpl_held) & (ready_write[6:3] == 4'(g) | write_second[6:3] == 4'(g))),
      .test_enable (scan_en),
      .gated_clk   (ready_clk)
    );

    always_ff @(posedge ready_clk) begin
      for (int j = 0; j < GROUP; j++) begin
        if (ready_pushes != 2'd0 && ready_write == 7'(g*GROUP + j)) begin
          place[j] <= first_push;
        end else if (ready_pushes == 2'd2 && write_second == 7'(g*GROUP + j)) begin
          place[j] <= free_index;
        end
      end
    end

    for (genvar j = 0; j < GROUP; j++) begin : g_place
      assign ready_place[g*GROUP + j] = place[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_read <= '0;
      ready_write <= '0;
      ready_count <= '0;
    end else begin
      if (launch) begin
        ready_read <= ready_read + 7'd1;
      end
      ready_write <= ready_write + {5'b0, ready_pushes};
      ready_count <= ready_count - {7'b0, launch} + {6'b0, ready_pushes};
    end
  end

  // issue pipeline with two skid places behind the output register
  logic                 read_valid;
  logic [6:0]           read_tag;
  logic [1:0]           skid_count;
  logic [102:0]         skid [2];
  logic [102:0]         landing;
  logic [2:0]           occupancy;
  logic                 output_free;

  // the read lands two edges after the launch, whatever the engine does meanwhile
  assign occupancy = {2'b0, issue_valid} + {1'b0, skid_count} + {2'b0, read_valid};
  assign launch = (ready_count != 8'd0) & (occupancy <= 3'd2);

  assign sram_read_enable = launch;
  assign sram_read_address = ready_place[ready_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      read_tag <= sram_read_address;
    end
  end

  assign landing = {read_tag, sram_read_data[1][31:0], sram_read_data[0]};
  assign output_free = ~issue_valid | issue_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      skid_count <= '0;
    end else begin
      if (output_free) begin
        issue_valid <= (skid_count != 2'd0) | read_valid;
        skid_count <= (skid_count == 2'd0) ? 2'd0 : skid_count - 2'd1 + {1'b0, read_valid};
      end else begin
        skid_count <= skid_count + {1'b0, read_valid};
      end
    end
  end

  logic                 output_load;
  logic                 output_clk;
  logic [1:0]           skid_load;
  logic [102:0]         output_next;

  assign output_load = output_free & ((skid_count != 2'd0) | read_valid);
  assign output_next = (skid_count != 2'd0) ? skid[0] : landing;

  ahs_clock_gate u_output_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {issue_tag, issue_msg} <= output_next;
  end

  assign skid_load[0] = output_free ? (skid_count != 2'd0) : (skid_count == 2'd0 && read_valid);
  assign skid_load[1] = output_free ? (skid_count == 2'd2) : (skid_count == 2'd1 && read_valid);

  for (genvar s = 0; s < 2; s++) begin : g_skid
    logic        skid_clk;
    logic [102:0] stored;

    ahs_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (skid_load[s]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    if (s == 0) begin : g_first
      always_ff @(posedge skid_clk) begin
        stored <= (output_free && skid_count == 2'd2) ? skid[1] : landing;
      end
    end else begin : g_second
      always_ff @(posedge skid_clk) begin
        stored <= landing;
      end
    end

    assign skid[s] = stored;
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
      assert (!(in_valid && entry_valid == '1))
        else $error("queue: written while full");
      assert ({1'b0, ready_count} + {7'b0, ready_pushes} - {8'b0, launch} <= 9'(QUEUE))
        else $error("queue: ready list overflow");
      assert ((tail_hit & (tail_hit - 1'b1)) == '0)
        else $error("queue: two tails for one line");
      assert (!(output_free == 1'b0 && skid_count == 2'd2 && read_valid))
        else $error("queue: skid overflow");
    end
  end

endmodule
