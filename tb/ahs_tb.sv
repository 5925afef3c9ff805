`timescale 1ns/1ps

module ahs_tb;

  import ahs_tb_pkg::*;
  import ahs_tb_model_pkg::*;

  // clocks and resets
  real core_period = 1.111;
  real core_high = 0.555;
  real fabric_period = 2.0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  // mesh
  logic [CHANNELS-1:0] mesh_valid = '0;
  logic [95:0] mesh_msg [CHANNELS];
  logic [CHANNELS-1:0] mesh_credit;

  // engines
  logic [ENGINES-1:0] issue_valid;
  logic [ENGINES-1:0] issue_ready = '0;
  logic [95:0] issue_msg [ENGINES];
  logic [6:0] issue_tag [ENGINES];
  logic [ENGINES-1:0] cpl_valid = '0;
  logic [ENGINES-1:0] cpl_ready;
  logic [6:0] cpl_tag [ENGINES];

  // AHB-Lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  ahs_top dut (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .scan_clk            (scan_clk),
    .core_rst_n          (core_rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .mesh0_valid         (mesh_valid[0]),
    .mesh0_msg           (mesh_msg[0]),
    .mesh0_credit        (mesh_credit[0]),
    .mesh1_valid         (mesh_valid[1]),
    .mesh1_msg           (mesh_msg[1]),
    .mesh1_credit        (mesh_credit[1]),
    .eng0_issue_valid    (issue_valid[0]),
    .eng0_issue_ready    (issue_ready[0]),
    .eng0_issue_msg      (issue_msg[0]),
    .eng0_issue_tag      (issue_tag[0]),
    .eng0_cpl_valid      (cpl_valid[0]),
    .eng0_cpl_ready      (cpl_ready[0]),
    .eng0_cpl_tag        (cpl_tag[0]),
    .eng1_issue_valid    (issue_valid[1]),
    .eng1_issue_ready    (issue_ready[1]),
    .eng1_issue_msg      (issue_msg[1]),
    .eng1_issue_tag      (issue_tag[1]),
    .eng1_cpl_valid      (cpl_valid[1]),
    .eng1_cpl_ready      (cpl_ready[1]),
    .eng1_cpl_tag        (cpl_tag[1]),
    .eng2_issue_valid    (issue_valid[2]),
    .eng2_issue_ready    (issue_ready[2]),
    .eng2_issue_msg      (issue_msg[2]),
    .eng2_issue_tag      (issue_tag[2]),
    .eng2_cpl_valid      (cpl_valid[2]),
    .eng2_cpl_ready      (cpl_ready[2]),
    .eng2_cpl_tag        (cpl_tag[2]),
    .eng3_issue_valid    (issue_valid[3]),
    .eng3_issue_ready    (issue_ready[3]),
    .eng3_issue_msg      (issue_msg[3]),
    .eng3_issue_tag      (issue_tag[3]),
    .eng3_cpl_valid      (cpl_valid[3]),
    .eng3_cpl_ready      (cpl_ready[3]),
    .eng3_cpl_tag        (cpl_tag[3]),
    .eng4_issue_valid    (issue_valid[4]),
    .eng4_issue_ready    (issue_ready[4]),
    .eng4_issue_msg      (issue_msg[4]),
    .eng4_issue_tag      (issue_tag[4]),
    .eng4_cpl_valid      (cpl_valid[4]),
    .eng4_cpl_ready      (cpl_ready[4]),
    .eng4_cpl_tag        (cpl_tag[4]),
    .eng5_issue_valid    (issue_valid[5]),
    .eng5_issue_ready    (issue_ready[5]),
    .eng5_issue_msg      (issue_msg[5]),
    .eng5_issue_tag      (issue_tag[5]),
    .eng5_cpl_valid      (cpl_valid[5]),
    .eng5_cpl_ready      (cpl_ready[5]),
    .eng5_cpl_tag        (cpl_tag[5]),
    .eng6_issue_valid    (issue_valid[6]),
    .eng6_issue_ready    (issue_ready[6]),
    .eng6_issue_msg      (issue_msg[6]),
    .eng6_issue_tag      (issue_tag[6]),
    .eng6_cpl_valid      (cpl_valid[6]),
    .eng6_cpl_ready      (cpl_ready[6]),
    .eng6_cpl_tag        (cpl_tag[6]),
    .eng7_issue_valid    (issue_valid[7]),
    .eng7_issue_ready    (issue_ready[7]),
    .eng7_issue_msg      (issue_msg[7]),
    .eng7_issue_tag      (issue_tag[7]),
    .eng7_cpl_valid      (cpl_valid[7]),
    .eng7_cpl_ready      (cpl_ready[7]),
    .eng7_cpl_tag        (cpl_tag[7]),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hburst          (ahb_hburst),
    .ahb_hprot           (ahb_hprot),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp)
  );

  ahs_tb_ahb u_ahb (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // bench state
  ahs_tb_model model;
  string test_name;
  int seed;
  bit started = 1'b0;
  longint cycle = 0;
  int bench_failures = 0;
  longint watchdog_cycles = 40000;

  // mesh stop
  int mesh_ids [CHANNELS][$];
  longint mesh_times [CHANNELS][$];
  int credits [CHANNELS];
  int credit_pulses [CHANNELS];
  int mesh_accepted [CHANNELS];
  bit mesh_noise = 1'b0;
  int mesh_turn = 0;
  longint credit_release [CHANNELS][$];

  // engines
  int ready_percent [ENGINES];
  bit ready_hold [ENGINES];
  int ready_allow [ENGINES];
  int delay_min [ENGINES];
  int delay_max [ENGINES];
  bit hold_completions [ENGINES];
  int due_tag [ENGINES][$];
  int due_id [ENGINES][$];
  longint due_edge [ENGINES][$];
  int bad_tags [ENGINES][$];
  bit cpl_holding [ENGINES];
  bit offer_open [ENGINES];
  bit offer_waiting [ENGINES];
  logic [95:0] offer_msg [ENGINES];
  logic [6:0] offer_tag [ENGINES];
  int issue_count [ENGINES];
  int cpl_width [ENGINES + 1];
  bit hold_lines [logic [39:0]];

  // reset observation
  bit in_core_reset = 1'b1;
  int core_reset_edges = 0;
  longint core_release_edge = 0;
  int fabric_reset_edges = 0;

  // register model
  logic [31:0] gen_seed = '0;
  logic [7:0] gen_mask = 8'hFF;
  int unsigned conflict_base [ENGINES];
  int unsigned migrate_base [ENGINES];

  // traffic
  logic [39:0] pool [$];

  // partitions whose BIST must fail, set when the run injects SRAM faults
  logic [7:0] bist_fail_expected = '0;

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    end
    forever begin
      #(core_period - core_high) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // the fabric clock starts out of phase with the core clock
  initial begin
    #0.37;
    forever begin
      #(fabric_period / 2.0) fabric_clk = 1'b1;
      #(fabric_period / 2.0) fabric_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL");
        $error("watchdog: run still going after %0d core cycles", cycle);
        $finish;
      end
    end
  end

  function automatic void fail(string text);
    bench_failures++;
    $error("%s", text);
  endfunction

  // stimulus and checks at the falling edge: outputs read here are the ones
  // the next rising edge samples, and inputs written here are what it captures
  always @(negedge core_clk) begin
    if (started) begin
      core_tick();
    end
  end

  function automatic void engine_clear(int e);
    due_tag[e].delete();
    due_id[e].delete();
    due_edge[e].delete();
    bad_tags[e].delete();
    cpl_holding[e] = 0;
    offer_open[e] = 0;
    offer_waiting[e] = 0;
    ready_allow[e] = -1;
  endfunction

  function automatic void core_tick();
    longint next_edge;
    int taken;
    next_edge = cycle + 1;

    if (!core_rst_n) begin
      if (!in_core_reset) begin
        in_core_reset = 1;
        core_reset_edges = 0;
        model.core_reset(cycle);
        for (int c = 0; c < CHANNELS; c++) begin
          mesh_ids[c].delete();
          mesh_times[c].delete();
          credits[c] = 0;
          credit_pulses[c] = 0;
        end
        for (int e = 0; e < ENGINES; e++) begin
          engine_clear(e);
        end
        conflict_base = '{default: 0};
        migrate_base = '{default: 0};
      end
      core_reset_edges++;
      mesh_valid = '0;
      issue_ready = '0;
      cpl_valid = '0;
      // the reset passes a synchronizer and one register before the ports see it
      if (core_reset_edges > 4) begin
        if (mesh_credit != '0) begin
          fail($sformatf("mesh credit returned during core reset (%b)", mesh_credit));
        end
        if (issue_valid != '0) begin
          fail($sformatf("issue_valid high during core reset (%b)", issue_valid));
        end
        if (cpl_ready != '0) begin
          fail($sformatf("cpl_ready high during core reset (%b)", cpl_ready));
        end
      end
      return;
    end
    // the core takes the fabric's latest image when it leaves reset
    if (in_core_reset) begin
      core_release_edge = cycle;
      model.image_applied(cycle);
    end
    in_core_reset = 0;
    if (cycle >= core_release_edge + 8 && cpl_ready !== '1) begin
      fail($sformatf("cpl_ready is %b at edge %0d, %0d cycles after the core reset", cpl_ready, cycle, cycle - core_release_edge));
    end

    // mesh senders
    for (int c = 0; c < CHANNELS; c++) begin
      // a core reset clears the count, and with it the release times
      if (credits[c] == 0) begin
        credit_release[c].delete();
      end
      if (mesh_credit[c] === 1'b1) begin
        credits[c]++;
        credit_pulses[c]++;
        credit_release[c].push_back(next_edge + mesh_turn);
        if (credits[c] > MESH_DEPTH) begin
          fail($sformatf("channel %0d: credit overflow, the mesh stop now holds %0d credits for %0d places", c, credits[c], MESH_DEPTH));
        end
        if (credit_pulses[c] == MESH_DEPTH) begin
          model.initial_credits(c, cycle);
        end else if (credit_pulses[c] > MESH_DEPTH && !model.credit(c, cycle)) begin
          fail($sformatf("channel %0d: credit pulse at edge %0d with no message waiting for dispatch", c, cycle));
        end
      end
      mesh_valid[c] = 1'b0;
      if (mesh_ids[c].size() > 0 && credits[c] > 0 && credit_release[c][0] <= next_edge && mesh_times[c][0] <= next_edge) begin
        int id;
        id = mesh_ids[c].pop_front();
        void'(mesh_times[c].pop_front());
        void'(credit_release[c].pop_front());
        mesh_valid[c] = 1'b1;
        mesh_msg[c] = model.body(id);
        credits[c]--;
        mesh_accepted[c]++;
        model.accept(id, c, next_edge);
      end else if (mesh_noise) begin
        mesh_msg[c] = {$urandom, $urandom, $urandom};
      end
    end

    // engines
    taken = 0;
    for (int e = 0; e < ENGINES; e++) begin
      bit ready;

      // an offer that was not taken must stay unchanged
      if (offer_waiting[e]) begin
        if (issue_valid[e] !== 1'b1 || issue_msg[e] !== offer_msg[e] || issue_tag[e] !== offer_tag[e]) begin
          fail($sformatf("engine %0d: issue offer (tag %0d) withdrawn or changed before it was taken", e, offer_tag[e]));
        end
      end
      if (issue_valid[e] === 1'b1 && !offer_open[e]) begin
        offer_open[e] = 1;
        model.offer(e, issue_msg[e], cycle);
      end

      if (ready_hold[e]) begin
        ready = 0;
      end else if (ready_allow[e] >= 0) begin
        ready = ready_allow[e] > 0;
      end else begin
        ready = $urandom_range(99) < ready_percent[e];
      end
      issue_ready[e] = ready;

      if (issue_valid[e] === 1'b1 && ready) begin
        model.issue(e, issue_msg[e], issue_tag[e], next_edge);
        issue_count[e]++;
        if (ready_allow[e] > 0) begin
          ready_allow[e]--;
        end
        due_tag[e].push_back(issue_tag[e]);
        due_id[e].push_back(id_of(issue_msg[e]));
        due_edge[e].push_back(hold_completions[e] || hold_lines.exists(line_of(issue_msg[e])) ? NEVER
                              : next_edge + $urandom_range(delay_max[e], delay_min[e]));
        offer_open[e] = 0;
        offer_waiting[e] = 0;
      end else if (issue_valid[e] === 1'b1) begin
        offer_waiting[e] = 1;
        offer_msg[e] = issue_msg[e];
        offer_tag[e] = issue_tag[e];
      end else begin
        offer_open[e] = 0;
        offer_waiting[e] = 0;
      end

      // completions: a chosen completion is held until it is taken
      if (!cpl_holding[e]) begin
        int pick;
        pick = -1;
        cpl_valid[e] = 1'b0;
        if (bad_tags[e].size() > 0) begin
          cpl_valid[e] = 1'b1;
          cpl_tag[e] = 7'(bad_tags[e].pop_front());
        end else begin
          foreach (due_edge[e][k]) begin
            if (due_edge[e][k] <= next_edge && (pick < 0 || due_edge[e][k] < due_edge[e][pick])) begin
              pick = k;
            end
          end
          if (pick >= 0) begin
            cpl_valid[e] = 1'b1;
            cpl_tag[e] = 7'(due_tag[e][pick]);
          end
        end
      end
      if (cpl_valid[e] && cpl_ready[e] === 1'b1) begin
        bit good;
        taken++;
        good = model.complete(e, cpl_tag[e], next_edge);
        foreach (due_tag[e][k]) begin
          if (good && due_tag[e][k] == int'(cpl_tag[e])) begin
            due_tag[e].delete(k);
            due_id[e].delete(k);
            due_edge[e].delete(k);
            break;
          end
        end
        cpl_holding[e] = 0;
      end else begin
        cpl_holding[e] = cpl_valid[e];
      end
    end
    cpl_width[taken]++;
  endfunction

  // the fabric port during its own reset
  always @(negedge fabric_clk) begin
    if (started && !fabric_rst_n) begin
      fabric_reset_edges++;
      if (fabric_reset_edges > 3 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b and hresp %b during the fabric reset", ahb_hreadyout, ahb_hresp));
      end
    end else begin
      fabric_reset_edges = 0;
    end
  end

  // engine controls

  function automatic void engines_set(int percent, int low, int high);
    for (int e = 0; e < ENGINES; e++) begin
      ready_percent[e] = percent;
      ready_hold[e] = 0;
      ready_allow[e] = -1;
      delay_min[e] = low;
      delay_max[e] = high;
      hold_completions[e] = 0;
    end
  endfunction

  function automatic void complete_at(int id, longint edge_number);
    for (int e = 0; e < ENGINES; e++) begin
      foreach (due_id[e][k]) begin
        if (due_id[e][k] == id) begin
          due_edge[e][k] = edge_number;
        end
      end
    end
  endfunction

  function automatic void release_held(int low, int high);
    for (int e = 0; e < ENGINES; e++) begin
      hold_completions[e] = 0;
      foreach (due_edge[e][k]) begin
        if (due_edge[e][k] == NEVER) begin
          due_edge[e][k] = cycle + 1 + $urandom_range(high, low);
        end
      end
    end
  endfunction

  // message generation under the image the bench last wrote

  function automatic logic [39:0] new_line(int bank);
    logic [39:0] line;
    for (int tries = 0; tries < 1000; tries++) begin
      line = {8'($urandom), 32'($urandom)};
      if (bank < 0 || bank_of(line, gen_seed) == 3'(bank)) begin
        break;
      end
    end
    return line;
  endfunction

  function automatic int new_message(logic [39:0] line, int home);
    logic [95:0] body;
    if (home >= 0 && !gen_mask[home]) begin
      home = -1;
    end
    for (int tries = 0; tries < 1000; tries++) begin
      body = {32'd0, 4'($urandom), 12'($urandom), 8'($urandom), line};
      if (home < 0 || home_of(body, gen_seed, gen_mask) == 3'(home)) begin
        break;
      end
    end
    return model.create(body);
  endfunction

  function automatic int raw_home_message(logic [39:0] line, int raw);
    logic [95:0] body;
    for (int tries = 0; tries < 1000; tries++) begin
      body = {32'd0, 4'($urandom), 12'($urandom), 8'($urandom), line};
      if (raw_home_of(body, gen_seed) == 3'(raw)) begin
        break;
      end
    end
    return model.create(body);
  endfunction

  function automatic int other_home(int home);
    int pick;
    for (int tries = 0; tries < 100; tries++) begin
      pick = $urandom_range(ENGINES - 1);
      if (pick != home && gen_mask[pick]) begin
        break;
      end
    end
    return pick;
  endfunction

  function automatic void send(int channel, int id, longint not_before);
    mesh_ids[channel].push_back(id);
    mesh_times[channel].push_back(not_before);
  endfunction

  function automatic int queued();
    return mesh_ids[0].size() + mesh_ids[1].size();
  endfunction

  // random traffic over the pool, with a share of lines new to the block
  function automatic void push_random(int cycles, int percent, int fresh_percent, int pool_count);
    longint start;
    start = cycle + 2;
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if ($urandom_range(99) < percent) begin
          logic [39:0] line;
          if (pool_count == 0 || $urandom_range(99) < fresh_percent) begin
            line = new_line(-1);
          end else begin
            line = pool[$urandom_range(pool_count - 1)];
          end
          send(c, new_message(line, -1), start + t);
        end
      end
    end
  endfunction

  function automatic void fill_pool(int count, int bank);
    pool.delete();
    for (int k = 0; k < count; k++) begin
      pool.push_back(new_line(bank < 0 ? -1 : bank));
    end
  endfunction

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_issued(int limit, string what);
    int count;
    count = 0;
    while (queued() > 0 || model.unissued() > 0) begin
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: %0d messages queued at the mesh and %0d accepted ones not issued after %0d cycles",
                       what, queued(), model.unissued(), limit));
        return;
      end
    end
  endtask

  task automatic wait_done(int limit, string what);
    int count;
    count = 0;
    while (queued() > 0 || model.unfinished() > 0) begin
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: %0d messages queued at the mesh and %0d accepted ones not completed after %0d cycles",
                       what, queued(), model.unfinished(), limit));
        return;
      end
    end
  endtask

  // registers

  function automatic string kind(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic string response(bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic reg_access(logic [11:0] address, bit write, logic [31:0] data, logic [2:0] size, bit expect_error,
                            output logic [31:0] read_data);
    bit error;
    bit aborted;
    u_ahb.transfer(address, write, data, size, 0, read_data, error, aborted);
    if (aborted) begin
      fail($sformatf("AHB %s at %h aborted", kind(write), address));
    end else if (error != expect_error) begin
      fail($sformatf("AHB %s at %h size %0d: %s response, expected %s", kind(write), address, size,
                     response(error), response(expect_error)));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    reg_access(address, 0, '0, 3'd2, 0, value);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: read %h at %h, expected %h under mask %h", what, data, address, value, mask));
    end
  endtask

  task automatic reg_error(logic [11:0] address, bit write, logic [31:0] data, logic [2:0] size);
    logic [31:0] unused;
    reg_access(address, write, data, size, 1, unused);
  endtask

  task automatic write_seed(logic [31:0] value);
    logic [31:0] unused;
    reg_access(REG_SEED, 1, value, 3'd2, 0, unused);
    gen_seed = value;
    model.image_written(gen_seed, gen_mask, cycle);
  endtask

  task automatic write_enable(logic [31:0] value);
    logic [31:0] unused;
    reg_access(REG_ENABLE, 1, value, 3'd2, value[7:0] == 0, unused);
    if (value[7:0] != 0) begin
      gen_mask = value[7:0];
      model.image_written(gen_seed, gen_mask, cycle);
    end
  endtask

  // core-register reads are served after the image that an earlier write sent
  task automatic wait_applied(int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[0]) begin
        break;
      end
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS still shows a pending image after %0d polls", limit));
        return;
      end
      wait_cycles(20);
    end
    model.image_applied(cycle);
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    logic [31:0] status;
    int unsigned low;
    wait_issued(20000, what);
    wait_cycles(20);
    if (model.inexact_issues > 0) begin
      $display("%s: %0d messages crossed an image change, so their counts are checked as a range", what, model.inexact_issues);
    end
    for (int k = 0; k < ENGINES; k++) begin
      reg_read(REG_CONFLICT + 12'(4 * k), value);
      low = conflict_base[k] + model.conflicts[k];
      if (value - low > model.conflict_extra[k]) begin
        fail($sformatf("%s: CONFLICT[%0d] reads %0d, expected %0d (up to %0d more)", what, k, value, low, model.conflict_extra[k]));
      end
      conflict_base[k] = value - model.conflicts[k];
      reg_read(REG_MIGRATE + 12'(4 * k), value);
      low = migrate_base[k] + model.migrations[k];
      if (value - low > model.migrate_extra[k]) begin
        fail($sformatf("%s: MIGRATE[%0d] reads %0d, expected %0d (up to %0d more)", what, k, value, low, model.migrate_extra[k]));
      end
      migrate_base[k] = value - model.migrations[k];
      reg_read(REG_CPL_ERROR + 12'(4 * k), value);
      if (value !== model.cpl_errors[k]) begin
        fail($sformatf("%s: CPL_ERROR[%0d] reads %0d, expected %0d", what, k, value, model.cpl_errors[k]));
      end
    end
    reg_read(REG_STATUS, status);
    if (status[23:16] !== model.error_bits) begin
      fail($sformatf("%s: STATUS completion error bits read %b, expected %b", what, status[23:16], model.error_bits));
    end
    if (status[3] !== 1'b0 || status[15:8] !== 8'h00) begin
      fail($sformatf("%s: STATUS shows a BIST failure (%h) outside a BIST check", what, status));
    end
    model.clear_extra();
  endtask

  // resets

  task automatic core_reset_assert();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
  endtask

  // released just after a rising edge, so that the next falling edge drives the first cycle
  task automatic core_reset_release();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait_cycles(24);
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
    wait_cycles(8);
    core_reset_release();
    wait_credits(400, "power-on");
  endtask

  task automatic wait_credits(int limit, string what);
    int count;
    count = 0;
    while (credits[0] < MESH_DEPTH || credits[1] < MESH_DEPTH) begin
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: only %0d and %0d mesh credits after %0d cycles", what, credits[0], credits[1], limit));
        return;
      end
    end
    wait_cycles(20);
    if (credits[0] != MESH_DEPTH || credits[1] != MESH_DEPTH) begin
      fail($sformatf("%s: %0d and %0d mesh credits returned, expected %0d each", what, credits[0], credits[1], MESH_DEPTH));
    end
  endtask

  // with the block empty the mesh stop holds exactly its initial credits again
  task automatic check_credits(string what);
    wait_done(4000, what);
    wait_cycles(30);
    for (int c = 0; c < CHANNELS; c++) begin
      if (credits[c] != MESH_DEPTH || model.undispatched[c].size() != 0) begin
        fail($sformatf("%s: channel %0d holds %0d credits with the block empty, expected %0d (%0d messages without a credit pulse)",
                       what, c, credits[c], MESH_DEPTH, model.undispatched[c].size()));
      end
    end
  endtask

  // closing

  task automatic finish_run();
    wait_done(40000, "closing drain");
    wait_cycles(30);
    for (int c = 0; c < CHANNELS; c++) begin
      if (credits[c] != MESH_DEPTH) begin
        fail($sformatf("channel %0d: the mesh stop holds %0d credits with the block empty, expected %0d", c, credits[c], MESH_DEPTH));
      end
    end
    model.final_checks();
    $display("summary: %0d accepted, %0d issued, %0d completed, %0d lost to core reset, %0d bad completions, %0d cycles",
             model.accepted_count, model.issued_count, model.completed_count, model.lost_count, model.bad_completions, cycle);
    $display("checks: %0d idle-line allocations, %0d held-line issues, %0d engine runs, %0d order scans",
             model.fresh_checked, model.held_checked, model.runs_checked, model.order_checked);
    if (model.failures == 0 && bench_failures == 0 && model.issued_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // runs

  localparam int VIRUS_ROUNDS = 8;
  localparam int VIRUS_DELAY = 64;
  localparam int HOT_WAIT_LIMIT = 64;
  localparam int MESH_TURN_LIMIT = 6;

  logic [31:0] background_data;
  bit background_error;
  bit background_aborted;
  bit background_done;

  task automatic background_read(logic [11:0] address);
    background_done = 0;
    u_ahb.transfer(address, 0, '0, 3'd2, 0, background_data, background_error, background_aborted);
    background_done = 1;
  endtask

  task automatic wait_background(int limit);
    int count;
    count = 0;
    while (!background_done) begin
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        fail("AHB access never ended");
        return;
      end
    end
  endtask

  task automatic wait_issue_of(int id, int limit);
    int count;
    count = 0;
    while (!model.messages[id].issued) begin
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        fail($sformatf("id %0d not issued after %0d cycles", id, limit));
        return;
      end
    end
  endtask

  function automatic int edge_ns(longint edge_number);
    return $rtoi((core_period - core_high) + real'(edge_number - 1) * core_period);
  endfunction

  task automatic wait_bist(string what);
    logic [31:0] status;
    int polls;
    bit busy_seen;
    polls = 0;
    busy_seen = 0;
    forever begin
      reg_read(REG_STATUS, status);
      busy_seen |= status[1];
      if (status[2]) begin
        break;
      end
      if (!status[1]) begin
        fail($sformatf("%s: STATUS %h shows BIST neither busy nor done", what, status));
      end
      polls++;
      if (polls > 200) begin
        fail($sformatf("%s: BIST never reported done", what));
        return;
      end
      wait_cycles(20);
    end
    $display("%s: BIST done after %0d polls, status %h, failing partitions %b", what, polls, status, status[15:8]);
    if (status[1] !== 1'b0 || status[3] !== |bist_fail_expected || status[15:8] !== bist_fail_expected) begin
      fail($sformatf("%s: STATUS at BIST done is %h, expected fail bits %b", what, status, bist_fail_expected));
    end
  endtask

  task automatic test_smoke();
    logic [39:0] line;
    reg_expect(REG_SEED, 32'h0, '1, "SEED after reset");
    reg_expect(REG_ENABLE, 32'hFF, '1, "ENABLE after reset");
    reg_expect(REG_STATUS, 32'h0, '1, "STATUS after reset");
    reg_expect(REG_CONTROL, 32'h0, '1, "CONTROL");

    // one local message per engine
    for (int h = 0; h < ENGINES; h++) begin
      send(h % 2, new_message(new_line((h + 3) % ENGINES), h), 0);
    end
    wait_done(500, "local messages");

    // a line held at one engine takes messages from other homes
    engines_set(100, 20, 30);
    for (int k = 0; k < ENGINES; k++) begin
      line = new_line(k);
      send(0, new_message(line, k), 0);
      send(1, new_message(line, (k + 3) % ENGINES), cycle + 4 + k);
    end

    // back to back on one line and one channel
    line = new_line(5);
    for (int j = 0; j < 6; j++) begin
      send(0, new_message(line, j), 0);
    end
    wait_done(2000, "held lines");
    engines_set(100, 1, 4);
    check_counters("smoke");
  endtask

  task automatic test_latency();
    int worst;
    int id;
    int latency;
    worst = 0;
    engines_set(100, 1, 1);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int h = 0; h < ENGINES; h++) begin
        id = new_message(new_line((h + 3 * c) % ENGINES), h);
        send(c, id, 0);
        wait_done(200, "latency sample");
        wait_cycles(12);
        if (!model.messages[id].offered) begin
          fail($sformatf("latency sample id %0d was never offered", id));
        end else begin
          latency = int'(model.messages[id].offer_edge - model.messages[id].accept_edge) - 2;
          if (model.messages[id].credit_edge != model.messages[id].accept_edge + 1) begin
            fail($sformatf("channel %0d: credit for a message accepted at edge %0d came at edge %0d in an empty block",
                           c, model.messages[id].accept_edge, model.messages[id].credit_edge));
          end
          if (latency > worst) begin
            worst = latency;
          end
          if (latency != QUEUE_LATENCY) begin
            fail($sformatf("channel %0d, home %0d: queue latency %0d cycles, the pipeline gives %0d", c, h, latency, QUEUE_LATENCY));
          end
        end
      end
    end
    if (worst > QUEUE_LATENCY_LIMIT) begin
      fail($sformatf("queue latency %0d cycles, the limit is %0d", worst, QUEUE_LATENCY_LIMIT));
    end
    $display("FIGURE queue_latency_cycles %0d", worst);
    latency_pairs("reset seed");

    // the bank term of the seed takes every value, so that each bank in turn is bank 0 before the seed
    for (int s = 1; s < ENGINES; s++) begin
      logic [31:0] value;
      value = {20'(32'h9E3B5 * s), 12'h000};
      value[11:9] = 3'(s) ^ bank_of(40'h0, value);
      if (bank_of(40'h0, value) != 3'(s)) begin
        fail($sformatf("seed %h has bank term %0d, not %0d", value, bank_of(40'h0, value), s));
      end
      write_seed(value);
      wait_applied(50);
      latency_pairs($sformatf("seed %h", value));
    end
    bist_after_traffic();
  endtask

  // BIST on every partition, with the SRAM faults of the run if it has them.
  // A failed run must still end, clear and give dispatch back.
  task automatic bist_after_traffic();
    logic [31:0] data;
    reg_access(REG_CONTROL, 1, 32'h1, 3'd2, 0, data);
    wait_bist("BIST after traffic");
    reg_access(REG_CONTROL, 1, 32'h2, 3'd2, 0, data);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_FF0E, "STATUS after the BIST result is cleared");
    for (int h = 0; h < ENGINES; h++) begin
      send(h % 2, new_message(new_line(h), h), 0);
    end
    wait_done(400, "messages after BIST");
  endtask

  // both channels in one cycle into one bank, then into one home, with room for both
  task automatic latency_pairs(string what);
    for (int k = 0; k < 2 * ENGINES; k++) begin
      int pair [CHANNELS];
      int bank;
      int home;
      bank = k % ENGINES;
      home = (k + 1 + $urandom_range(ENGINES - 2)) % ENGINES;
      if (k < ENGINES) begin
        pair[0] = new_message(new_line(bank), home);
        pair[1] = new_message(new_line(bank), (home + 1 + $urandom_range(ENGINES - 2)) % ENGINES);
      end else begin
        pair[0] = new_message(new_line(bank), home);
        pair[1] = new_message(new_line((bank + 1 + $urandom_range(ENGINES - 2)) % ENGINES), home);
      end
      send(0, pair[0], cycle + 2);
      send(1, pair[1], cycle + 2);
      wait_done(200, "latency pair");
      wait_cycles(12);
      foreach (pair[c]) begin
        ahs_tb_message m;
        m = model.messages[pair[c]];
        if (m.accept_edge != model.messages[pair[0]].accept_edge || m.credit_edge != m.accept_edge + 1) begin
          fail($sformatf("%s, channel %0d: a message %s (%0d), accepted at edge %0d with room in an empty block, got its credit at edge %0d",
                         what, c, k < ENGINES ? "sharing its bank" : "sharing its home", k % ENGINES, m.accept_edge, m.credit_edge));
        end
      end
    end
  endtask

  // every line is owned by the home of its first message, and later messages come
  // from other homes, so each one migrates and waits behind the one before it
  task automatic virus_stream(string what, output int first_id, output int last_id);
    logic [39:0] lines [ENGINES][16];
    int owner [ENGINES][16];
    engines_set(100, VIRUS_DELAY, VIRUS_DELAY);
    mesh_noise = 1;
    for (int b = 0; b < ENGINES; b++) begin
      for (int j = 0; j < 16; j++) begin
        lines[b][j] = new_line(b);
        owner[b][j] = (b + j) % ENGINES;
      end
    end
    first_id = -1;
    last_id = -1;
    for (int r = 0; r <= VIRUS_ROUNDS; r++) begin
      for (int k = 0; k < 64; k++) begin
        int b0;
        int j0;
        int b1;
        int j1;
        int id0;
        int id1;
        b0 = k % ENGINES;
        j0 = (k / ENGINES) % 8;
        b1 = (k + 4) % ENGINES;
        j1 = 8 + (k / ENGINES) % 8;
        id0 = new_message(lines[b0][j0], r == 0 ? owner[b0][j0] : other_home(owner[b0][j0]));
        id1 = new_message(lines[b1][j1], r == 0 ? owner[b1][j1] : other_home(owner[b1][j1]));
        send(0, id0, 0);
        send(1, id1, 0);
        if (r == 1 && k == 0) begin
          first_id = id0;
        end
        last_id = id1;
      end
    end
    wait_issued(4000, what);
  endtask

  function automatic int stream_rate(int first_id, int last_id);
    longint span;
    span = model.messages[last_id].accept_edge - model.messages[first_id].accept_edge + 1;
    return $rtoi(100.0 * real'(last_id - first_id + 1) / real'(span) + 0.5);
  endfunction

  task automatic test_virus();
    int first_id;
    int last_id;
    int count;
    int waited;
    int rate;
    longint from_edge;
    longint to_edge;
    virus_stream("virus", first_id, last_id);

    from_edge = model.messages[first_id].accept_edge;
    to_edge = model.messages[last_id].accept_edge;
    count = last_id - first_id + 1;
    waited = 0;
    for (int id = first_id; id <= last_id; id++) begin
      if (model.messages[id].offer_edge - model.messages[id].accept_edge > QUEUE_LATENCY + 2) begin
        waited++;
      end
    end
    rate = stream_rate(first_id, last_id);
    $display("virus: %0d messages accepted from edge %0d to %0d, %0d of them waited behind their line", count, from_edge, to_edge, waited);
    $display("FIGURE virus_from_ns %0d", edge_ns(from_edge));
    $display("FIGURE virus_to_ns %0d", edge_ns(to_edge));
    $display("FIGURE msgs_per_100_cycles %0d", rate);
    if (rate < 200) begin
      fail($sformatf("virus: %0d messages per 100 cycles, two per cycle are required", rate));
    end
    wait_done(4000, "virus drain");
    count = 0;
    for (int h = 0; h < ENGINES; h++) begin
      count += model.migrations[h];
    end
    $display("virus: %0d messages migrated", count);
    check_counters("virus");
  endtask

  // the virus stream with the mesh stop spending each credit as late as the
  // interface allows, which must still keep both channels full
  task automatic test_mesh_turn();
    int first_id;
    int last_id;
    int rate;
    if (!$value$plusargs("mesh_turn=%d", mesh_turn)) begin
      mesh_turn = MESH_TURN_LIMIT;
    end
    virus_stream("mesh_turn", first_id, last_id);
    rate = stream_rate(first_id, last_id);
    $display("mesh_turn: rate %0d per 100 cycles at a turnaround of %0d cycles, edges %0d to %0d",
             rate, mesh_turn, model.messages[first_id].accept_edge, model.messages[last_id].accept_edge);
    if (rate < 200) begin
      fail($sformatf("mesh_turn: %0d messages per 100 cycles at a turnaround of %0d cycles, two per cycle are required", rate, mesh_turn));
    end
    wait_done(4000, "mesh_turn drain");
    check_counters("mesh_turn");
  endtask

  task automatic test_random();
    longint from_edge;
    int from_count;
    int rate;
    mesh_noise = 1;

    // new lines at full load, fast engines
    engines_set(100, 1, 6);
    fill_pool(40, -1);
    from_count = model.accepted_count;
    from_edge = cycle;
    push_random(1000, 100, 75, pool.size());
    wait_issued(6000, "random lines");
    rate = $rtoi(100.0 * real'(model.accepted_count - from_count) / real'(cycle - from_edge) + 0.5);
    $display("random lines: %0d messages per 100 cycles", rate);
    check_counters("random lines");

    // busy lines, back-pressure and long completions
    for (int e = 0; e < ENGINES; e++) begin
      ready_percent[e] = 40 + $urandom_range(60);
      delay_min[e] = 1;
      delay_max[e] = 4 + $urandom_range(40);
    end
    push_random(1200, 80, 10, pool.size());
    wait_issued(12000, "busy lines");
    engines_set(100, 1, 4);
    check_counters("busy lines");
  endtask

  task automatic test_hazard();
    logic [39:0] line;
    logic [39:0] other;
    logic [39:0] sweep [$];
    int home;
    int m;
    int n;
    int p;
    longint target;

    // same home on both channels in one cycle, different banks
    engines_set(100, 1, 3);
    fill_pool(16, -1);
    for (int t = 0; t < 300; t++) begin
      home = $urandom_range(ENGINES - 1);
      line = pool[$urandom_range(15)];
      other = pool[$urandom_range(15)];
      while (bank_of(other, gen_seed) == bank_of(line, gen_seed)) begin
        other = pool[$urandom_range(15)];
      end
      send(0, new_message(line, home), 0);
      send(1, new_message(other, home), 0);
    end
    wait_issued(4000, "same-home pairs");

    // one line on both channels in one cycle and back to back
    for (int t = 0; t < 120; t++) begin
      line = pool[(t / 6) % 4];
      send(0, new_message(line, $urandom_range(ENGINES - 1)), 0);
      send(1, new_message(line, $urandom_range(ENGINES - 1)), 0);
    end
    wait_done(6000, "same-line streams");
    check_counters("same-line and same-home");

    // a lookup and a release of one entry near the same cycle, swept over the offset
    for (int d = -5; d <= 5; d++) begin
      int k;
      k = d + 5;
      line = new_line(k % ENGINES);
      sweep.push_back(line);
      for (int e = 0; e < ENGINES; e++) begin
        hold_completions[e] = 1;
      end
      m = new_message(line, k % ENGINES);
      send(0, m, 0);
      wait_issue_of(m, 100);
      target = cycle + 8;
      n = new_message(line, (k + 1) % ENGINES);
      p = new_message(line, (k + 2) % ENGINES);
      send(0, n, target);
      send(0, p, target + 1);
      complete_at(m, target + 1 + d);
      wait_cycles(40);
      release_held(1, 3);
      wait_done(400, "release sweep");
      $display("release offset %0d: the second message went to engine %0d (first at %0d)", d, model.messages[n].engine, model.messages[m].engine);
    end

    // every swept line must be free again
    wait_cycles(20);
    foreach (sweep[k]) begin
      send(k % 2, new_message(sweep[k], (k + 5) % ENGINES), 0);
    end
    wait_done(400, "sweep probes");
    check_counters("release sweep");

    // one home at a time, at twice the rate its crossbar output takes
    for (int h = 0; h < ENGINES; h++) begin
      wait_done(400, "before age order");
      wait_cycles(10);
      age_order(h, 96, 100);
      wait_cycles(10);
      age_order(h, 200, 25);
      for (int k = 0; k < 4; k++) begin
        wait_cycles(10);
        age_fill(h, k[0], k[1]);
      end
    end
    engines_set(100, 1, 3);
    check_counters("age order");

    result_lanes(30);
    check_counters("result lanes");
  endtask

  // A bank that still holds lookups from the cycle before delays a message by
  // one or two cycles, and the next messages of the same home, each sent a
  // cycle later to an idle bank, are looked up in that same cycle. Two or
  // three banks then answer one home in one cycle, each on its own lane.
  task automatic result_lanes(int count);
    int ids [$];
    int members [$];
    int sizes [$];
    int used [$];
    longint lookup [int];
    longint start;
    int first;
    int checked;
    engines_set(100, 1, 3);
    wait_done(400, "before result lanes");
    wait_cycles(10);
    start = cycle + 2;
    for (int k = 0; k < count; k++) begin
      int banks [3];
      int home;
      int picked;
      picked = 0;
      while (picked < 3) begin
        int bank;
        bit taken;
        bank = $urandom_range(ENGINES - 1);
        taken = 0;
        foreach (used[j]) begin
          taken |= used[j] == bank;
        end
        for (int j = 0; j < picked; j++) begin
          taken |= banks[j] == bank;
        end
        if (!taken) begin
          banks[picked] = bank;
          picked++;
        end
      end
      used = '{banks[0], banks[1], banks[2]};
      home = $urandom_range(ENGINES - 1);
      case (k % 3)
        // channel 0 waits behind a pair in its bank
        0: begin
          void'(result_send(ids, 0, new_line(banks[0]), -1, start));
          void'(result_send(ids, 1, new_line(banks[0]), -1, start));
          members.push_back(result_send(ids, 0, new_line(banks[0]), home, start + 1));
          members.push_back(result_send(ids, 0, new_line(banks[1]), home, start + 2));
          sizes.push_back(2);
          start += 3;
        end
        // channel 1 is looked up after channel 0 in one bank
        1: begin
          void'(result_send(ids, 0, new_line(banks[0]), -1, start));
          members.push_back(result_send(ids, 1, new_line(banks[0]), home, start));
          members.push_back(result_send(ids, 1, new_line(banks[1]), home, start + 1));
          sizes.push_back(2);
          start += 3;
        end
        // three banks answer in one cycle
        default: begin
          void'(result_send(ids, 0, new_line(banks[0]), -1, start));
          void'(result_send(ids, 1, new_line(banks[0]), -1, start));
          void'(result_send(ids, 0, new_line(banks[0]), -1, start + 1));
          members.push_back(result_send(ids, 1, new_line(banks[0]), home, start + 1));
          void'(result_send(ids, 0, new_line(banks[1]), -1, start + 2));
          members.push_back(result_send(ids, 1, new_line(banks[1]), home, start + 2));
          members.push_back(result_send(ids, 1, new_line(banks[2]), home, start + 3));
          sizes.push_back(3);
          start += 4;
        end
      endcase
    end
    wait_done(2000, "result lanes");

    // every group was dispatched at once and looked up in one cycle
    lookup_edges(ids, lookup);
    foreach (ids[k]) begin
      ahs_tb_message m;
      m = model.messages[ids[k]];
      if (m.credit_edge != m.accept_edge + 1) begin
        fail($sformatf("result lanes: id %0d accepted at edge %0d in a block with room was dispatched at edge %0d",
                       m.id, m.accept_edge, m.credit_edge));
      end
    end
    first = 0;
    checked = 0;
    foreach (sizes[g]) begin
      for (int j = 1; j < sizes[g]; j++) begin
        if (lookup[members[first + j]] / ENGINES != lookup[members[first]] / ENGINES) begin
          fail($sformatf("result lanes: group %0d was not looked up in one cycle (ids %0d and %0d at edges %0d and %0d)", g,
                         members[first], members[first + j], lookup[members[first]] / ENGINES, lookup[members[first + j]] / ENGINES));
        end
      end
      checked += sizes[g];
      first += sizes[g];
    end
    for (int h = 0; h < ENGINES; h++) begin
      int own [$];
      foreach (ids[k]) begin
        if (home_of(model.messages[ids[k]].msg, gen_seed, gen_mask) == 3'(h)) begin
          own.push_back(ids[k]);
        end
      end
      check_home_order(h, own, lookup);
    end
    $display("result lanes: %0d groups, %0d results that shared a cycle at one home", sizes.size(), checked);
    check_drain("result lanes", 200);
  endtask

  function automatic int result_send(ref int ids [$], input int channel, input logic [39:0] line, input int home, input longint edge_number);
    ids.push_back(new_message(line, home));
    send(channel, ids[$], edge_number);
    return ids[$];
  endfunction

  // a seed write waits until every credit is home, so its end shows that the block is empty
  task automatic check_drain(string what, int limit);
    logic [31:0] status;
    longint start;
    write_seed(gen_seed);
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[0]) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: the drain after a seed write had not ended after %0d cycles", what, cycle - start));
        return;
      end
      wait_cycles(10);
    end
    model.image_applied(cycle);
  endtask

  task automatic hot_phase(string what, int bank, int home);
    int base [CHANNELS];
    int taken [CHANNELS];
    int first_id;
    int worst;
    int count;
    engines_set(100, 1, 2);
    fill_pool(48, bank);
    first_id = model.messages.size();
    for (int t = 0; t < 300; t++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        send(c, new_message(pool[(2 * t + c) % 48], home), 0);
      end
    end
    base[0] = mesh_accepted[0];
    base[1] = mesh_accepted[1];
    count = 0;
    while (mesh_ids[0].size() > 0 && mesh_ids[1].size() > 0 && count < 4000) begin
      @(negedge core_clk);
      count++;
    end
    taken[0] = mesh_accepted[0] - base[0];
    taken[1] = mesh_accepted[1] - base[1];
    $display("%s: channel 0 took %0d and channel 1 took %0d messages while both had more", what, taken[0], taken[1]);
    for (int c = 0; c < CHANNELS; c++) begin
      if (taken[c] * 10 < (taken[0] + taken[1]) * 4) begin
        fail($sformatf("%s: channel %0d got %0d of %0d messages", what, c, taken[c], taken[0] + taken[1]));
      end
    end
    wait_done(4000, what);
    check_alternation(what, first_id);
    worst = 0;
    for (int id = first_id; id < model.messages.size(); id++) begin
      if (model.messages[id].channel == 1 && model.messages[id].offer_edge - model.messages[id].accept_edge > worst) begin
        worst = int'(model.messages[id].offer_edge - model.messages[id].accept_edge);
      end
    end
    $display("%s: longest channel 1 wait from acceptance to issue %0d cycles", what, worst);
    if (worst > HOT_WAIT_LIMIT) begin
      fail($sformatf("%s: a channel 1 message waited %0d cycles, the bound is %0d", what, worst, HOT_WAIT_LIMIT));
    end
  endtask

  // While both channels wait for one bank or home, the loser of a conflict wins
  // the next one, so neither channel dispatches twice while the other waits.
  function automatic void check_alternation(string what, int first_id);
    int order [$];
    int conflicts;
    for (int id = first_id; id < model.messages.size(); id++) begin
      if (model.messages[id].dispatched && model.messages[id].dispatch_exact) begin
        order.push_back(id);
      end
    end
    order.sort() with (model.messages[item].credit_edge * 2 + model.messages[item].channel);
    conflicts = 0;
    for (int k = 1; k < order.size(); k++) begin
      ahs_tb_message previous;
      ahs_tb_message current;
      previous = model.messages[order[k - 1]];
      current = model.messages[order[k]];
      if (previous.channel == current.channel && previous.credit_edge != current.credit_edge) begin
        for (int id = first_id; id < model.messages.size(); id++) begin
          ahs_tb_message other;
          other = model.messages[id];
          if (other.channel != current.channel && other.accept_edge < previous.credit_edge && other.dispatched &&
              other.credit_edge > current.credit_edge) begin
            conflicts++;
            if (conflicts == 1) begin
              fail($sformatf("%s: channel %0d dispatched at edges %0d and %0d while channel %0d waited with id %0d from edge %0d",
                             what, current.channel, previous.credit_edge, current.credit_edge, other.channel, id, other.accept_edge));
            end
            break;
          end
        end
      end
    end
  endfunction

  // Every engine holds its issue port while its queue fills with chains on
  // two lines of one bank, and then all engines take and complete messages at
  // full rate from the same cycle on, so that up to eight releases and eight
  // freed entries reach the bank in one cycle. Two more lines per engine
  // follow. Once they have taken the bank's last entries no credit is left
  // for any lookup of that bank, so the rest wait at the input for the burst.
  task automatic release_burst(int bank, int depth, int late_depth);
    localparam int LINES = 4;
    logic [39:0] lines [ENGINES][LINES];
    int table_ids [$];
    int late_ids [$];
    bit late_lines [logic [39:0]];
    int count;
    bit waiting;
    engines_set(100, 1, 1);
    for (int e = 0; e < ENGINES; e++) begin
      ready_hold[e] = 1;
      for (int k = 0; k < LINES; k++) begin
        lines[e][k] = new_line(bank);
      end
    end
    for (int j = 0; j < depth; j++) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int k = 0; k < 2; k++) begin
          table_ids.push_back(new_message(lines[e][k], e));
          send((e + j + k) % 2, table_ids[$], 0);
        end
      end
    end
    for (int k = 2; k < LINES; k++) begin
      for (int j = 0; j < late_depth; j++) begin
        for (int e = 0; e < ENGINES; e++) begin
          late_ids.push_back(new_message(lines[e][k], e));
          send((e + j) % 2, late_ids[$], 0);
        end
      end
    end

    // the table lines pass, and the late ones stop once the entries are gone
    count = 0;
    waiting = 1;
    while (waiting) begin
      @(negedge core_clk);
      count++;
      waiting = 0;
      foreach (table_ids[k]) begin
        waiting |= !model.messages[table_ids[k]].dispatched;
      end
      if (count > 4 * depth * ENGINES) begin
        fail($sformatf("release burst: messages on the first %0d lines of bank %0d not dispatched after %0d cycles", 2 * ENGINES, bank, count));
        break;
      end
    end
    wait_cycles(40);
    count = 0;
    foreach (late_ids[k]) begin
      if (model.messages[late_ids[k]].dispatched) begin
        late_lines[line_of(model.messages[late_ids[k]].msg)] = 1;
        count++;
      end
    end
    $display("release burst: %0d messages on %0d further lines were dispatched while the engines held", count, late_lines.num());
    if (late_lines.num() + 2 * ENGINES > ENTRIES) begin
      fail($sformatf("release burst: %0d lines of bank %0d are in flight, it has %0d entries", late_lines.num() + 2 * ENGINES, bank, ENTRIES));
    end
    if (count == late_ids.size()) begin
      fail("release burst: no message waited at the input with the bank's entries taken");
    end

    // every engine from the same cycle on
    cpl_width = '{default: 0};
    @(negedge core_clk);
    for (int e = 0; e < ENGINES; e++) begin
      ready_hold[e] = 0;
    end
    wait_done(16 * (depth + late_depth) * 2, "release burst");
    $display("release burst: %0d cycles with eight completions, %0d with five to seven", cpl_width[8],
             cpl_width[5] + cpl_width[6] + cpl_width[7]);
    if (cpl_width[8] == 0) begin
      fail("release burst: the engines never completed eight messages in one cycle");
    end
    check_drain("release burst", 100);

    // every line is free again and goes to the home of its next message
    for (int e = 0; e < ENGINES; e++) begin
      for (int k = 0; k < LINES; k++) begin
        send((e + k) % 2, new_message(lines[e][k], (e + 1 + k) % ENGINES), 0);
      end
    end
    wait_done(400, "release burst probes");
  endtask

  task automatic test_hotbank();
    hot_phase("hot bank", 3, -1);
    hot_phase("hot home", -1, 5);
    check_counters("hot bank and home");
    release_burst(0, 56, 6);
    check_counters("release burst");
    for (int h = 0; h < ENGINES / 2; h++) begin
      age_sweep(h);
    end
    check_counters("age sweep");
  endtask

  // ids of the messages that an engine holds without completing them
  function automatic void held_ids(int e, ref int ids [$]);
    ids.delete();
    foreach (due_edge[e][k]) begin
      if (due_edge[e][k] == NEVER) begin
        ids.push_back(due_id[e][k]);
      end
    end
  endfunction

  // one completion of a held message, which returns one entry of the engine's queue
  task automatic release_one(int e);
    int ids [$];
    held_ids(e, ids);
    if (ids.size() == 0) begin
      fail($sformatf("age sweep: engine %0d holds no message", e));
      return;
    end
    complete_at(ids[0], cycle + 1);
  endtask

  // Every pair of slots i < j of one home becomes ready in one cycle, the lower
  // slot with the lower bank, while the home's own queue is full, and the pair
  // must then leave in bank order. The queues of the home and of a second owner
  // are kept full by held chains. Messages for the second owner fill the slots
  // below j, and the oldest of them leaves for each pair, so that the two
  // lowest free slots are i and j when the pair is dispatched.
  task automatic age_sweep(int home);
    localparam int CHAINS = 4;
    logic [39:0] own_lines [CHAINS];
    logic [39:0] other_lines [CHAINS];
    int other;
    int step;
    int checked;
    int ids [$];
    other = (home + ENGINES / 2) % ENGINES;
    watchdog_cycles = cycle + 30000;
    engines_set(100, 1, 2);
    hold_lines.delete();
    for (int k = 0; k < CHAINS; k++) begin
      own_lines[k] = new_line(k);
      other_lines[k] = new_line(k + CHAINS);
      hold_lines[own_lines[k]] = 1;
      hold_lines[other_lines[k]] = 1;
    end
    for (int k = 0; k < QUEUE; k++) begin
      send(0, new_message(own_lines[k % CHAINS], home), 0);
      send(1, new_message(other_lines[k % CHAINS], other), 0);
    end
    wait_dispatched(2000, "age sweep fill");
    wait_cycles(30);

    step = 0;
    checked = 0;
    send(0, new_message(other_lines[step % CHAINS], home), 0);
    wait_cycles(6);
    for (int j = 1; j < SLOTS; j++) begin
      for (int i = 0; i < j; i++) begin
        int low;
        int high;
        int a;
        int b;
        release_one(other);
        wait_cycles(20);
        low = $urandom_range(ENGINES - 2);
        high = low + 1 + $urandom_range(ENGINES - 2 - low);
        a = new_message(new_line(low), home);
        b = new_message(new_line(high), home);
        send(0, a, cycle + 2);
        send(1, b, cycle + 2);
        wait_cycles(14);
        held_ids(home, ids);
        if (ids.size() < 2) begin
          fail($sformatf("age sweep: engine %0d holds %0d messages", home, ids.size()));
        end else begin
          complete_at(ids[0], cycle + 1);
          complete_at(ids[1], cycle + 2);
        end
        wait_issue_of(a, 80);
        wait_issue_of(b, 80);
        if (model.messages[a].credit_edge != model.messages[b].credit_edge) begin
          fail($sformatf("age sweep: the pair of home %0d was dispatched at edges %0d and %0d", home,
                         model.messages[a].credit_edge, model.messages[b].credit_edge));
        end else if (model.messages[a].engine != home || model.messages[b].engine != home
                     || model.messages[a].issue_edge >= model.messages[b].issue_edge) begin
          fail($sformatf("age sweep, home %0d, pair %0d: id %0d (bank %0d) issued at engine %0d edge %0d, id %0d (bank %0d) at engine %0d edge %0d, expected the lower bank first",
                         home, step, a, low, model.messages[a].engine, model.messages[a].issue_edge,
                         b, high, model.messages[b].engine, model.messages[b].issue_edge));
        end else begin
          checked++;
        end
        step++;
        wait_cycles(4);

        // slot i for the second owner again, and the home's queue full again
        send(0, new_message(other_lines[step % CHAINS], home), 0);
        send(1, new_message(own_lines[step % CHAINS], home), 0);
        send(0, new_message(own_lines[(step + 1) % CHAINS], home), 0);
        wait_cycles(j == SLOTS - 1 ? 20 : 4);
      end
      wait_cycles(16);
      send(0, new_message(other_lines[(step + j) % CHAINS], home), 0);
      wait_cycles(6);
    end
    $display("age sweep, home %0d: %0d slot pairs issued in bank order", home, checked);

    hold_lines.delete();
    release_held(1, 2);
    wait_done(4000, "age sweep drain");
  endtask

  // waits until every message given to the mesh stop has been dispatched
  task automatic wait_dispatched(int limit, string what);
    int count;
    count = 0;
    while (queued() > 0 || model.undispatched[0].size() > 0 || model.undispatched[1].size() > 0) begin
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: %0d messages queued at the mesh and %0d and %0d not dispatched after %0d cycles",
                       what, queued(), model.undispatched[0].size(), model.undispatched[1].size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_bad_completions(int limit);
    int count;
    bit busy;
    count = 0;
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int e = 0; e < ENGINES; e++) begin
        busy |= bad_tags[e].size() > 0 || cpl_holding[e];
      end
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        fail($sformatf("bad completions still waiting after %0d cycles", limit));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // Each bank looks up one message per cycle, in dispatch order with channel 0
  // first, so the bench knows every lookup cycle from the credit pulses. The
  // edge that registers a result goes into lookup[id] as edge * ENGINES + bank.
  function automatic void lookup_edges(int ids [$], ref longint lookup [int]);
    int order [$];
    longint bank_next [ENGINES];
    order = ids;
    order.sort() with (model.messages[item].credit_edge * 2 + model.messages[item].channel);
    bank_next = '{default: 0};
    foreach (order[k]) begin
      ahs_tb_message m;
      int bank;
      longint edge_number;
      m = model.messages[order[k]];
      if (!m.dispatch_exact) begin
        fail($sformatf("lookup order: id %0d was dispatched before the initial credits were back", m.id));
      end
      bank = bank_of(line_of(m.msg), gen_seed);
      edge_number = m.credit_edge + 3;
      if (bank_next[bank] > edge_number) begin
        edge_number = bank_next[bank];
      end
      bank_next[bank] = edge_number + 1;
      lookup[m.id] = edge_number * ENGINES + bank;
    end
  endfunction

  // A home sends its ready slots to the crossbar oldest first, and slots that
  // became ready in one cycle lower bank first. On fresh lines the home is the
  // owner, and its engine must issue them in lookup order.
  function automatic void check_home_order(int home, int ids [$], ref longint lookup [int]);
    int expected [$];
    int actual [$];
    expected = ids;
    expected.sort() with (lookup[item]);
    actual = ids;
    actual.sort() with (model.messages[item].issue_edge);
    foreach (actual[k]) begin
      if (model.messages[actual[k]].engine != home) begin
        fail($sformatf("age order: id %0d on a fresh line of home %0d was issued at engine %0d", actual[k], home, model.messages[actual[k]].engine));
        return;
      end
      if (actual[k] != expected[k]) begin
        fail($sformatf("age order at home %0d: message %0d issued was id %0d (bank %0d, lookup edge %0d), expected id %0d (bank %0d, lookup edge %0d)",
                       home, k, actual[k], lookup[actual[k]] % ENGINES, lookup[actual[k]] / ENGINES,
                       expected[k], lookup[expected[k]] % ENGINES, lookup[expected[k]] / ENGINES));
        return;
      end
    end
  endfunction

  function automatic void check_age(int home, int ids [$]);
    longint lookup [int];
    lookup_edges(ids, lookup);
    check_home_order(home, ids, lookup);
  endfunction

  // Bursts on both channels and gaps leave the home's slots free in varied
  // patterns, so that many pairs of slots become ready in one cycle. A slow
  // engine fills its queue, and the home's slots then wait for queue space and
  // come free one or two at a time.
  task automatic age_order(int home, int count, int percent);
    int ids [$];
    longint start;
    int burst;
    engines_set(100, 1, 3);
    ready_percent[home] = percent;
    delay_max[home] = percent < 100 ? 12 : 3;
    start = cycle + 2;
    burst = 0;
    while (ids.size() < count) begin
      if (burst == 0) begin
        start += $urandom_range(12);
        burst = 1 + $urandom_range(10);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if ($urandom_range(99) < 80) begin
          ids.push_back(new_message(new_line(-1), home));
          send(c, ids[$], start);
        end
      end
      start++;
      burst--;
    end
    wait_done(8000, "age order");
    check_age(home, ids);
  endtask

  // The home's own queue is filled first, so that pairs sent together wait in
  // neighbouring slots, and leave them oldest first when the engine resumes.
  // One message ahead of the pairs moves them by one slot, and channel 0 takes
  // the lower or the higher bank of each pair.
  task automatic age_fill(int home, bit shift, bit low_first);
    logic [39:0] lines [16];
    int ids [$];
    longint start;
    engines_set(100, 1, 3);
    ready_hold[home] = 1;
    for (int k = 0; k < 16; k++) begin
      lines[k] = new_line(k % ENGINES);
    end
    for (int k = 0; k < QUEUE; k++) begin
      send(k % 2, new_message(lines[k % 16], home), 0);
    end
    wait_dispatched(2000, "age fill");
    wait_cycles(20);
    if (shift) begin
      ids.push_back(new_message(new_line(-1), home));
      send(0, ids[$], 0);
      wait_dispatched(100, "age fill");
    end
    start = cycle + 2;
    while (ids.size() + 2 <= SLOTS) begin
      int low;
      int high;
      low = $urandom_range(ENGINES - 2);
      high = low + 1 + $urandom_range(ENGINES - 2 - low);
      ids.push_back(new_message(new_line(low_first ? low : high), home));
      send(0, ids[$], start);
      ids.push_back(new_message(new_line(low_first ? high : low), home));
      send(1, ids[$], start);
      start += 2;
    end
    wait_dispatched(200, "age fill");
    wait_cycles(20);
    ready_hold[home] = 0;
    wait_done(2000, "age fill");
    check_age(home, ids);
  endtask

  // Every bank is filled to its last entry with lines held at their engines. A
  // second message of each line, from another home, must hit its entry and wait
  // behind the first at the owner. Once the lines have drained, a third message
  // finds each line free and allocates it at its own home.
  task automatic table_fill();
    logic [39:0] line [ENGINES][ENTRIES];
    int owner [ENGINES][ENTRIES];
    int first_id [ENGINES][ENTRIES];
    int second_id [ENGINES][ENTRIES];
    int early;
    engines_set(100, 1, 3);
    for (int e = 0; e < ENGINES; e++) begin
      hold_completions[e] = 1;
    end
    for (int k = 0; k < ENTRIES; k++) begin
      for (int b = 0; b < ENGINES; b++) begin
        line[b][k] = new_line(b);
        owner[b][k] = $urandom_range(ENGINES - 1);
        first_id[b][k] = new_message(line[b][k], owner[b][k]);
        send((k * ENGINES + b) % 2, first_id[b][k], 0);
      end
    end
    wait_issued(3000, "table fill");

    // one entry per bank comes free, and every other line is looked up again
    for (int b = 0; b < ENGINES; b++) begin
      complete_at(first_id[b][0], cycle + 1);
    end
    wait_cycles(20);
    for (int k = 1; k < ENTRIES; k++) begin
      for (int b = 0; b < ENGINES; b++) begin
        second_id[b][k] = new_message(line[b][k], other_home(owner[b][k]));
        send((k + b) % 2, second_id[b][k], 0);
      end
    end
    wait_dispatched(4000, "table hits");
    wait_cycles(60);
    early = 0;
    for (int k = 1; k < ENTRIES; k++) begin
      for (int b = 0; b < ENGINES; b++) begin
        early += model.messages[second_id[b][k]].issued;
      end
    end
    if (early != 0) begin
      fail($sformatf("table fill: %0d messages issued while an earlier message of their line was held", early));
    end
    release_held(1, 4);
    wait_done(6000, "table hits drain");

    // every line is free again
    wait_cycles(RELEASE_AFTER_CPL + 4);
    for (int k = 0; k < ENTRIES; k++) begin
      for (int b = 0; b < ENGINES; b++) begin
        send((k + b + 1) % 2, new_message(line[b][k], other_home(owner[b][k])), 0);
      end
    end
    wait_done(4000, "table refill");
    check_counters("table fill");
  endtask

  // Pairs on one line, where the second message hits the entry of the first,
  // return the hit's entry credit, so a drain still ends after many of them.
  // With every entry of one bank held, a message on a new line of that bank
  // waits at the input, and its channel behind it, until an entry is freed.
  task automatic entry_credits(int bank);
    logic [39:0] line;
    logic [39:0] held [ENTRIES];
    int first [ENTRIES];
    int blocked;
    int behind;
    int passing;
    int count;
    longint start;

    // pairs on both channels in one cycle, back to back on one channel, and a few cycles apart
    engines_set(100, 1, 6);
    start = cycle + 2;
    for (int t = 0; t < 3 * ENTRIES; t++) begin
      line = new_line(t % 4 == 3 ? -1 : bank);
      case (t % 3)
        0: begin
          send(0, new_message(line, -1), start);
          send(1, new_message(line, -1), start);
        end
        1: begin
          send(t % 2, new_message(line, -1), start);
          send(t % 2, new_message(line, -1), start + 1);
        end
        default: begin
          send(0, new_message(line, -1), start);
          send(1, new_message(line, -1), start + 1 + $urandom_range(4));
        end
      endcase
      start += 1 + $urandom_range(1);
    end
    wait_done(2000, "entry credits with hits");
    check_drain("entry credits with hits", 100);

    // every entry of the bank held at the engines
    for (int e = 0; e < ENGINES; e++) begin
      hold_completions[e] = 1;
    end
    for (int k = 0; k < ENTRIES; k++) begin
      held[k] = new_line(bank);
      first[k] = new_message(held[k], -1);
      send(k % 2, first[k], 0);
    end
    wait_issued(400, "entry credits, full bank");

    // a new line of that bank, a message behind it on its channel and one beside it on the other
    blocked = new_message(new_line(bank), -1);
    behind = new_message(new_line((bank + 1) % ENGINES), -1);
    passing = new_message(new_line((bank + 2) % ENGINES), -1);
    send(0, blocked, 0);
    send(0, behind, 0);
    send(1, passing, cycle + 4);
    wait_cycles(60);
    if (!model.messages[blocked].accepted || model.messages[blocked].dispatched || model.messages[behind].dispatched) begin
      fail($sformatf("entry credits: with all %0d entries of bank %0d held, a message on a new line (accepted %0d, dispatched %0d) and the one behind it (dispatched %0d) did not wait",
                     ENTRIES, bank, model.messages[blocked].accepted, model.messages[blocked].dispatched, model.messages[behind].dispatched));
    end
    if (!model.messages[passing].issued) begin
      fail("entry credits: a message for another bank on the other channel waited behind the full bank");
    end

    // one line ends, and the waiting message takes its entry
    complete_at(first[$urandom_range(ENTRIES - 1)], cycle + 1);
    count = 0;
    while (!model.messages[blocked].dispatched && count < 40) begin
      @(negedge core_clk);
      count++;
    end
    $display("entry credits: the message on a new line was dispatched %0d cycles after an entry of its bank was released", count);
    if (!model.messages[blocked].dispatched) begin
      fail("entry credits: the waiting message was not dispatched after an entry was freed");
    end
    wait_issue_of(blocked, 40);
    wait_issue_of(behind, 40);
    release_held(1, 4);
    wait_done(400, "entry credits, full bank");
    check_drain("entry credits, full bank", 100);
  endtask

  // An owner whose queue is full holds most of each home's slots, and the
  // homes' messages for other owners must still pass.
  task automatic full_owner();
    localparam int O = 7;
    localparam int HELD = 12;
    logic [39:0] line;
    int ids [$];
    int worst;
    engines_set(100, 1, 3);
    ready_hold[O] = 1;
    line = new_line(-1);
    for (int k = 0; k < QUEUE; k++) begin
      send(k % 2, new_message(line, O), 0);
    end
    wait_dispatched(2000, "full owner");
    wait_cycles(30);
    for (int h = 0; h < ENGINES; h++) begin
      if (h != O) begin
        for (int k = 0; k < HELD; k++) begin
          send((h + k) % 2, new_message(line, h), 0);
        end
      end
    end
    wait_dispatched(2000, "full owner slots");
    wait_cycles(30);
    for (int h = 0; h < ENGINES; h++) begin
      if (h != O) begin
        for (int k = 0; k < SLOTS - HELD; k++) begin
          ids.push_back(new_message(new_line(-1), h));
          send((h + k) % 2, ids[$], 0);
        end
      end
    end
    wait_cycles(200);
    worst = 0;
    foreach (ids[k]) begin
      ahs_tb_message m;
      m = model.messages[ids[k]];
      if (!m.offered) begin
        fail($sformatf("full owner: id %0d of home %0d for a free owner not offered while engine %0d was full", m.id, home_of(m.msg, gen_seed, gen_mask), O));
      end else if (m.offer_edge - m.accept_edge > worst) begin
        worst = int'(m.offer_edge - m.accept_edge);
      end
    end
    $display("full owner: longest wait from acceptance to offer %0d cycles beside a full queue", worst);
    if (worst > FREE_OWNER_WAIT) begin
      fail($sformatf("full owner: a message for a free owner waited %0d cycles beside a full queue, the bound is %0d", worst, FREE_OWNER_WAIT));
    end
    ready_hold[O] = 0;
    wait_done(6000, "full owner drain");
    check_counters("full owner");
  endtask

  // One engine takes every message and completes none, so that its queue ends
  // with 128 messages in service. The next message for it must wait in its
  // home until a completion frees an entry, and then takes that entry's tag.
  task automatic queue_limit();
    localparam int O = 3;
    int ids [$];
    int extra;
    int passing;
    int freed;
    int count;
    longint cpl_edge;
    bit [QUEUE-1:0] tags;
    engines_set(100, 1, 3);
    ready_hold[O] = 1;
    hold_completions[O] = 1;

    // a full queue of ready messages on lines of their own, spread evenly over the banks
    for (int k = 0; k < QUEUE; k++) begin
      ids.push_back(new_message(new_line(k % ENGINES), O));
      send(k % 2, ids[$], 0);
    end
    wait_dispatched(2000, "queue limit");
    wait_cycles(40);
    if (issue_valid[O] !== 1'b1) begin
      fail($sformatf("queue limit: engine %0d has no offer with %0d messages in its queue", O, QUEUE));
    end

    // the engine takes the whole queue at one message per cycle
    count = issue_count[O];
    ready_hold[O] = 0;
    wait_cycles(QUEUE + 2);
    tags = '0;
    foreach (ids[k]) begin
      if (model.messages[ids[k]].issued) begin
        tags[model.messages[ids[k]].tag] = 1'b1;
      end
    end
    $display("queue limit: engine %0d took %0d messages with %0d different tags in %0d cycles", O, issue_count[O] - count, $countones(tags), QUEUE + 2);
    if (issue_count[O] - count != QUEUE || $countones(tags) != QUEUE) begin
      fail($sformatf("queue limit: engine %0d took %0d messages with %0d different tags, expected %0d of each",
                     O, issue_count[O] - count, $countones(tags), QUEUE));
    end

    // 128 in service: a further message for the engine waits, and one for another engine passes it
    extra = new_message(new_line(0), O);
    passing = new_message(new_line(1), (O + 1) % ENGINES);
    send(0, extra, 0);
    send(1, passing, cycle + 2);
    wait_cycles(100);
    if (!model.messages[extra].dispatched || model.messages[extra].offered) begin
      fail($sformatf("queue limit: with %0d messages in service at engine %0d a further one was %s", QUEUE, O,
                     model.messages[extra].offered ? "offered" : "not dispatched"));
    end
    if (issue_valid[O] !== 1'b0) begin
      fail($sformatf("queue limit: engine %0d has an offer with every entry of its queue in service", O));
    end
    if (!model.messages[passing].issued) begin
      fail("queue limit: a message for another engine waited behind the full queue");
    end

    // one completion leaves 127, and the waiting message takes the freed tag
    freed = model.messages[ids[QUEUE / 2]].tag;
    complete_at(ids[QUEUE / 2], cycle + 1);
    count = 0;
    while (!model.messages[ids[QUEUE / 2]].completed && count < 20) begin
      @(negedge core_clk);
      count++;
    end
    cpl_edge = model.line_state(line_of(model.body(ids[QUEUE / 2]))).last_complete;
    wait_issue_of(extra, 40);
    if (model.messages[extra].issued) begin
      $display("queue limit: the waiting message was offered %0d cycles after the completion of tag %0d and took tag %0d",
               model.messages[extra].offer_edge - cpl_edge, freed, model.messages[extra].tag);
      if (model.messages[extra].tag != freed) begin
        fail($sformatf("queue limit: the waiting message took tag %0d, the only free one is %0d", model.messages[extra].tag, freed));
      end
      if (model.messages[extra].offer_edge - cpl_edge > QUEUE_REFILL) begin
        fail($sformatf("queue limit: the waiting message was offered %0d cycles after the completion, the bound is %0d",
                       model.messages[extra].offer_edge - cpl_edge, QUEUE_REFILL));
      end
    end
    release_held(1, 4);
    wait_done(2000, "queue limit drain");
    check_counters("queue limit");
  endtask

  // Every engine holds its issue port while 129 messages of one line fill its
  // queue, so all 128 tags are valid and none is in service, and a completion
  // on each tag is dropped. The chain then issues one message at a time, and
  // once the queue is empty a second completion on each tag is dropped too.
  task automatic queue_chains();
    logic [39:0] line [ENGINES];
    int ids [ENGINES][$];
    bit [QUEUE-1:0] tags;
    engines_set(100, 1, 5);
    for (int e = 0; e < ENGINES; e++) begin
      ready_hold[e] = 1;
      line[e] = new_line(e);
    end
    for (int k = 0; k <= QUEUE; k++) begin
      for (int e = 0; e < ENGINES; e++) begin
        ids[e].push_back(new_message(line[e], e));
        send((k + e) % 2, ids[e][$], 0);
      end
    end
    wait_dispatched(4000, "queue chains");
    wait_cycles(40);
    for (int e = 0; e < ENGINES; e++) begin
      if (issue_valid[e] !== 1'b1) begin
        fail($sformatf("queue chains: engine %0d has no offer with a full queue", e));
      end
      for (int t = 0; t < QUEUE; t++) begin
        bad_tags[e].push_back(t);
      end
    end
    wait_bad_completions(400);

    for (int e = 0; e < ENGINES; e++) begin
      ready_hold[e] = 0;
    end
    wait_done(20000, "queue chains");
    for (int e = 0; e < ENGINES; e++) begin
      tags = '0;
      foreach (ids[e][k]) begin
        tags[model.messages[ids[e][k]].tag] = 1'b1;
      end
      if ($countones(tags) != QUEUE) begin
        fail($sformatf("queue chains: engine %0d used %0d different tags for %0d messages with a full queue", e, $countones(tags), ids[e].size()));
      end
      for (int t = 0; t < QUEUE; t++) begin
        bad_tags[e].push_back(t);
      end
    end
    wait_bad_completions(400);
    check_counters("queue chains");

    // refilled with sixteen lines of eight messages, so that every entry is taken again
    for (int e = 0; e < ENGINES; e++) begin
      logic [39:0] lines [16];
      ready_hold[e] = 1;
      ids[e].delete();
      for (int k = 0; k < 16; k++) begin
        lines[k] = new_line(k % ENGINES);
      end
      for (int k = 0; k < QUEUE; k++) begin
        ids[e].push_back(new_message(lines[$urandom_range(15)], e));
        send((k + e) % 2, ids[e][$], 0);
      end
    end
    wait_dispatched(4000, "queue refill");
    wait_cycles(40);
    engines_set(100, 1, 8);
    wait_done(20000, "queue refill");
    for (int e = 0; e < ENGINES; e++) begin
      tags = '0;
      foreach (ids[e][k]) begin
        tags[model.messages[ids[e][k]].tag] = 1'b1;
      end
      if ($countones(tags) != QUEUE) begin
        fail($sformatf("queue refill: engine %0d used %0d different tags for %0d messages with a full queue", e, $countones(tags), ids[e].size()));
      end
    end
    check_counters("queue refill");
  endtask

  task automatic test_full();
    localparam int F = 2;
    logic [39:0] held [$];
    logic [39:0] line;
    int home;
    int count;
    engines_set(100, 1, 3);
    ready_hold[F] = 1;

    // lines owned by one engine that takes nothing
    for (int k = 0; k < 24; k++) begin
      line = new_line(1 + k % 7);
      held.push_back(line);
      send(k % 2, new_message(line, F), 0);
    end
    wait_cycles(30);

    // local and migrating messages to those lines, and independent ones between them
    for (int t = 0; t < 320; t++) begin
      home = $urandom_range(99) < 30 ? F : other_home(F);
      send(t % 2, new_message(held[$urandom_range(23)], home), 0);
      if (t % 2 == 0) begin
        send((t + 1) % 2, new_message(new_line(1 + $urandom_range(6)), other_home(F)), 0);
      end
    end

    // one bank beyond its entries
    for (int k = 0; k < 40; k++) begin
      send(k % 2, new_message(new_line(0), F), 0);
    end
    wait_cycles(600);
    $display("full: %0d messages wait at the mesh, %0d accepted ones not issued, credits %0d and %0d",
             queued(), model.unissued(), credits[0], credits[1]);
    if (queued() == 0) begin
      fail("full: the block took every message although one engine took none");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (mesh_ids[c].size() > 0 && credits[c] != 0) begin
        fail($sformatf("full: channel %0d has messages waiting and %0d credits", c, credits[c]));
      end
    end

    // one message at a time, so that single queue entries free up
    ready_hold[F] = 0;
    for (int k = 0; k < 40; k++) begin
      ready_allow[F] = 1;
      wait_cycles(10);
    end

    // with many ready messages waiting the port passes one per cycle
    ready_allow[F] = -1;
    ready_percent[F] = 100;
    count = issue_count[F];
    wait_cycles(32);
    $display("full: engine %0d took %0d messages in the 32 cycles after its ready rose", F, issue_count[F] - count);
    if (issue_count[F] - count < 31) begin
      fail($sformatf("full: engine %0d took only %0d messages in 32 cycles with ready high", F, issue_count[F] - count));
    end
    wait_done(20000, "full drain");
    check_counters("full");

    table_fill();
    entry_credits(5);
    check_counters("entry credits");
    full_owner();
    queue_limit();
    for (int h = ENGINES / 2; h < ENGINES; h++) begin
      age_sweep(h);
    end
    check_counters("age sweep");
  endtask

  task automatic test_bad_completion();
    localparam int E = 5;
    logic [39:0] line_a;
    logic [39:0] line_b;
    int m1;
    int m2;
    int m3;
    int m4;
    int first_tag;
    int count;
    engines_set(100, 1, 3);
    hold_completions[E] = 1;
    line_a = new_line(1);
    line_b = new_line(6);
    m1 = new_message(line_a, E);
    m2 = new_message(line_a, E);
    m3 = new_message(line_b, E);
    m4 = new_message(line_b, E);
    send(0, m1, 0);
    send(0, m2, 0);
    send(1, m3, 0);
    send(1, m4, 0);
    wait_issue_of(m1, 100);
    wait_issue_of(m3, 100);
    wait_cycles(20);

    // the waiting entries and free ones, none in service
    for (int t = 0; t < 8; t++) begin
      if (t != model.messages[m1].tag && t != model.messages[m3].tag) begin
        bad_tags[E].push_back(t);
      end
    end
    bad_tags[E].push_back(QUEUE - 1);
    bad_tags[0].push_back(0);
    wait_cycles(40);

    // complete m1, then the same tag again in the next cycle
    first_tag = model.messages[m1].tag;
    complete_at(m1, cycle + 2);
    count = 0;
    while (!model.messages[m1].completed && count < 100) begin
      @(negedge core_clk);
      count++;
    end
    bad_tags[E].push_back(first_tag);

    // a message from another home, which must wait behind m2
    wait_issue_of(m2, 100);
    send(0, new_message(line_a, 3), 0);
    wait_cycles(60);
    release_held(1, 3);
    wait_done(400, "bad completions");
    check_counters("bad completions");

    // one write clears the sticky bits and starts BIST, and the counts stay
    reg_access(REG_CONTROL, 1, 32'h3, 3'd2, 0, background_data);
    model.error_bits = '0;
    reg_expect(REG_STATUS, 32'h2, 32'h00FF_000F, "STATUS after clear and start");
    wait_bist("BIST after clear");
    check_counters("after clear");

    // the lines are free again
    wait_cycles(20);
    send(0, new_message(line_a, 6), 0);
    send(1, new_message(line_b, 2), 0);
    wait_done(200, "probes");

    // a stale completion presented in the cycle its tag is handed over
    stale_completion(E);
    check_counters("stale completion");

    queue_chains();
  endtask

  task automatic stale_completion(int e);
    logic [39:0] line;
    int a;
    int b;
    int count;
    line = new_line(4);
    a = new_message(line, e);
    b = model.create(model.body(a));
    ready_hold[e] = 1;
    hold_completions[e] = 1;
    send(1, a, 0);
    send(1, b, 0);
    count = 0;
    while (!offer_waiting[e] && count < 100) begin
      @(negedge core_clk);
      count++;
    end
    wait_cycles(4);
    @(posedge core_clk);
    bad_tags[e].push_back(offer_tag[e]);
    ready_hold[e] = 0;
    ready_allow[e] = 1;
    @(negedge core_clk);
    wait_cycles(12);
    ready_allow[e] = -1;
    if (!model.messages[a].issued || model.messages[a].completed || model.messages[b].issued) begin
      fail("stale completion: the first message was not held at its engine alone");
    end
    complete_at(a, cycle + 1);
    release_held(1, 2);
    wait_done(200, "stale completion");
  endtask

  // a non-default image, which the domain that was not reset must keep
  task automatic set_image();
    write_seed(32'h5A3C_9E17);
    write_enable(32'h0000_00DB);
    wait_applied(50);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    bit aborted;

    set_image();
    fill_pool(32, -1);

    // load the block with slow engines
    engines_set(60, 20, 60);
    push_random(400, 100, 30, pool.size());
    wait_cycles(300);
    $display("core reset with %0d messages in the block and %0d at the mesh", model.unfinished(), queued());

    // a counter read that waits for the core when the reset starts
    fork
      background_read(REG_CONFLICT);
    join_none
    @(u_ahb.address_taken);
    @(posedge fabric_clk);
    #0.2;
    core_rst_n = 1'b0;
    wait_background(400);
    if (!background_error) begin
      fail("a counter read waiting when the core reset started ended OKAY");
    end
    reg_error(REG_STATUS, 0, '0, 3'd2);
    reg_expect(REG_SEED, 32'h5A3C_9E17, '1, "SEED during core reset");
    wait_cycles(20);

    // accesses for the first cycle after the reset, on the lines that were busy
    engines_set(100, 1, 4);
    for (int e = 0; e < ENGINES; e++) begin
      bad_tags[e].push_back(7 * e);
    end
    push_random(300, 100, 10, pool.size());
    core_reset_release();
    @(negedge fabric_clk);
    u_ahb.transfer(REG_CONFLICT + 4, 0, '0, 3'd2, 1, data, error, aborted);
    $display("core register read in the first cycle after the core reset: %s, %h", response(error), data);
    if (aborted || (!error && data != 0)) begin
      fail($sformatf("counter read right after the core reset returned %h", data));
    end
    wait_issued(4000, "after core reset");
    check_counters("after core reset");
    check_credits("traffic from the first cycle after the core reset");
    reg_expect(REG_SEED, 32'h5A3C_9E17, '1, "SEED after core reset");
    reg_expect(REG_ENABLE, 32'h0000_00DB, '1, "ENABLE after core reset");

    // a second reset with nothing in flight, which leaves the gated registers idle
    wait_done(4000, "before the idle reset");
    core_reset_assert();
    wait_cycles(12);
    core_reset_release();
    wait_credits(400, "idle core reset");
    push_random(200, 100, 0, pool.size());
    wait_issued(4000, "after idle core reset");
    check_counters("after idle core reset");
    check_credits("after idle core reset");

    // a third reset with both channels sending from the first credit on
    core_reset_assert();
    wait_cycles(12);
    for (int k = 0; k < 3 * MESH_DEPTH; k++) begin
      send(0, new_message(new_line(k % ENGINES), -1), 0);
      send(1, new_message(new_line((k + 3) % ENGINES), -1), 0);
    end
    core_reset_release();
    check_credits("sending during the initial credits");

    core_read_sweep(16.0, 0.5);
    check_counters("core read sweep");
    reload_sweep(32'h5A3C_9E17, 8'hDB, 30.0, 0.75);
    check_counters("reload sweep");
  endtask

  task automatic test_fabric_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    int issued_before;

    set_image();
    fill_pool(32, -1);

    // fabric reset in traffic, while a core register read waits
    engines_set(80, 2, 20);
    push_random(800, 80, 20, pool.size());
    wait_cycles(150);
    fork
      background_read(REG_MIGRATE + 4);
    join_none
    @(u_ahb.address_taken);
    @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1'b0;
    issued_before = model.issued_count;
    wait_cycles(30);
    if (model.issued_count == issued_before) begin
      fail("no message issued during the fabric reset");
    end
    if (!background_aborted) begin
      fail("the bench's AHB transfer was not cut by the fabric reset");
    end

    // an access in the first cycle after the release waits for the reload
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
    @(negedge fabric_clk);
    u_ahb.transfer(REG_SEED, 0, '0, 3'd2, 1, data, error, aborted);
    if (aborted || error || data !== 32'h5A3C_9E17) begin
      fail($sformatf("SEED read in the first cycle after the fabric reset: %h, %s", data, response(error)));
    end
    reg_expect(REG_ENABLE, 32'h0000_00DB, '1, "ENABLE after fabric reset");

    // the core kept counting through the fabric reset
    wait_issued(6000, "after fabric reset");
    check_counters("after fabric reset");

    // a fabric reset with the block idle, an access while the reload runs, and a new image
    fabric_rst_n = 1'b0;
    wait_cycles(20);
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
    repeat (3) @(negedge fabric_clk);
    u_ahb.transfer(REG_ENABLE, 0, '0, 3'd2, 1, data, error, aborted);
    if (aborted || error || data !== 32'h0000_00DB) begin
      fail($sformatf("ENABLE read during the reload after the idle fabric reset: %h, %s", data, response(error)));
    end
    write_seed(32'h0F1E_2D3C);
    wait_applied(50);
    push_random(200, 100, 10, pool.size());
    wait_issued(4000, "after idle fabric reset");
    check_counters("after idle fabric reset");

    // a fabric reset inside a core reset: the fabric keeps its reset values and the core takes them
    wait_done(4000, "before both resets");
    core_reset_assert();
    wait_cycles(10);
    fabric_rst_n = 1'b0;
    wait_cycles(20);
    @(posedge fabric_clk);
    #0.1;
    fabric_rst_n = 1'b1;
    gen_seed = '0;
    gen_mask = 8'hFF;
    model.image_written(gen_seed, gen_mask, cycle);
    reg_expect(REG_SEED, 32'h0, '1, "SEED after a fabric reset inside a core reset");
    reg_expect(REG_ENABLE, 32'hFF, '1, "ENABLE after a fabric reset inside a core reset");
    core_reset_release();
    wait_credits(400, "core reset after the fabric reset");
    push_random(200, 100, 0, pool.size());
    wait_issued(4000, "after both resets");
    check_counters("after both resets");

    wait_done(4000, "before the crossing sweep");
    crossing_sweep(20.0, 0.074);
    check_counters("crossing sweep");
  endtask

  // probe messages and the engine that each must reach
  int probe_ids [$];
  int probe_engines [$];

  // ENABLE goes from 0x0F to 0x07 or back, and a fabric reset lands at a
  // sweep of delays after the address phase of the write, before, during and
  // after the crossing of the new image to the core. The fabric reloads the
  // core's latest image, so ENABLE reads the old or the new mask. A message
  // whose raw home is engine 3 then goes to engine 3 under 0x0F and to engine
  // 0 under 0x07, so it shows the mask that the core applied.
  task automatic crossing_sweep(real span_ns, real step_ns);
    logic [31:0] data;
    logic [31:0] unused;
    logic [7:0] target;
    bit error;
    bit aborted;
    int steps;
    int seen [2];
    steps = $rtoi(span_ns / step_ns) + 1;
    watchdog_cycles = cycle + 60 * steps + 4000;
    engines_set(100, 1, 2);
    write_enable(32'h0F);
    wait_applied(50);
    seen = '{0, 0};
    probe_ids.delete();
    probe_engines.delete();
    for (int k = 0; k < steps; k++) begin
      target = gen_mask == 8'h0F ? 8'h07 : 8'h0F;
      model.image_written(gen_seed, target, cycle);
      fork
        u_ahb.transfer(REG_ENABLE, 1, {24'h0, target}, 3'd2, 0, unused, error, aborted);
        begin
          @(u_ahb.address_taken);
          #(real'(k) * step_ns);
          fabric_rst_n = 1'b0;
        end
      join
      repeat (9) @(posedge fabric_clk);
      #0.1;
      fabric_rst_n = 1'b1;
      @(negedge fabric_clk);
      u_ahb.transfer(REG_ENABLE, 0, '0, 3'd2, 1, data, error, aborted);
      if (aborted || error || (data !== {24'h0, gen_mask} && data !== {24'h0, target})) begin
        fail($sformatf("crossing sweep, fabric reset %0.3f ns after the address phase of ENABLE = %h over %h: ENABLE read %h, %s%s",
                       real'(k) * step_ns, target, gen_mask, data, response(error), aborted ? ", aborted" : ""));
        write_enable(32'h0F);
        wait_applied(50);
      end else begin
        seen[data[7:0] == target]++;
        gen_mask = data[7:0];
        model.image_written(gen_seed, gen_mask, cycle);
        crossing_probe(gen_mask[3] ? 3 : 0);
      end
      model.image_applied(cycle);
    end
    wait_done(400, "crossing sweep");
    foreach (probe_ids[k]) begin
      if (model.messages[probe_ids[k]].engine != probe_engines[k]) begin
        fail($sformatf("crossing sweep: probe %0d with raw home 3 issued at engine %0d, ENABLE read before it gives engine %0d",
                       k, model.messages[probe_ids[k]].engine, probe_engines[k]));
      end
    end
    $display("crossing sweep: %0d fabric resets, ENABLE kept its old mask after %0d and took the new one after %0d", steps, seen[0], seen[1]);
    if (seen[0] == 0 || seen[1] == 0) begin
      fail("crossing sweep: the sweep did not span the crossing of the image");
    end
  endtask

  task automatic crossing_probe(int engine);
    int id;
    int count;
    id = raw_home_message(new_line(-1), 3);
    probe_ids.push_back(id);
    probe_engines.push_back(engine);
    send(0, id, 0);
    count = 0;
    while (!model.messages[id].dispatched && count < 200) begin
      @(negedge core_clk);
      count++;
    end
    if (!model.messages[id].dispatched) begin
      fail($sformatf("probe id %0d not dispatched after %0d cycles", id, count));
    end
  endtask

  // A core reset lands at a sweep of delays after the address phase of a
  // counter read. The read ends with ERROR, or OKAY with the count from before
  // the reset, never with another value.
  task automatic core_read_sweep(real span_ns, real step_ns);
    int steps;
    int okay;
    int unsigned expected;
    okay = 0;
    steps = $rtoi(span_ns / step_ns) + 1;
    engines_set(100, 1, 2);
    for (int k = 0; k < steps; k++) begin
      int e;
      e = k % ENGINES;
      for (int j = 0; j <= k % 3; j++) begin
        bad_tags[e].push_back(QUEUE - 1 - j);
      end
      wait_bad_completions(100);
      expected = model.cpl_errors[e];
      fork
        background_read(REG_CPL_ERROR + 12'(4 * e));
      join_none
      @(u_ahb.address_taken);
      #(real'(k) * step_ns);
      core_rst_n = 1'b0;
      wait_background(400);
      if (background_aborted) begin
        fail("core read sweep: the read was cut");
      end else if (!background_error && background_data !== expected) begin
        fail($sformatf("core read sweep, core reset %0.3f ns after the address phase: CPL_ERROR[%0d] read %0d with OKAY, the count was %0d",
                       real'(k) * step_ns, e, background_data, expected));
      end
      okay += !background_error;
      wait_cycles(10);
      core_reset_release();
      wait_credits(400, "core read sweep");
    end
    $display("core read sweep: %0d core resets during a counter read, %0d reads ended OKAY and %0d with ERROR", steps, okay, steps - okay);
    if (okay == 0 || okay == steps) begin
      fail("core read sweep: the sweep did not span the core's answer");
    end
  endtask

  // A core reset lands at a sweep of delays after the end of a fabric reset,
  // while the fabric reloads its image from the core. The fabric then holds
  // the core's image or its own reset values, and the core, which fetches the
  // image after its reset, must hold the same. A message whose home differs
  // between the two images shows which one the core took.
  task automatic reload_sweep(logic [31:0] seed_value, logic [7:0] mask_value, real span_ns, real step_ns);
    logic [31:0] seed_read;
    logic [31:0] mask_read;
    bit seed_error;
    bit mask_error;
    bit seed_cut;
    bit mask_cut;
    int steps;
    int kept;
    kept = 0;
    steps = $rtoi(span_ns / step_ns) + 1;
    engines_set(100, 1, 2);
    probe_ids.delete();
    probe_engines.delete();
    for (int k = 0; k < steps; k++) begin
      if (gen_seed != seed_value || gen_mask != mask_value) begin
        write_seed(seed_value);
        write_enable({24'h0, mask_value});
        wait_applied(50);
      end
      fabric_rst_n = 1'b0;
      repeat (9) @(posedge fabric_clk);
      #0.1;
      fabric_rst_n = 1'b1;
      fork
        begin
          #(real'(k) * step_ns);
          core_rst_n = 1'b0;
        end
        begin
          @(negedge fabric_clk);
          u_ahb.transfer(REG_SEED, 0, '0, 3'd2, 1, seed_read, seed_error, seed_cut);
          u_ahb.transfer(REG_ENABLE, 0, '0, 3'd2, 1, mask_read, mask_error, mask_cut);
        end
      join
      if (seed_error || mask_error || seed_cut || mask_cut
          || !((seed_read === seed_value && mask_read === {24'h0, mask_value}) || (seed_read === 32'h0 && mask_read === 32'hFF))) begin
        fail($sformatf("reload sweep, core reset %0.3f ns after the fabric reset: SEED %h (%s) and ENABLE %h (%s)",
                       real'(k) * step_ns, seed_read, response(seed_error), mask_read, response(mask_error)));
        seed_read = 32'h0;
        mask_read = 32'hFF;
      end
      kept += seed_read === 32'h0;
      gen_seed = seed_read;
      gen_mask = mask_read[7:0];
      model.image_written(gen_seed, gen_mask, cycle);
      wait_cycles(10);
      core_reset_release();
      wait_credits(400, "reload sweep");
      begin
        logic [95:0] body;
        int id;
        for (int tries = 0; tries < 1000; tries++) begin
          body = {32'd0, 4'($urandom), 12'($urandom), 8'($urandom), new_line(-1)};
          if (home_of(body, seed_value, mask_value) != home_of(body, 32'h0, 8'hFF)) begin
            break;
          end
        end
        id = model.create(body);
        probe_ids.push_back(id);
        probe_engines.push_back(home_of(body, gen_seed, gen_mask));
        send(k % 2, id, 0);
      end
    end
    wait_done(400, "reload sweep");
    foreach (probe_ids[k]) begin
      if (model.messages[probe_ids[k]].engine != probe_engines[k]) begin
        fail($sformatf("reload sweep: probe %0d issued at engine %0d, the image read from the fabric gives engine %0d",
                       k, model.messages[probe_ids[k]].engine, probe_engines[k]));
      end
    end
    $display("reload sweep: %0d core resets during the reload, the fabric kept its reset values after %0d and reloaded after %0d",
             steps, kept, steps - kept);
    if (kept == 0 || kept == steps) begin
      fail("reload sweep: the sweep did not span the reload");
    end
  endtask

  // an engine disabled while it holds a line: the image waits for the drain
  task automatic mask_drain();
    logic [39:0] line;
    logic [31:0] status;
    int a;
    int count;
    int pulses;
    int issued_before;
    engines_set(100, 2, 2);
    ready_hold[1] = 1;
    line = new_line(-1);
    a = new_message(line, 1);
    send(0, a, 0);
    count = 0;
    while (!offer_waiting[1] && count < 100) begin
      @(negedge core_clk);
      count++;
    end
    wait_cycles(10);
    write_enable(32'hFD);
    reg_read(REG_STATUS, status);
    if (!status[0]) begin
      fail("mask drain: STATUS[0] low while engine 1 holds a message");
    end

    // more messages up to the credits, one of them on the held line from a source of engine 1
    send(0, raw_home_message(line, 1), 0);
    for (int k = 0; k < 7; k++) begin
      send(1, new_message(new_line(-1), -1), 0);
    end
    pulses = credit_pulses[0] + credit_pulses[1];
    issued_before = model.issued_count;
    for (int k = 0; k < 3; k++) begin
      wait_cycles(12);
      reg_read(REG_STATUS, status);
      if (!status[0]) begin
        fail("mask drain: STATUS[0] fell while engine 1 still holds a message");
      end
    end
    if (credit_pulses[0] + credit_pulses[1] != pulses || model.issued_count != issued_before) begin
      fail("mask drain: messages were dispatched or issued during the drain");
    end
    ready_hold[1] = 0;
    wait_applied(50);
    wait_done(400, "mask drain");
    write_enable(32'hFF);
    wait_applied(50);
    check_counters("mask drain");
  endtask

  // back-to-back STATUS reads
  bit train_stop;
  bit train_done;
  int train_period;

  task automatic read_train();
    logic [31:0] data;
    bit error;
    bit aborted;
    bit at_once;
    longint last_end;
    train_done = 0;
    train_period = 0;
    at_once = 0;
    last_end = -1;
    while (!train_stop) begin
      u_ahb.transfer(REG_STATUS, 0, '0, 3'd2, at_once, data, error, aborted);
      if (aborted || error) begin
        fail($sformatf("drain resume: a STATUS read of the train ended with %s%s", response(error), aborted ? ", aborted" : ""));
        break;
      end
      if (last_end >= 0 && cycle - last_end > train_period) begin
        train_period = int'(cycle - last_end);
      end
      last_end = cycle;
      at_once = 1;
    end
    train_done = 1;
  endtask

  task automatic stop_train(int limit);
    int count;
    train_stop = 1;
    count = 0;
    while (!train_done) begin
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        fail("drain resume: the read train never stopped");
        return;
      end
    end
  endtask

  // The result is the number of core cycles from the completion that ends a
  // drain to the credit pulse of the message waiting behind it. With reads on,
  // the completion lands offset edges after the second address phase of the
  // read train.
  task automatic resume_trial(bit reads, int offset, output int interval);
    logic [39:0] line;
    int a;
    int b;
    int count;
    longint completion;
    ahs_tb_line state;
    interval = -1;

    // A issued and held
    line = new_line(-1);
    a = new_message(line, -1);
    hold_lines[line] = 1;
    send(0, a, 0);
    wait_issue_of(a, 200);
    hold_lines.delete(line);
    wait_cycles(4);

    // dispatch stopped, B waiting
    write_seed(gen_seed);
    reg_expect(REG_STATUS, 32'h1, 32'h1, "drain resume: STATUS with a message held");
    b = new_message(new_line(-1), -1);
    send(0, b, 0);
    wait_cycles(12);
    if (model.messages[b].dispatched) begin
      fail($sformatf("drain resume: id %0d dispatched while an image waits for the drain", b));
    end

    if (reads) begin
      train_stop = 0;
      fork
        read_train();
      join_none
      @(u_ahb.address_taken);
      @(u_ahb.address_taken);
    end
    completion = cycle + 2 + offset;
    complete_at(a, completion);

    count = 0;
    while (!model.messages[b].dispatched && count < 300) begin
      @(negedge core_clk);
      count++;
    end
    if (reads) begin
      stop_train(200);
    end
    state = model.line_state(line);
    if (!model.messages[b].dispatched) begin
      fail($sformatf("drain resume: id %0d not dispatched %0d cycles after the completion", b, count));
    end else if (!model.messages[a].completed || state.last_complete != completion) begin
      fail($sformatf("drain resume: the completion of id %0d was not taken at edge %0d", a, completion));
    end else begin
      interval = int'(model.messages[b].credit_edge - completion);
    end
    model.image_applied(cycle);
    wait_done(400, "drain resume");
  endtask

  // Register reads must not move the end of a drain. The completion that ends
  // it is swept over consecutive edges against a train of STATUS reads, so that
  // a read is served in every phase relative to the drain's end.
  task automatic drain_resume();
    int reference;
    int interval;
    int offsets;
    int period;
    string seen;
    offsets = 20;
    period = 0;
    seen = "";
    engines_set(100, 2, 2);
    resume_trial(0, 0, reference);
    for (int k = 0; k < offsets; k++) begin
      resume_trial(1, k, interval);
      seen = {seen, $sformatf(" %0d", interval)};
      if (train_period > period) begin
        period = train_period;
      end
      if (interval != reference) begin
        fail($sformatf("drain resume: with STATUS read back to back and the completion at offset %0d, the next message's credit pulse came %0d cycles after the completion, %0d without reads",
                       k, interval, reference));
      end
    end
    $display("drain resume: %0d cycles from the completion to the next credit pulse without reads, and over offsets 0 to %0d with reads:%s (read train period %0d cycles)",
             reference, offsets - 1, seen, period);
    if (period == 0 || period > offsets) begin
      fail($sformatf("drain resume: the sweep of %0d edges does not span the read train's period of %0d cycles", offsets, period));
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int issued_before;

    // reset values
    reg_expect(REG_SEED, 32'h0, '1, "SEED after reset");
    reg_expect(REG_ENABLE, 32'hFF, '1, "ENABLE after reset");
    reg_expect(REG_STATUS, 32'h0, '1, "STATUS after reset");
    reg_expect(REG_CONTROL, 32'h0, '1, "CONTROL");

    // ERROR responses, with nothing changed
    reg_error(12'h010, 0, '0, 3'd2);
    reg_error(12'h0FC, 0, '0, 3'd2);
    reg_error(12'h160, 0, '0, 3'd2);
    reg_error(12'hFFC, 0, '0, 3'd2);
    reg_error(12'h010, 1, 32'h1, 3'd2);
    reg_error(REG_SEED + 2, 0, '0, 3'd2);
    reg_error(REG_ENABLE + 1, 1, 32'h1, 3'd2);
    reg_error(REG_SEED, 0, '0, 3'd0);
    reg_error(REG_ENABLE, 0, '0, 3'd1);
    reg_error(REG_SEED, 1, 32'hDEAD_BEEF, 3'd0);
    reg_error(REG_SEED, 1, 32'hDEAD_BEEF, 3'd1);
    reg_error(REG_STATUS, 1, 32'h1, 3'd2);
    reg_error(REG_CONFLICT + 12, 1, 32'h5, 3'd2);
    reg_error(REG_MIGRATE, 1, 32'h5, 3'd2);
    reg_error(REG_CPL_ERROR + 28, 1, 32'h5, 3'd2);
    write_enable(32'h0);
    write_enable(32'hFFFF_FF00);
    reg_expect(REG_SEED, 32'h0, '1, "SEED after refused writes");
    reg_expect(REG_ENABLE, 32'hFF, '1, "ENABLE after refused writes");
    write_enable(32'hFFFF_FFFF);
    reg_expect(REG_ENABLE, 32'hFF, '1, "ENABLE upper bits");
    wait_applied(50);
    check_counters("registers at reset");
    mask_drain();

    // back-to-back transfers, each read after a write seeing the new value
    begin
      logic [11:0] address [$];
      bit write [$];
      logic [31:0] value [$];
      logic [31:0] expect_data [$];
      bit expect_error [$];
      address = '{REG_SEED, REG_SEED, REG_ENABLE, REG_ENABLE, 12'h010, REG_SEED, REG_STATUS, REG_ENABLE, REG_CONTROL, REG_ENABLE, REG_SEED};
      write = '{1, 0, 1, 0, 0, 0, 0, 1, 0, 0, 1};
      value = '{32'h600D_F00D, 0, 32'h0000_00F7, 0, 0, 0, 0, 32'h0, 0, 0, 32'h0};
      expect_data = '{0, 32'h600D_F00D, 0, 32'h0000_00F7, 0, 32'h600D_F00D, 32'h0, 0, 32'h0, 32'h0000_00F7, 0};
      expect_error = '{0, 0, 0, 0, 1, 0, 0, 1, 0, 0, 0};
      u_ahb.pipeline(address, write, value);
      foreach (address[k]) begin
        if (u_ahb.burst_error[k] != expect_error[k]) begin
          fail($sformatf("back-to-back transfer %0d at %h: %s response, expected %s", k, address[k],
                         response(u_ahb.burst_error[k]), response(expect_error[k])));
        end else if (!write[k] && !expect_error[k] && u_ahb.burst_data[k] !== expect_data[k]) begin
          fail($sformatf("back-to-back read %0d at %h returned %h, expected %h", k, address[k], u_ahb.burst_data[k], expect_data[k]));
        end
      end
      model.image_written(32'h600D_F00D, 8'hFF, cycle);
      model.image_written(32'h600D_F00D, 8'hF7, cycle);
      model.image_written(32'h0, 8'hF7, cycle);
      gen_seed = '0;
      gen_mask = 8'hF7;
      wait_applied(50);
      reg_expect(REG_ENABLE, 32'hF7, '1, "ENABLE after back-to-back transfers");
      write_enable(32'hFF);
      wait_applied(50);
    end
    drain_resume();

    // seed and enables change under traffic on busy lines
    fill_pool(24, -1);
    engines_set(85, 4, 30);
    push_random(1500, 70, 10, pool.size());
    wait_cycles(200);
    write_seed(32'h1234_5678);
    reg_expect(REG_SEED, 32'h1234_5678, '1, "SEED");
    wait_applied(200);
    wait_cycles(150);
    write_enable(32'h5A);
    wait_applied(200);
    bad_tags[0].push_back(5);
    bad_tags[7].push_back(0);
    wait_cycles(150);
    write_enable(32'h0);
    reg_expect(REG_ENABLE, 32'h5A, '1, "ENABLE after a zero mask");
    write_seed(32'hA5C3_0F96);
    write_enable(32'h81);
    wait_applied(200);
    wait_cycles(150);
    write_enable(32'hFF);
    wait_applied(200);
    check_counters("image changes");

    // BIST under traffic
    push_random(600, 80, 20, pool.size());
    wait_cycles(100);
    reg_access(REG_CONTROL, 1, 32'h1, 3'd2, 0, data);
    reg_expect(REG_STATUS, 32'h2, 32'h0000_FF0F, "STATUS after a BIST start");
    reg_access(REG_CONTROL, 1, 32'h1, 3'd2, 0, data);
    wait_bist("BIST in traffic");
    issued_before = model.issued_count;
    wait_cycles(100);
    if (model.issued_count == issued_before && model.unissued() > 0) begin
      fail("no message issued after BIST");
    end
    reg_access(REG_CONTROL, 1, 32'h2, 3'd2, 0, data);
    model.error_bits = '0;
    reg_expect(REG_STATUS, 32'h0, 32'h00FF_FF0E, "STATUS after clear");
    reg_expect(REG_CONTROL, 32'h0, '1, "CONTROL");
    check_counters("after BIST");

    // a second run from idle, and a start that clears done
    reg_access(REG_CONTROL, 1, 32'h1, 3'd2, 0, data);
    wait_bist("second BIST");
    reg_access(REG_CONTROL, 1, 32'h1, 3'd2, 0, data);
    reg_expect(REG_STATUS, 32'h2, 32'h0000_FF0F, "STATUS after a start with done set");
    wait_bist("third BIST");
  endtask

  task automatic run_test();
    case (test_name)
      "smoke": test_smoke();
      "virus": begin
        test_virus();
        test_mesh_turn();
      end
      "mesh_turn": test_mesh_turn();
      "latency": test_latency();
      "random": test_random();
      "hazard": test_hazard();
      "hotbank": test_hotbank();
      "full": test_full();
      "badcpl": test_bad_completion();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask


  initial begin
    string faults;
    model = new();
    test_name = "smoke";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mesh_turn=%d", mesh_turn));
    if ($value$plusargs("sram_fault=%s", faults)) begin
      bist_fail_expected = '1;
    end
    void'($urandom(seed));
    for (int c = 0; c < CHANNELS; c++) begin
      mesh_msg[c] = '0;
      credits[c] = 0;
      mesh_accepted[c] = 0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      cpl_tag[e] = '0;
      issue_count[e] = 0;
      conflict_base[e] = 0;
      migrate_base[e] = 0;
      engine_clear(e);
    end
    engines_set(100, 1, 4);
    started = 1;
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    power_on();
    run_test();
    finish_run();
  end

endmodule
