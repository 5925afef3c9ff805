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
      // the assertion passes both synchronizer stages and the partition's reset register before the engine ports see it
      if (core_reset_edges > 5) begin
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
        if (credit_pulses[c] > MESH_DEPTH && !model.credit(c, cycle)) begin
          fail($sformatf("channel %0d: credit pulse at edge %0d with no message waiting for dispatch", c, cycle));
        end
      end
      if (credit_pulses[c] >= MESH_DEPTH) begin
        model.match_credits(c, mesh_credit[c] === 1'b1, cycle);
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
      // the assertion passes both synchronizer stages before the port sees it
      if (fabric_reset_edges > 3 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b and hresp %b during the fabric reset", ahb_hreadyout, ahb_hresp));
      end
    end else begin
      fabric_reset_edges = 0;
    end
  end

  // AHB data phase timing
  localparam int PHASE_ZERO_WAIT = 0;
  localparam int PHASE_ENABLE = 1;
  localparam int PHASE_ENABLE_ZERO = 2;
  localparam int PHASE_ADDRESS_ERROR = 3;
  localparam int PHASE_CORE = 4;
  localparam int PHASE_KINDS = 5;
  localparam int CORE_WAIT_LIMIT = 32;
  localparam int PHASE_WAIT_LIMIT = 100;

  // the release reaches the fabric registers at the second edge that samples
  // it, and the reload then takes at most 32 cycles while the core is ready
  localparam int RELOAD_EDGES = 34;

  bit core_ready = 1'b0;
  bit reload_open = 1'b1;
  int reload_edges = 0;
  bit phase_open = 1'b0;
  int phase_kind = 0;
  logic [11:0] phase_address = '0;
  bit phase_write = 1'b0;
  logic [2:0] phase_size = '0;
  bit phase_reload = 1'b0;
  bit phase_bounded = 1'b0;
  int phase_waits = 0;
  string phase_trace = "";
  int phase_timed [PHASE_KINDS] = '{default: 0};
  int phase_left [PHASE_KINDS] = '{default: 0};
  int left_reload = 0;
  int left_reset = 0;
  int left_core = 0;

  // the core returns its credits only once it has left reset and loaded its image
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_ready = 1'b0;
    end else if ((|mesh_credit) === 1'b1) begin
      core_ready = 1'b1;
    end
  end

  // sampled at the rising edge, where the driver's outputs are stable and the
  // slave's outputs still hold the cycle that the edge ends
  always @(posedge fabric_clk) begin
    if (started) begin
      ahb_tick();
    end
  end

  function automatic void ahb_tick();
    bit ready;
    if (fabric_rst_n !== 1'b1) begin
      if (phase_open) begin
        phase_left[phase_kind]++;
        left_reset++;
        phase_open = 0;
      end
      reload_open = 1;
      reload_edges = 0;
      return;
    end
    ready = core_ready && core_rst_n === 1'b1;

    // reload window, restarted while the core is not ready
    if (reload_open) begin
      reload_edges = ready ? reload_edges + 1 : 0;
      reload_open = reload_edges <= RELOAD_EDGES;
    end

    if (phase_open) begin
      phase_step(ready);
    end
    if (ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1) begin
      phase_start(ready);
    end
  endfunction

  function automatic void phase_start(bit ready);
    logic [11:0] word;
    bit mapped;
    bit core;
    word = ahb_haddr & 12'hFFC;
    mapped = word < 12'h010 || (word >= REG_CONFLICT && word < REG_CPL_ERROR + 12'h020);
    core = word >= REG_STATUS;
    phase_open = 1;
    phase_address = ahb_haddr;
    phase_write = ahb_hwrite === 1'b1;
    phase_size = ahb_hsize;
    phase_reload = reload_open;
    phase_bounded = ready && !reload_open;
    phase_waits = 0;
    phase_trace = "";
    if (ahb_hsize !== 3'd2 || ahb_haddr[1:0] !== 2'b00 || !mapped || (phase_write && core && word != REG_CONTROL)) begin
      phase_kind = PHASE_ADDRESS_ERROR;
    end else if (core) begin
      phase_kind = PHASE_CORE;
    end else if (phase_write && word == REG_ENABLE) begin
      phase_kind = PHASE_ENABLE;
    end else begin
      phase_kind = PHASE_ZERO_WAIT;
    end
  endfunction

  function automatic void phase_step(bit ready);
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail($sformatf("AHB %s at %h: hreadyout %b and hresp %b in the data phase", kind(phase_write), phase_address, ahb_hreadyout, ahb_hresp));
    end

    // the write data is on the bus from the first cycle of the data phase
    if (phase_kind == PHASE_ENABLE && phase_waits == 0 && ahb_hwdata[7:0] === 8'h00) begin
      phase_kind = PHASE_ENABLE_ZERO;
    end
    phase_bounded &= ready;

    if (ahb_hreadyout === 1'b1) begin
      phase_end();
      return;
    end
    phase_waits++;
    phase_trace = {phase_trace, $sformatf("%b", ahb_hresp)};
    if (phase_waits > PHASE_WAIT_LIMIT && !phase_reload && (phase_kind != PHASE_CORE || phase_bounded)) begin
      fail($sformatf("AHB %s at %h size %0d: data phase still waiting after %0d wait states", kind(phase_write), phase_address, phase_size, phase_waits));
      phase_open = 0;
    end
  endfunction

  function automatic string trace_text(string trace);
    return trace.len() == 0 ? "none" : trace;
  endfunction

  function automatic void phase_end();
    string expected_trace;
    bit expected_error;
    phase_open = 0;

    // a read of SEED or ENABLE returns the reloaded values, so the reload is done once one has ended
    if (phase_reload) begin
      phase_left[phase_kind]++;
      left_reload++;
      if (phase_kind == PHASE_ZERO_WAIT && !phase_write && ahb_hresp === 1'b0) begin
        reload_open = 0;
      end
      return;
    end

    if (phase_kind == PHASE_CORE) begin
      if (!phase_bounded) begin
        phase_left[phase_kind]++;
        left_core++;
      end else begin
        phase_timed[phase_kind]++;
        if (phase_waits > CORE_WAIT_LIMIT) begin
          fail($sformatf("AHB %s at %h size %0d: answer after %0d wait states with the core ready, expected at most %0d",
                         kind(phase_write), phase_address, phase_size, phase_waits, CORE_WAIT_LIMIT));
        end
      end
      return;
    end

    // hresp in each wait state, and the response
    phase_timed[phase_kind]++;
    case (phase_kind)
      PHASE_ENABLE: expected_trace = "0";
      PHASE_ENABLE_ZERO: expected_trace = "01";
      PHASE_ADDRESS_ERROR: expected_trace = "1";
      default: expected_trace = "";
    endcase
    expected_error = phase_kind == PHASE_ENABLE_ZERO || phase_kind == PHASE_ADDRESS_ERROR;
    if (phase_trace != expected_trace || ahb_hresp !== expected_error) begin
      fail($sformatf("AHB %s at %h size %0d: %s after %0d wait states (hresp %s), expected %s after %0d (hresp %s)",
                     kind(phase_write), phase_address, phase_size, response(ahb_hresp === 1'b1), phase_waits, trace_text(phase_trace),
                     response(expected_error), expected_trace.len(), trace_text(expected_trace)));
    end
  endfunction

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
    $display("ahb timing: zero wait %0d timed %0d left out, ENABLE write %0d timed %0d left out, ENABLE zero data %0d timed %0d left out, address error %0d timed %0d left out, core register %0d bounded %0d left out",
             phase_timed[PHASE_ZERO_WAIT], phase_left[PHASE_ZERO_WAIT], phase_timed[PHASE_ENABLE], phase_left[PHASE_ENABLE],
             phase_timed[PHASE_ENABLE_ZERO], phase_left[PHASE_ENABLE_ZERO], phase_timed[PHASE_ADDRESS_ERROR], phase_left[PHASE_ADDRESS_ERROR],
             phase_timed[PHASE_CORE], phase_left[PHASE_CORE]);
    $display("ahb left out: %0d in the reload after a fabric reset, %0d cut by a fabric reset, %0d core-register accesses without a ready core",
             left_reload, left_reset, left_core);
    if (test_name == "registers" && phase_timed[PHASE_ENABLE] == 0) begin
      fail("AHB timing: no ENABLE write with accepted data was timed");
    end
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

  // the held lines of a full engine and of an engine that takes a stream
  logic [39:0] full_lines [$];
  int full_ids [$];
  logic [39:0] busy_lines [$];
  bit stream_on;
  bit stream_running;

  // One engine takes a message on each of 128 lines of its own and completes
  // none, so its queue is full. A second engine takes and holds one message on
  // each of eight lines of its own.
  task automatic full_setup(int full, int busy);
    engines_set(100, 1, 3);
    hold_completions[full] = 1;
    hold_completions[busy] = 1;
    full_lines.delete();
    full_ids.delete();
    busy_lines.delete();
    for (int k = 0; k < QUEUE; k++) begin
      full_lines.push_back(new_line(k % ENGINES));
      full_ids.push_back(new_message(full_lines[$], full));
      send(k % 2, full_ids[$], 0);
    end
    for (int k = 0; k < ENGINES; k++) begin
      busy_lines.push_back(new_line(k));
      send(k % 2, new_message(busy_lines[$], busy), 0);
    end
    wait_issued(2000, "full engine");
    wait_cycles(20);
    if (due_id[full].size() != QUEUE || due_id[busy].size() != ENGINES) begin
      fail($sformatf("full engine: engines %0d and %0d hold %0d and %0d messages, expected %0d and %0d",
                     full, busy, due_id[full].size(), due_id[busy].size(), QUEUE, ENGINES));
    end
  endtask

  // Channel 1 carries one message per cycle on the busy engine's lines, from
  // every home but the full engine's in turn. The busy engine completes a
  // line's held message one cycle after the line's next lookup, so that the
  // line stays allocated and its queue never fills. This runs just after the
  // rising edge, where the lookup and issue edges seen so far are final.
  task automatic busy_stream(int full, int busy);
    int pending [$];
    longint tokens [ENGINES][$];
    int count;
    int left;
    stream_running = 1;
    count = 0;
    left = 200;
    while (stream_on || ((pending.size() > 0 || tokens_left(tokens)) && left > 0)) begin
      @(posedge core_clk);
      #0.2;
      if (!stream_on) begin
        left--;
      end

      // next message of the stream
      if (stream_on && mesh_ids[1].size() < 2) begin
        pending.push_back(new_message(busy_lines[count % ENGINES], (full + 1 + count % (ENGINES - 1)) % ENGINES));
        send(1, pending[$], 0);
        count++;
      end

      // a dispatch at edge E is looked up at E + 3
      for (int k = pending.size() - 1; k >= 0; k--) begin
        ahs_tb_message m;
        m = model.messages[pending[k]];
        if (m.dispatched) begin
          foreach (busy_lines[j]) begin
            if (busy_lines[j] == line_of(m.msg)) begin
              tokens[j].push_back(m.credit_edge + 4);
            end
          end
          pending.delete(k);
        end
      end

      // each token completes the message of its line that the engine holds
      foreach (busy_lines[j]) begin
        if (tokens[j].size() > 0) begin
          foreach (due_id[busy][k]) begin
            if (due_edge[busy][k] == NEVER && line_of(model.body(due_id[busy][k])) == busy_lines[j]) begin
              longint edge_number;
              edge_number = tokens[j][0];
              if (edge_number <= model.messages[due_id[busy][k]].issue_edge) begin
                edge_number = model.messages[due_id[busy][k]].issue_edge + 1;
              end
              if (edge_number <= cycle) begin
                edge_number = cycle + 1;
              end
              complete_at(due_id[busy][k], edge_number);
              void'(tokens[j].pop_front());
              break;
            end
          end
        end
      end
    end
    stream_running = 0;
  endtask

  function automatic bit tokens_left(ref longint tokens [ENGINES][$]);
    foreach (tokens[j]) begin
      if (tokens[j].size() > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic stream_start(int full, int busy);
    stream_on = 1;
    fork
      busy_stream(full, busy);
    join_none
    wait_cycles(40);
  endtask

  task automatic stream_stop(string what);
    int count;
    stream_on = 0;
    count = 0;
    while (stream_running && count < 400) begin
      @(negedge core_clk);
      count++;
    end
    if (stream_running) begin
      fail($sformatf("%s: the stream's last lookups were not seen", what));
    end
  endtask

  // Five messages from every home wait for the full engine, on lines of its
  // own. While the stream keeps the homes' crossbar requests busy at the busy
  // engine, the full engine completes one message every period cycles, and
  // each freed entry must go to the next waiting home after the last one
  // granted. Completion g frees one tag, which the message granted next takes,
  // so the tags give the order of the grants.
  task automatic full_rotation(int period);
    localparam int FULL = 6;
    localparam int BUSY = 2;
    localparam int WAITING = 5;
    localparam int FREED = ENGINES * WAITING;
    int waiting_ids [$];
    int freed_tags [$];
    int grant_home [FREED];
    int grant_id [FREED];
    int last [ENGINES];
    int left [ENGINES];
    string order;
    longint start;
    watchdog_cycles = cycle + 20000;
    full_setup(FULL, BUSY);

    // on lines that no completion below ends, so every entrant waits in the queue
    for (int k = 0; k < WAITING; k++) begin
      for (int h = 0; h < ENGINES; h++) begin
        waiting_ids.push_back(new_message(full_lines[WAITING * h + k], h));
        send((h + k) % 2, waiting_ids[$], 0);
      end
    end
    wait_dispatched(400, "full rotation");
    wait_cycles(20);
    foreach (waiting_ids[k]) begin
      if (model.messages[waiting_ids[k]].offered) begin
        fail($sformatf("full rotation: id %0d was offered while engine %0d held %0d messages", waiting_ids[k], FULL, QUEUE));
      end
    end

    stream_start(FULL, BUSY);
    start = cycle + 2;
    for (int g = 0; g < FREED; g++) begin
      complete_at(full_ids[FREED + g], start + g * period);
      freed_tags.push_back(model.messages[full_ids[FREED + g]].tag);
    end
    wait_cycles(FREED * period + 20);
    stream_stop("full rotation");
    wait_cycles(100);
    release_held(1, 4);
    wait_done(6000, "full rotation drain");

    grant_home = '{default: -1};
    foreach (waiting_ids[k]) begin
      ahs_tb_message m;
      int g;
      m = model.messages[waiting_ids[k]];
      g = -1;
      foreach (freed_tags[j]) begin
        if (freed_tags[j] == m.tag) begin
          g = j;
        end
      end
      if (g < 0) begin
        fail($sformatf("full rotation, period %0d: id %0d of home %0d took tag %0d, which no completion during the stream freed",
                       period, m.id, home_of(m.msg, gen_seed, gen_mask), m.tag));
      end else if (grant_home[g] >= 0) begin
        fail($sformatf("full rotation, period %0d: ids %0d and %0d both took tag %0d", period, grant_id[g], m.id, m.tag));
      end else begin
        grant_home[g] = home_of(m.msg, gen_seed, gen_mask);
        grant_id[g] = m.id;
      end
    end

    // every home with a message left is granted within eight entries of its last grant
    order = "";
    last = '{default: -1};
    left = '{default: WAITING};
    for (int g = 0; g <= FREED; g++) begin
      for (int h = 0; h < ENGINES; h++) begin
        if (left[h] > 0 && g - last[h] > ENGINES) begin
          fail($sformatf("full rotation, period %0d: home %0d, with %0d messages waiting for engine %0d, got none of freed entries %0d to %0d (grants by home:%s)",
                         period, h, left[h], FULL, last[h] + 2, g, order));
          left[h] = 0;
        end
      end
      if (g < FREED && grant_home[g] >= 0) begin
        order = {order, $sformatf(" %0d", grant_home[g])};
        last[grant_home[g]] = g;
        left[grant_home[g]]--;
      end else if (g < FREED) begin
        order = {order, " -"};
      end
    end
    $display("full rotation, period %0d: freed entries went to homes%s", period, order);
    check_counters("full rotation");
  endtask

  // One message of home 1 waits alone for the full engine while the stream
  // runs. The completion of its line's held message frees the only entry, and
  // the waiting message must be offered with that tag 7 cycles after the
  // completion. The send time steps through the stream's rotation and the
  // completion through six delays, so that home 1 sometimes holds older
  // messages for the busy engine.
  task automatic refill_offer();
    localparam int FULL = 6;
    localparam int BUSY = 2;
    localparam int HOME = 1;
    localparam int TRIALS = 40;
    int exact;
    watchdog_cycles = cycle + 20000;
    full_setup(FULL, BUSY);
    stream_start(FULL, BUSY);
    exact = 0;
    for (int k = 0; k < TRIALS; k++) begin
      int waiting;
      int count;
      longint completion;
      ahs_tb_message m;
      waiting = new_message(full_lines[k], HOME);
      send(0, waiting, cycle + 2 + k % (ENGINES - 1));
      count = 0;
      while (!model.messages[waiting].dispatched && count < 100) begin
        @(negedge core_clk);
        count++;
      end
      m = model.messages[waiting];
      if (!m.dispatched) begin
        fail($sformatf("refill offer: id %0d of home %0d not dispatched", waiting, HOME));
        break;
      end
      completion = m.credit_edge + 6 + (k / (ENGINES - 1)) % 6;
      complete_at(full_ids[k], completion);

      wait_issue_of(waiting, 60);
      if (model.messages[full_ids[k]].completed && model.messages[waiting].offered) begin
        int refill;
        refill = int'(model.messages[waiting].offer_edge - completion);
        if (refill == QUEUE_REFILL && model.messages[waiting].tag == model.messages[full_ids[k]].tag) begin
          exact++;
        end else begin
          fail($sformatf("refill offer %0d: the message waiting alone at home %0d loaded engine %0d's issue register %0d cycles after the completion at edge %0d (first sampled %0d edges after) with tag %0d, expected %0d cycles and the freed tag %0d",
                         k, HOME, FULL, refill, completion, refill + 1, model.messages[waiting].tag, QUEUE_REFILL,
                         model.messages[full_ids[k]].tag));
        end
      end else begin
        fail($sformatf("refill offer %0d: the completion of id %0d or the offer of id %0d did not happen", k, full_ids[k], waiting));
      end
      wait_cycles(4);
    end
    $display("refill offer: %0d of %0d waiting messages were offered %0d cycles after the completion",
             exact, TRIALS, QUEUE_REFILL);
    stream_stop("refill offer");
    release_held(1, 4);
    wait_done(6000, "refill offer drain");
    check_counters("refill offer");
  endtask

  // engine 2's held lines, of which the stream on both channels carries the first sixteen
  localparam int FOLLOW_LINES = 25;
  localparam int STREAM_LINES = 16;
  // two rounds of eight grants at the owner
  localparam int OFFER_GAP_LIMIT = 16;
  int stream_watch [$];
  bit stream_pause [CHANNELS];

  function automatic int bank_channel(logic [39:0] line);
    return bank_of(line, gen_seed) < ENGINES / 2 ? 0 : 1;
  endfunction

  // Both channels carry messages on the busy engine's stream lines as fast as
  // their credits allow, from every home but one in turn. Each channel keeps to
  // the lines of its own four banks, so that no two lookups meet in a bank FIFO
  // and every lookup is at its credit edge plus 3. The busy engine completes a
  // line's held message one cycle after the line's next lookup, for the
  // stream's messages and for any other message put on stream_watch.
  task automatic spread_stream(int busy, int skipped);
    int homes [$];
    int lanes [CHANNELS][$];
    int count [CHANNELS];
    longint tokens [FOLLOW_LINES][$];
    int kept [$];
    int left;
    bit waiting;
    for (int h = 0; h < ENGINES; h++) begin
      if (h != skipped) begin
        homes.push_back(h);
      end
    end
    for (int k = 0; k < STREAM_LINES; k++) begin
      lanes[bank_channel(busy_lines[k])].push_back(k);
    end
    count = '{default: 0};
    stream_running = 1;
    left = 200;
    waiting = 0;
    while (stream_on || (waiting && left > 0)) begin
      @(posedge core_clk);
      #0.2;
      if (!stream_on) begin
        left--;
      end

      // next message of each channel
      for (int c = 0; c < CHANNELS; c++) begin
        if (stream_on && !stream_pause[c] && mesh_ids[c].size() < 2) begin
          stream_watch.push_back(new_message(busy_lines[lanes[c][count[c] % lanes[c].size()]], homes[count[c] % homes.size()]));
          send(c, stream_watch[$], 0);
          count[c]++;
        end
      end

      // a dispatch at edge E is looked up at E + 3
      kept.delete();
      foreach (stream_watch[k]) begin
        ahs_tb_message m;
        m = model.messages[stream_watch[k]];
        if (m.dispatched) begin
          foreach (busy_lines[j]) begin
            if (busy_lines[j] == line_of(m.msg)) begin
              tokens[j].push_back(m.credit_edge + 4);
            end
          end
        end else begin
          kept.push_back(stream_watch[k]);
        end
      end
      stream_watch = kept;

      // each token completes the message of its line that the engine holds
      waiting = stream_watch.size() > 0;
      foreach (busy_lines[j]) begin
        if (tokens[j].size() > 0) begin
          for (int k = 0; k < due_id[busy].size(); k++) begin
            if (due_edge[busy][k] == NEVER && line_of(model.body(due_id[busy][k])) == busy_lines[j]) begin
              longint edge_number;
              edge_number = tokens[j][0];
              if (edge_number <= model.messages[due_id[busy][k]].issue_edge) begin
                edge_number = model.messages[due_id[busy][k]].issue_edge + 1;
              end
              if (edge_number <= cycle) begin
                edge_number = cycle + 1;
              end
              complete_at(due_id[busy][k], edge_number);
              void'(tokens[j].pop_front());
              break;
            end
          end
        end
        waiting |= tokens[j].size() > 0;
      end
    end
    stream_running = 0;
  endtask

  // Every home but home 1 requests engine 2 in every cycle, while engine 6 is
  // full and frees an entry every 7 cycles. Home 1 always holds a message for
  // engine 6, on lines that no completion ends, so it takes each freed entry.
  // Its eight messages for engine 2, which has space throughout, must still be
  // offered one after another within OFFER_GAP_LIMIT cycles, and all of them
  // while engine 6 is completing.
  task automatic passed_over();
    localparam int FULL = 6;
    localparam int BUSY = 2;
    localparam int HOME = 1;
    localparam int WAITING = 7;
    localparam int FREED = 60;
    localparam int PERIOD = 7;
    int lone;
    int ids [$];
    int order [$];
    int count;
    int late;
    longint start;
    longint last_completion;
    string delays;
    string gaps;
    watchdog_cycles = cycle + 20000;
    full_setup(FULL, BUSY);

    // seventeen more held lines at the busy engine
    for (int k = ENGINES; k < FOLLOW_LINES; k++) begin
      busy_lines.push_back(new_line(k % ENGINES));
      send(k % 2, new_message(busy_lines[$], BUSY), 0);
    end
    wait_issued(2000, "passed over");
    wait_cycles(20);
    if (due_id[BUSY].size() != FOLLOW_LINES) begin
      fail($sformatf("passed over: engine %0d holds %0d messages, expected one on each of %0d lines", BUSY, due_id[BUSY].size(), FOLLOW_LINES));
    end

    stream_watch.delete();
    stream_on = 1;
    fork
      spread_stream(BUSY, HOME);
    join_none
    wait_cycles(400);

    // a lone message of home 1 for the busy engine
    lone = new_message(busy_lines[STREAM_LINES], HOME);
    stream_watch.push_back(lone);
    send(bank_channel(busy_lines[STREAM_LINES]), lone, 0);
    wait_issue_of(lone, 200);
    if (model.messages[lone].offered) begin
      $display("passed over: a lone message of home %0d for engine %0d was offered %0d cycles after its lookup",
               HOME, BUSY, model.messages[lone].offer_edge - model.messages[lone].credit_edge - 3);
    end

    // seven messages for the full engine, then eight for the busy one
    for (int k = 0; k < WAITING; k++) begin
      send(bank_channel(full_lines[k]), new_message(full_lines[k], HOME), 0);
    end
    for (int k = 0; k < ENGINES; k++) begin
      ids.push_back(new_message(busy_lines[STREAM_LINES + 1 + k], HOME));
      stream_watch.push_back(ids[$]);
      send(bank_channel(busy_lines[STREAM_LINES + 1 + k]), ids[$], 0);
    end
    count = 0;
    while (!model.messages[ids[$]].dispatched && count < 400) begin
      @(negedge core_clk);
      count++;
    end
    if (!model.messages[ids[$]].dispatched) begin
      fail($sformatf("passed over: id %0d of home %0d not dispatched", ids[$], HOME));
    end

    // one more message of home 1 for the full engine after each of its completions
    start = cycle + 2;
    for (int g = 0; g < FREED; g++) begin
      complete_at(full_ids[WAITING + FREED + g], start + g * PERIOD);
    end
    last_completion = start + (FREED - 1) * PERIOD;
    for (int g = 0; g < FREED; g++) begin
      while (cycle < start + g * PERIOD) begin
        @(negedge core_clk);
      end
      send(bank_channel(full_lines[WAITING + g]), new_message(full_lines[WAITING + g], HOME), 0);
    end

    count = 0;
    late = 0;
    foreach (ids[k]) begin
      while (!model.messages[ids[k]].offered && count < 600) begin
        @(negedge core_clk);
        count++;
      end
      if (!model.messages[ids[k]].offered) begin
        fail($sformatf("passed over: id %0d of home %0d for engine %0d not offered %0d cycles after engine %0d's last completion",
                       ids[k], HOME, BUSY, cycle - last_completion, FULL));
      end else if (model.messages[ids[k]].offer_edge > last_completion) begin
        late++;
      end
    end
    stream_stop("passed over");
    wait_cycles(100);
    release_held(1, 4);
    wait_done(6000, "passed over drain");

    delays = "";
    ids.sort() with (model.messages[item].credit_edge * 2 + model.messages[item].channel);
    foreach (ids[k]) begin
      if (model.messages[ids[k]].offered) begin
        order.push_back(ids[k]);
        delays = {delays, $sformatf(" %0d", model.messages[ids[k]].offer_edge - model.messages[ids[k]].credit_edge - 3)};
      end else begin
        delays = {delays, " -"};
      end
    end
    order.sort() with (model.messages[item].offer_edge);
    gaps = "";
    for (int k = 1; k < order.size(); k++) begin
      longint gap;
      gap = model.messages[order[k]].offer_edge - model.messages[order[k - 1]].offer_edge;
      gaps = {gaps, $sformatf(" %0d", gap)};
      if (gap > OFFER_GAP_LIMIT) begin
        fail($sformatf("passed over: home %0d's messages for engine %0d were offered at edges %0d and %0d, %0d cycles apart, the bound is %0d",
                       HOME, BUSY, model.messages[order[k - 1]].offer_edge, model.messages[order[k]].offer_edge, gap, OFFER_GAP_LIMIT));
      end
    end
    $display("passed over: home %0d's messages for engine %0d were offered%s cycles after their lookups, with gaps of%s cycles",
             HOME, BUSY, delays, gaps);
    $display("passed over: %0d of them were offered after engine %0d's last completion at edge %0d", late, FULL, last_completion);
    if (late > 0) begin
      fail($sformatf("passed over: %0d of home %0d's messages for engine %0d were offered after engine %0d's last completion at edge %0d",
                     late, HOME, BUSY, FULL, last_completion));
    end
    check_counters("passed over");
  endtask

  // Engines 6 and 5 are full, each with 64 lines of two messages, one held at
  // the engine and one in its queue. Homes 3, 4 and 1 wait for engine 6 and
  // homes 0, 2, 5, 6 and 7 for engine 5, six messages each, and home 1 then
  // sends one message for engine 5. Both engines complete a held message at
  // the same edge every 8 cycles. Each completion that engine 5's port takes
  // after the message's lookup frees the tag it carries, and a waiting message
  // keeps the tag of the entry it took, which the issue port shows once the
  // held lines are released. The tag of home 1's message thus numbers its entry
  // among those freed, and it must be one of the first eight.
  task automatic paired_refill();
    localparam int FIRST = 6;
    localparam int SECOND = 5;
    localparam int HOME = 1;
    localparam int LINES = QUEUE / 2;
    localparam int WAITING = 6;
    localparam int FREED = 30;
    localparam int PERIOD = 8;
    int engine [2];
    int first_homes [3];
    int second_homes [5];
    logic [39:0] lines [2][LINES];
    int held [2][LINES];
    int spare [2];
    int waiting_ids [$];
    int lone;
    int entry;
    longint start;
    longint lookup;
    int freed_tags [$];
    int taker [FREED];
    string order;
    engine = '{FIRST, SECOND};
    first_homes = '{3, 4, HOME};
    second_homes = '{0, 2, 5, 6, 7};
    watchdog_cycles = cycle + 20000;
    engines_set(100, 1, 3);
    hold_completions[FIRST] = 1;
    hold_completions[SECOND] = 1;

    // two messages on each of 64 lines per engine
    for (int k = 0; k < LINES; k++) begin
      for (int e = 0; e < 2; e++) begin
        lines[e][k] = new_line(k % ENGINES);
        held[e][k] = new_message(lines[e][k], engine[e]);
        send(e, held[e][k], 0);
        send(e, new_message(lines[e][k], engine[e]), 0);
      end
    end
    wait_dispatched(2000, "paired refill");
    wait_cycles(40);
    if (due_id[FIRST].size() != LINES || due_id[SECOND].size() != LINES) begin
      fail($sformatf("paired refill: engines %0d and %0d hold %0d and %0d messages, expected %0d each",
                     FIRST, SECOND, due_id[FIRST].size(), due_id[SECOND].size(), LINES));
    end

    // waiting messages on lines that no completion below ends
    spare = '{default: FREED};
    for (int k = 0; k < WAITING; k++) begin
      foreach (first_homes[j]) begin
        waiting_ids.push_back(new_message(lines[0][spare[0]], first_homes[j]));
        send((j + k) % 2, waiting_ids[$], 0);
        spare[0]++;
      end
      foreach (second_homes[j]) begin
        waiting_ids.push_back(new_message(lines[1][spare[1]], second_homes[j]));
        send((j + k + 1) % 2, waiting_ids[$], 0);
        spare[1]++;
      end
    end
    wait_dispatched(400, "paired refill");
    lone = new_message(lines[1][spare[1]], HOME);
    waiting_ids.push_back(lone);
    send(0, lone, 0);
    wait_dispatched(400, "paired refill");
    wait_cycles(20);
    lookup = model.messages[lone].credit_edge + 3;

    start = cycle + 2;
    for (int g = 0; g < FREED; g++) begin
      complete_at(held[0][g], start + g * PERIOD);
      complete_at(held[1][g], start + g * PERIOD);
    end
    wait_cycles(FREED * PERIOD + 20);
    for (int g = 0; g < FREED; g++) begin
      for (int e = 0; e < 2; e++) begin
        if (!model.messages[held[e][g]].completed || model.line_state(lines[e][g]).last_complete != start + g * PERIOD) begin
          fail($sformatf("paired refill: engine %0d did not complete id %0d at edge %0d", engine[e], held[e][g], start + g * PERIOD));
        end
      end
    end
    release_held(1, 4);
    wait_done(6000, "paired refill drain");

    for (int g = 0; g < FREED; g++) begin
      if (start + g * PERIOD > lookup) begin
        freed_tags.push_back(model.messages[held[1][g]].tag);
      end
    end
    taker = '{default: -1};
    entry = -1;
    foreach (waiting_ids[k]) begin
      ahs_tb_message m;
      m = model.messages[waiting_ids[k]];
      if (m.engine == SECOND) begin
        foreach (freed_tags[j]) begin
          if (freed_tags[j] == m.tag) begin
            taker[j] = home_of(m.msg, gen_seed, gen_mask);
            if (m.id == lone) begin
              entry = j;
            end
          end
        end
      end
    end
    order = "";
    foreach (freed_tags[j]) begin
      if (taker[j] < 0) begin
        order = {order, " -"};
      end else begin
        order = {order, $sformatf(" %0d", taker[j])};
      end
    end
    $display("paired refill: entries of engine %0d freed after the lookup at edge %0d went to homes%s", SECOND, lookup, order);
    if (entry < 0) begin
      fail($sformatf("paired refill: home %0d's message for engine %0d took none of the %0d entries freed after its lookup",
                     HOME, SECOND, freed_tags.size()));
    end else begin
      order = "";
      for (int j = 0; j < entry; j++) begin
        order = {order, $sformatf(" %0d", taker[j])};
      end
      if (entry == 0) begin
        order = " none";
      end
      $display("paired refill: home %0d's message for engine %0d took freed entry %0d (homes ahead:%s)", HOME, SECOND, entry + 1, order);
      if (entry >= ENGINES) begin
        fail($sformatf("paired refill: home %0d's message for engine %0d took freed entry %0d, after %0d grants to other homes, the bound is entry %0d",
                       HOME, SECOND, entry + 1, entry, ENGINES));
      end
    end
    check_counters("paired refill");
  endtask

  // One message of home 1 waits alone for the full engine while the stream
  // runs, as in refill_offer, but the completion of its line's held message
  // comes 3 to 12 cycles after its lookup and the next trial starts 20 to 30
  // cycles after the offer, both at random, so the owner's turn can rest at
  // any home when the message starts to count. The offer must still come 7
  // cycles after the completion.
  task automatic lone_refill();
    localparam int FULL = 6;
    localparam int BUSY = 2;
    localparam int HOME = 1;
    localparam int TRIALS = 60;
    int offers [int];
    int delays [int];
    int exact;
    longint start;
    string text;
    watchdog_cycles = cycle + 20000;
    full_setup(FULL, BUSY);
    stream_start(FULL, BUSY);
    exact = 0;
    start = cycle + 2;
    for (int k = 0; k < TRIALS; k++) begin
      int waiting;
      int delay;
      int count;
      longint lookup;
      longint completion;
      ahs_tb_message m;
      waiting = new_message(full_lines[k], HOME);
      send(0, waiting, start);
      count = 0;
      while (!model.messages[waiting].dispatched && count < 100) begin
        @(negedge core_clk);
        count++;
      end
      m = model.messages[waiting];
      if (!m.dispatched) begin
        fail($sformatf("lone refill %0d: id %0d of home %0d not dispatched", k, waiting, HOME));
        break;
      end

      // delays of 3 to 6 in about seven trials of ten, because an early completion leaves the turn furthest to walk
      delay = $urandom_range(1) ? 3 + $urandom_range(3) : 3 + $urandom_range(9);
      delays[delay]++;
      lookup = m.credit_edge + 3;
      completion = lookup + delay;
      complete_at(full_ids[k], completion);

      wait_issue_of(waiting, 60);
      if (model.messages[full_ids[k]].completed && model.line_state(full_lines[k]).last_complete == completion && m.offered) begin
        int refill;
        refill = int'(m.offer_edge - completion);
        offers[refill]++;
        if (refill == QUEUE_REFILL) begin
          exact++;
        end else begin
          fail($sformatf("lone refill %0d: completion at edge %0d, lookup + %0d, and the message waiting alone at home %0d loaded engine %0d's issue register %0d cycles after it (first sampled %0d edges after), expected %0d",
                         k, completion, delay, HOME, FULL, refill, refill + 1, QUEUE_REFILL));
        end
        if (m.tag != model.messages[full_ids[k]].tag) begin
          fail($sformatf("lone refill %0d: the waiting message took tag %0d, the only free one is %0d", k, m.tag, model.messages[full_ids[k]].tag));
        end
        start = m.offer_edge + 20 + $urandom_range(10);
      end else begin
        fail($sformatf("lone refill %0d: the completion of id %0d at edge %0d, lookup + %0d, or the offer of id %0d did not happen",
                       k, full_ids[k], completion, delay, waiting));
        start = cycle + 20 + $urandom_range(10);
      end
    end

    text = "";
    foreach (offers[n]) begin
      text = {text, $sformatf(" %0d (%0d)", n, offers[n])};
    end
    $display("lone refill: %0d of %0d waiting messages were offered %0d cycles after the completion, cycles (trials):%s",
             exact, TRIALS, QUEUE_REFILL, text);
    text = "";
    foreach (delays[n]) begin
      text = {text, $sformatf(" %0d (%0d)", n, delays[n])};
    end
    $display("lone refill: completions after the lookup, cycles (trials):%s", text);
    stream_stop("lone refill");
    release_held(1, 4);
    wait_done(6000, "lone refill drain");
    check_counters("lone refill");
  endtask

  task automatic wait_dispatch_of(int id, int limit);
    int count;
    count = 0;
    while (!model.messages[id].dispatched && count < limit) begin
      @(negedge core_clk);
      count++;
    end
  endtask

  // the message of a line that an engine holds without a completion due, or -1
  function automatic int held_on(int e, logic [39:0] line);
    foreach (due_id[e][k]) begin
      if (due_edge[e][k] == NEVER && line_of(model.body(due_id[e][k])) == line) begin
        return due_id[e][k];
      end
    end
    return -1;
  endfunction

  function automatic int open_count(ref int ids [$], input bit unissued);
    int count;
    count = 0;
    foreach (ids[k]) begin
      ahs_tb_message m;
      m = model.messages[ids[k]];
      if (m.accepted && !m.lost && !m.completed && (!unissued || !m.issued)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Engines 6 and 3 are full, and the stream keeps engine 2 wanted by every
  // home but home 1. In each trial home 1 takes three messages for engine 2,
  // one for engine 3 that waits behind one of home 5, and last one that waits
  // alone for engine 6. Engine 3 frees two entries at edges Eq and Eq + 1, so
  // that its turn passes from home 5 to home 1 about when the space of engine
  // 6 returns after its completion at Eo, 1 to 3 cycles after Eq. The message
  // for engine 6 must still be offered with the freed tag 7 cycles after Eo.
  // Home 1's channel carries no stream while its messages are sent, so that
  // they are dispatched back to back behind no message of a full home. The
  // seven rotations of these roles follow with 12 trials each, so that every
  // engine is once the full engine and once the turned one, and every home
  // once takes the part of home 1.
  task automatic turned_refill();
    turned_refill_roles(6, 3, 2, 1, 5, 60, 1);
    for (int r = 1; r < ENGINES; r++) begin
      turned_refill_roles((6 + r) % ENGINES, (3 + r) % ENGINES, (2 + r) % ENGINES, (1 + r) % ENGINES, (5 + r) % ENGINES, 12, 0);
    end
  endtask

  // one configuration of turned_refill, named by its roles unless it is the first
  task automatic turned_refill_roles(int full, int turned, int busy, int home, int ahead, int trials, bit first);
    localparam int SINGLE = 96;
    localparam int DOUBLE = 16;
    localparam int TURNED_LINES = 32;
    localparam int TURNED_DEPTH = 4;
    localparam int BUSY_SENT = 3;
    localparam int MOST_TRIALS = 60;
    logic [39:0] single_lines [CHANNELS][$];
    logic [39:0] turned_lines [CHANNELS][$];
    int lanes [CHANNELS][$];
    int turned_next [CHANNELS];
    int full_set [$];
    int turned_set [$];
    int setup_last;
    int busy_ids [MOST_TRIALS][BUSY_SENT];
    int pair_ids [MOST_TRIALS][2];
    int pair_tags [MOST_TRIALS][2];
    longint refill_edge [MOST_TRIALS];
    int offset [MOST_TRIALS];
    int measured [int];
    int totals [int];
    int exact [4];
    int busy_held;
    int pair_held;
    int ran;
    int busy_count;
    int busy_idle_most;
    longint busy_from;
    longint busy_cycles;
    longint busy_taken;
    longint start;
    string text;
    string roles;
    string name;
    string trial;
    roles = first ? "" : $sformatf(", full %0d turned %0d busy %0d home %0d ahead %0d", full, turned, busy, home, ahead);
    name = {"turned refill", roles};
    watchdog_cycles = cycle + 20000;
    if (gen_seed !== 32'h0 || gen_mask !== 8'hFF) begin
      fail($sformatf("%s: SEED %h and ENABLE %h, expected the reset values", name, gen_seed, gen_mask));
    end
    engines_set(100, 1, 3);
    hold_completions[full] = 1;
    hold_completions[turned] = 1;
    hold_completions[busy] = 1;

    // full engine: 96 lines of one message and 16 of two
    for (int k = 0; k < SINGLE + DOUBLE; k++) begin
      logic [39:0] line;
      line = new_line(k % ENGINES);
      if (k < SINGLE) begin
        single_lines[bank_channel(line)].push_back(line);
      end
      for (int j = 0; j < (k < SINGLE ? 1 : 2); j++) begin
        full_set.push_back(new_message(line, full));
        send(k % 2, full_set[$], 0);
      end
    end

    // turned engine: four messages on each of 32 lines
    for (int k = 0; k < TURNED_LINES; k++) begin
      logic [39:0] line;
      line = new_line(k % ENGINES);
      turned_lines[bank_channel(line)].push_back(line);
      for (int j = 0; j < TURNED_DEPTH; j++) begin
        turned_set.push_back(new_message(line, turned));
        send(k % 2, turned_set[$], 0);
      end
    end

    // busy engine: one message on each stream line
    busy_lines.delete();
    for (int k = 0; k < STREAM_LINES; k++) begin
      busy_lines.push_back(new_line(k % ENGINES));
      lanes[bank_channel(busy_lines[$])].push_back(k);
      send(k % 2, new_message(busy_lines[$], busy), 0);
    end
    wait_dispatched(2000, name);
    wait_cycles(40);
    if (due_id[full].size() != SINGLE + DOUBLE || due_id[turned].size() != TURNED_LINES || due_id[busy].size() != STREAM_LINES
        || open_count(full_set, 0) != QUEUE || open_count(turned_set, 0) != QUEUE) begin
      fail($sformatf("%s: engines %0d, %0d and %0d have %0d, %0d and %0d messages in service, and engines %0d and %0d hold %0d and %0d, expected %0d, %0d, %0d, %0d and %0d",
                     name, full, turned, busy, due_id[full].size(), due_id[turned].size(), due_id[busy].size(), full, turned,
                     open_count(full_set, 0), open_count(turned_set, 0), SINGLE + DOUBLE, TURNED_LINES, STREAM_LINES, QUEUE, QUEUE));
    end
    setup_last = model.messages.size() - 1;

    stream_watch.delete();
    stream_pause = '{default: 0};
    stream_on = 1;
    fork
      spread_stream(busy, home);
    join_none
    wait_cycles(200);

    exact = '{default: 0};
    turned_next = '{default: 0};
    start = cycle + 2;
    ran = 0;
    busy_cycles = 0;
    busy_taken = 0;
    busy_idle_most = 0;
    for (int k = 0; k < trials; k++) begin
      logic [39:0] pair_lines [2];
      logic [39:0] alone_line;
      int channel;
      int ahead_channel;
      int count;
      int waiting;
      int full_held;
      int turned_held [2];
      int freed;
      int refill;
      longint turned_edge;
      ahs_tb_message m;
      trial = $sformatf("turned refill %0d%s", k, roles);
      channel = k % 2;
      ahead_channel = 1 - channel;
      while (cycle < start - 1) begin
        @(negedge core_clk);
      end

      // the ahead home's message for the turned engine, while the home's channel drains
      pair_lines[0] = turned_lines[ahead_channel][turned_next[ahead_channel] % turned_lines[ahead_channel].size()];
      pair_lines[1] = turned_lines[channel][turned_next[channel] % turned_lines[channel].size()];
      turned_next[ahead_channel]++;
      turned_next[channel]++;
      stream_pause[channel] = 1;
      pair_ids[k][0] = new_message(pair_lines[0], ahead);
      turned_set.push_back(pair_ids[k][0]);
      send(ahead_channel, pair_ids[k][0], start);
      wait_dispatch_of(pair_ids[k][0], 200);
      count = 0;
      while ((mesh_ids[channel].size() > 0 || model.undispatched[channel].size() > 0) && count < 200) begin
        @(negedge core_clk);
        count++;
      end
      if (!model.messages[pair_ids[k][0]].dispatched || mesh_ids[channel].size() > 0 || model.undispatched[channel].size() > 0) begin
        fail($sformatf("%s: id %0d of home %0d for engine %0d not dispatched, or channel %0d not drained", trial, pair_ids[k][0], ahead, turned, channel));
        break;
      end

      // The ahead home's message waits for a slot that a grant at the busy
      // engine frees, which locks each trial to the same point of that engine's
      // turn. The home's messages therefore follow 0 to 4 cycles later, at random.
      wait_cycles($urandom_range(4));

      // the home: three for the busy engine, one for the turned one, then one alone for the full one
      for (int j = 0; j < BUSY_SENT; j++) begin
        logic [39:0] line;
        line = busy_lines[lanes[channel][(BUSY_SENT * k + j) % lanes[channel].size()]];
        busy_ids[k][j] = new_message(line, home);
        stream_watch.push_back(busy_ids[k][j]);
        send(channel, busy_ids[k][j], 0);
      end
      pair_ids[k][1] = new_message(pair_lines[1], home);
      turned_set.push_back(pair_ids[k][1]);
      send(channel, pair_ids[k][1], model.messages[pair_ids[k][0]].credit_edge + 2);
      alone_line = single_lines[channel][k / 2];
      waiting = new_message(alone_line, home);
      full_set.push_back(waiting);
      send(channel, waiting, 0);
      wait_dispatch_of(waiting, 200);
      stream_pause[channel] = 0;
      m = model.messages[waiting];
      if (!m.dispatched || !m.dispatch_exact) begin
        fail($sformatf("%s: id %0d of home %0d for engine %0d not dispatched, or its credit pulse does not give its lookup", trial, waiting, home, full));
        break;
      end
      if (model.messages[pair_ids[k][1]].credit_edge < model.messages[pair_ids[k][0]].credit_edge + 3) begin
        fail($sformatf("%s: homes %0d and %0d were dispatched for engine %0d at edges %0d and %0d, less than 3 cycles apart",
                       trial, ahead, home, turned, model.messages[pair_ids[k][0]].credit_edge, model.messages[pair_ids[k][1]].credit_edge));
      end

      // completions at Eq, Eq + 1 and Eo
      refill_edge[k] = m.credit_edge + 3 + 8;
      offset[k] = 1 + k % 3;
      turned_edge = refill_edge[k] - offset[k];
      full_held = held_on(full, alone_line);
      turned_held[0] = held_on(turned, pair_lines[0]);
      turned_held[1] = held_on(turned, pair_lines[1]);
      if (full_held < 0 || turned_held[0] < 0 || turned_held[1] < 0 || turned_edge <= cycle + 1) begin
        fail($sformatf("%s: no held message to complete on the lines of engines %0d and %0d, or edge %0d already passed", trial, full, turned, turned_edge));
        break;
      end

      // both engines full, and the message alone for the full one
      if (due_id[full].size() != SINGLE + DOUBLE || open_count(full_set, 0) != QUEUE + 1 || open_count(full_set, 1) != DOUBLE + 1
          || due_id[turned].size() != TURNED_LINES || open_count(turned_set, 0) != QUEUE + 2) begin
        fail($sformatf("%s: before the completions engine %0d holds %0d messages (%0d in service) and %0d more wait for it, engine %0d holds %0d (%0d in service), expected %0d (%0d), 1 and %0d (%0d)",
                       trial, full, open_count(full_set, 0) - 1, due_id[full].size(), open_count(full_set, 1) - DOUBLE,
                       turned, open_count(turned_set, 0) - 2, due_id[turned].size(), QUEUE, SINGLE + DOUBLE, QUEUE, TURNED_LINES));
      end
      foreach (full_set[j]) begin
        if (full_set[j] > setup_last && full_set[j] != waiting && !model.messages[full_set[j]].issued) begin
          fail($sformatf("%s: id %0d of an earlier trial still waits for engine %0d", trial, full_set[j], full));
        end
      end
      freed = model.messages[full_held].tag;
      pair_tags[k][0] = model.messages[turned_held[0]].tag;
      pair_tags[k][1] = model.messages[turned_held[1]].tag;
      complete_at(turned_held[0], turned_edge);
      complete_at(turned_held[1], turned_edge + 1);
      complete_at(full_held, refill_edge[k]);
      ran++;
      busy_count = issue_count[busy];
      busy_from = cycle;

      wait_issue_of(waiting, 60);
      if (!model.messages[full_held].completed || model.line_state(alone_line).last_complete != refill_edge[k]
          || !model.messages[turned_held[0]].completed || model.line_state(pair_lines[0]).last_complete != turned_edge
          || !model.messages[turned_held[1]].completed || model.line_state(pair_lines[1]).last_complete != turned_edge + 1
          || !m.offered) begin
        fail($sformatf("%s: the completions of ids %0d, %0d and %0d at edges %0d, %0d and %0d, or the offer of id %0d, did not happen",
                       trial, turned_held[0], turned_held[1], full_held, turned_edge, turned_edge + 1, refill_edge[k], waiting));
        start = cycle + 20 + $urandom_range(10);
        continue;
      end

      // the busy engine's messages taken in the trial, checked over all trials below
      busy_count = issue_count[busy] - busy_count;
      busy_cycles += cycle - busy_from;
      busy_taken += busy_count;
      busy_idle_most = busy_idle_most > int'(cycle - busy_from) - busy_count ? busy_idle_most : int'(cycle - busy_from) - busy_count;

      refill = int'(m.offer_edge - refill_edge[k]);
      measured[100 * offset[k] + refill]++;
      if (refill == QUEUE_REFILL) begin
        exact[offset[k]]++;
      end else begin
        fail($sformatf("%s: Eo %0d, Eq = Eo - %0d, and the message waiting alone at home %0d loaded engine %0d's issue register %0d cycles after Eo (first sampled %0d edges after), expected %0d",
                       trial, refill_edge[k], offset[k], home, full, refill, refill + 1, QUEUE_REFILL));
      end
      if (m.tag != freed) begin
        fail($sformatf("%s: the waiting message took tag %0d, the only free one is %0d", trial, m.tag, freed));
      end
      start = m.offer_edge + 20 + $urandom_range(10);
    end
    stream_stop(name);
    wait_cycles(100);
    release_held(1, 4);
    wait_done(6000, {name, " drain"});

    // An entry freed at Eq is granted in cycle Eq + 3 at the earliest, so the
    // two messages that take the entries freed at Eq and Eq + 1 were in their slots at Eo.
    pair_held = 0;
    for (int k = 0; k < ran; k++) begin
      int tags [2];
      trial = $sformatf("turned refill %0d%s", k, roles);
      tags[0] = model.messages[pair_ids[k][0]].tag;
      tags[1] = model.messages[pair_ids[k][1]].tag;
      if ((tags[0] == pair_tags[k][0] && tags[1] == pair_tags[k][1]) || (tags[0] == pair_tags[k][1] && tags[1] == pair_tags[k][0])) begin
        pair_held++;
      end else begin
        fail($sformatf("%s: the messages of homes %0d and %0d for engine %0d took tags %0d and %0d, and the entries freed at Eq and Eq + 1 had tags %0d and %0d",
                       trial, ahead, home, turned, tags[0], tags[1], pair_tags[k][0], pair_tags[k][1]));
      end
    end

    // A message granted in cycle g is offered at edge g + 3 at the earliest,
    // so one that was still in the home's slots after Eo is offered at Eo + 4 or later.
    busy_held = 0;
    for (int k = 0; k < ran; k++) begin
      bit held;
      trial = $sformatf("turned refill %0d%s", k, roles);
      held = 0;
      text = "";
      for (int j = 0; j < BUSY_SENT; j++) begin
        longint offer;
        offer = model.messages[busy_ids[k][j]].offer_edge;
        held |= offer >= refill_edge[k] + 4;
        text = {text, $sformatf(" %0d", offer - refill_edge[k])};
      end
      if (held) begin
        busy_held++;
      end else begin
        fail($sformatf("%s: home %0d's messages for engine %0d were offered at Eo +%s, so none of them was still in its slots at Eo",
                       trial, home, busy, text));
      end
    end

    // The busy engine's input is wanted by several homes in every cycle, so
    // the engine takes a message in nearly every cycle of the trials. Its
    // issue register can still stay empty for a cycle or more, when the
    // messages granted to it wait in its queue for the completion of their
    // line's held message, which the stream times from the lookups, so the
    // count is checked over all trials of the configuration.
    if (10 * busy_taken < 9 * busy_cycles) begin
      fail($sformatf("%s: engine %0d took only %0d messages in the %0d cycles of the trials up to the offers", name, busy, busy_taken, busy_cycles));
    end

    text = "";
    for (int d = 1; d <= 3; d++) begin
      text = {text, $sformatf(" %0d (%0d)", d, exact[d])};
    end
    if (first) begin
      $display("turned refill: %0d of %0d waiting messages were offered %0d cycles after the completion, by Eo - Eq:%s",
               exact[1] + exact[2] + exact[3], trials, QUEUE_REFILL, text);
      text = "";
      for (int d = 1; d <= 3; d++) begin
        text = {text, $sformatf("%s Eo - Eq = %0d:", d > 1 ? "," : "", d)};
        foreach (measured[n]) begin
          if (n / 100 == d) begin
            text = {text, $sformatf(" %0d (%0d)", n % 100, measured[n])};
          end
        end
      end
      $display("turned refill: cycles from Eo to the offer (trials), %s", text.substr(1, text.len() - 1));
      $display("turned refill: home %0d still held its message for engine %0d at Eo in %0d trials and one for engine %0d in %0d, of %0d, and engine %0d took %0d messages in %0d cycles of the trials, with at most %0d cycles without one in a trial",
               home, turned, pair_held, busy, busy_held, trials, busy, busy_taken, busy_cycles, busy_idle_most);
    end else begin
      foreach (measured[n]) begin
        totals[n % 100] += measured[n];
      end
      text = {text, ", cycles (trials):"};
      foreach (totals[n]) begin
        text = {text, $sformatf(" %0d (%0d)", n, totals[n])};
      end
      $display("%s: %0d of %0d waiting messages were offered %0d cycles after the completion, by Eo - Eq:%s, and home %0d still held its messages for engines %0d and %0d at Eo in %0d and %0d trials, and engine %0d took %0d messages in %0d cycles",
               name, exact[1] + exact[2] + exact[3], trials, QUEUE_REFILL, text, home, turned, busy, pair_held, busy_held, busy, busy_taken, busy_cycles);
    end
    check_counters(name);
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

  // single lines of the engines that full_fill makes full, and every message sent to each engine
  logic [39:0] lone_lines [ENGINES][$];
  int sent_to [ENGINES][$];

  // Engine e takes one message on each of singles lines in banks 0 to 3 and
  // the rest of its 128 entries as lines of depth messages, and completes
  // none. A completion on a single line then frees one entry and leaves that
  // line with nothing in the queue.
  function automatic void full_fill(int e, int singles, int depth);
    lone_lines[e].delete();
    sent_to[e].delete();
    hold_completions[e] = 1;
    for (int k = 0; k < singles; k++) begin
      lone_lines[e].push_back(new_line(k % (ENGINES / 2)));
      sent_to[e].push_back(new_message(lone_lines[e][$], e));
      send(0, sent_to[e][$], 0);
    end
    for (int k = 0; k < (QUEUE - singles) / depth; k++) begin
      logic [39:0] line;
      line = new_line(k % ENGINES);
      for (int j = 0; j < depth; j++) begin
        sent_to[e].push_back(new_message(line, e));
        send(k % 2, sent_to[e][$], 0);
      end
    end
  endfunction

  // 128 held by the engine, one in service on every line, and waiting more in the homes
  function automatic bit full_check(string what, int e, int singles, int depth, int waiting);
    int ids [$];
    int lines;
    ids = sent_to[e];
    lines = singles + (QUEUE - singles) / depth;
    if (due_id[e].size() != lines || open_count(ids, 0) != QUEUE + waiting
        || open_count(ids, 1) != (lines - singles) * (depth - 1) + waiting) begin
      fail($sformatf("%s: engine %0d has %0d messages in service, %0d open and %0d not issued, expected %0d, %0d and %0d",
                     what, e, due_id[e].size(), open_count(ids, 0), open_count(ids, 1),
                     lines, QUEUE + waiting, (lines - singles) * (depth - 1) + waiting));
      return 0;
    end
    return 1;
  endfunction

  // Engines 6 and 5 are full, and home 1 holds one message alone for each.
  // When both engines complete the held message of those lines at the same
  // edge E, the older message must be offered 7 cycles after E and the
  // younger 8. With the completions at E and E + 1, in either order, both are
  // offered 7 cycles after their own.
  task automatic paired_exception();
    localparam int HOME = 1;
    localparam int SINGLE = 8;
    localparam int DEPTH = 8;
    localparam int TRIALS = 40;
    int engine [2];
    int setup_last;
    int exact [2];
    int kinds [2];
    int older_count [2];
    int measured [int];
    longint start;
    string text;
    engine = '{6, 5};
    watchdog_cycles = cycle + 20000;
    if (gen_seed !== 32'h0 || gen_mask !== 8'hFF) begin
      fail($sformatf("paired exception: SEED %h and ENABLE %h, expected the reset values", gen_seed, gen_mask));
    end
    engines_set(100, 1, 3);
    foreach (engine[j]) begin
      full_fill(engine[j], SINGLE, DEPTH);
    end
    wait_dispatched(3000, "paired exception");
    wait_cycles(40);
    foreach (engine[j]) begin
      void'(full_check("paired exception", engine[j], SINGLE, DEPTH, 0));
    end
    setup_last = model.messages.size() - 1;

    exact = '{default: 0};
    kinds = '{default: 0};
    older_count = '{default: 0};
    start = cycle + 2;
    for (int k = 0; k < TRIALS; k++) begin
      bit together;
      bit alone;
      int older;
      int first;
      int ids [2];
      int held [2];
      int freed [2];
      int refill [2];
      int expected [2];
      logic [39:0] lines [2];
      longint completion [2];
      longint edge_number;
      bit good;
      together = k % 2 == 0;
      older = (k / 2) % 2;
      first = together || (k / 4) % 2 == 0 ? older : 1 - older;
      while (cycle < start - 1) begin
        @(negedge core_clk);
      end

      // the older message first, on one channel
      for (int j = 0; j < 2; j++) begin
        lines[j] = lone_lines[engine[j]][k % SINGLE];
        ids[j] = new_message(lines[j], HOME);
        sent_to[engine[j]].push_back(ids[j]);
      end
      send(0, ids[older], start);
      send(0, ids[1 - older], start + 1 + $urandom_range(2));
      wait_dispatch_of(ids[1 - older], 200);
      if (!model.messages[ids[0]].dispatched || !model.messages[ids[1]].dispatched
          || !model.messages[ids[0]].dispatch_exact || !model.messages[ids[1]].dispatch_exact
          || model.messages[ids[older]].credit_edge >= model.messages[ids[1 - older]].credit_edge) begin
        fail($sformatf("paired exception %0d: ids %0d and %0d of home %0d not dispatched one after the other with exact credit pulses", k, ids[older], ids[1 - older], HOME));
        break;
      end
      edge_number = model.messages[ids[1 - older]].credit_edge + 3 + 3 + $urandom_range(4);
      for (int j = 0; j < 2; j++) begin
        held[j] = held_on(engine[j], lines[j]);
      end
      if (held[0] < 0 || held[1] < 0 || edge_number <= cycle + 1) begin
        fail($sformatf("paired exception %0d: no held message on the lines of engines %0d and %0d, or edge %0d already passed", k, engine[0], engine[1], edge_number));
        break;
      end

      // both engines full, and each message the only one waiting for its engine
      alone = 1;
      for (int j = 0; j < 2; j++) begin
        alone &= full_check($sformatf("paired exception %0d", k), engine[j], SINGLE, DEPTH, 1);
        foreach (sent_to[engine[j]][n]) begin
          int id;
          id = sent_to[engine[j]][n];
          if (id > setup_last && id != ids[j] && !model.messages[id].issued) begin
            fail($sformatf("paired exception %0d: id %0d of an earlier trial still waits for engine %0d", k, id, engine[j]));
            alone = 0;
          end
        end
      end

      completion[first] = edge_number;
      completion[1 - first] = edge_number + (together ? 0 : 1);
      for (int j = 0; j < 2; j++) begin
        freed[j] = model.messages[held[j]].tag;
        complete_at(held[j], completion[j]);
      end
      wait_issue_of(ids[0], 60);
      wait_issue_of(ids[1], 60);
      good = alone;
      for (int j = 0; j < 2; j++) begin
        if (!model.messages[held[j]].completed || model.line_state(lines[j]).last_complete != completion[j] || !model.messages[ids[j]].offered) begin
          fail($sformatf("paired exception %0d: the completion of id %0d at edge %0d or the offer of id %0d at engine %0d did not happen",
                         k, held[j], completion[j], ids[j], engine[j]));
          good = 0;
        end
      end
      if (!good) begin
        start = cycle + 20 + $urandom_range(10);
        continue;
      end

      // home 1 sends one request per cycle, so the younger of two owed at once goes one cycle later
      for (int j = 0; j < 2; j++) begin
        refill[j] = int'(model.messages[ids[j]].offer_edge - completion[j]);
        expected[j] = together && j != older ? QUEUE_REFILL + 1 : QUEUE_REFILL;
        if (refill[j] != expected[j]) begin
          good = 0;
          fail($sformatf("paired exception %0d: completions at edges %0d (engine %0d) and %0d (engine %0d), and home %0d's %s message loaded engine %0d's issue register %0d cycles after its completion (first sampled %0d edges after), expected %0d",
                         k, completion[0], engine[0], completion[1], engine[1], HOME, j == older ? "older" : "younger",
                         engine[j], refill[j], refill[j] + 1, expected[j]));
        end
        if (model.messages[ids[j]].tag != freed[j]) begin
          good = 0;
          fail($sformatf("paired exception %0d: the message for engine %0d took tag %0d, the only free one is %0d", k, engine[j], model.messages[ids[j]].tag, freed[j]));
        end
      end
      kinds[together]++;
      older_count[older]++;
      measured[10000 * together + 100 * refill[older] + refill[1 - older]]++;
      if (good) begin
        exact[together]++;
      end
      start = (model.messages[ids[0]].offer_edge > model.messages[ids[1]].offer_edge ? model.messages[ids[0]].offer_edge : model.messages[ids[1]].offer_edge)
              + 10 + $urandom_range(10);
    end

    $display("paired exception: completions at one edge, older offered at %0d and younger at %0d cycles in %0d of %0d trials; completions one cycle apart, both at %0d in %0d of %0d",
             QUEUE_REFILL, QUEUE_REFILL + 1, exact[1], kinds[1], QUEUE_REFILL, exact[0], kinds[0]);
    text = "";
    foreach (measured[n]) begin
      text = {text, $sformatf("%s %s %0d/%0d (%0d)", text.len() > 0 ? "," : "", n / 10000 == 1 ? "at one edge" : "one cycle apart",
                              (n % 10000) / 100, n % 100, measured[n])};
    end
    $display("paired exception: cycles from completion to offer, older/younger (trials):%s, and the older was for engine %0d in %0d trials and for engine %0d in %0d",
             text, engine[0], older_count[0], engine[1], older_count[1]);
    release_held(1, 4);
    wait_done(6000, "paired exception drain");
    check_counters("paired exception");
  endtask

  // Engines 6, 5 and 3 are full and home 1 is the only home with messages for
  // them. They complete held messages one per cycle in rotation, each freeing
  // one entry that home 1's next message for that engine takes, so home 1 has
  // an owed request in every cycle. Meanwhile home 1 gets a message M for
  // engine 2, which has space and no other message waiting. Owed requests
  // alone would hold M until the chain ends. Because each owner is requested
  // from the owed class at most once between two of the home's other
  // requests, M must go after at most one owed request per other owner.
  //
  // The bound on M's offer, from its lookup result at edge L: the slot is
  // ready at L + 2, and M counts from cycle L + 4, after the registered
  // wait report. No other home has a message for engine 2, so its turn
  // reaches home 1 in cycle L + 5, and home 1, holding a turn at an owner
  // with space, is granted in the cycle after, so the request is registered
  // at L + 5. Each older message of home 1 still waiting then goes first and
  // adds one cycle, and ahead of each of these requests and of M's own the
  // owed requests add at most one cycle per other owner (3). A request
  // registered at edge R loads the issue register at R + 4 (E6 to E10), the
  // same 4 cycles that give the offer at 7 cycles after a completion whose
  // freed entry is requested in the cycle its space rises. The offer is then
  // at most at L + 9 + 3 + 4 * older. The older messages counted are the
  // chain messages looked up before M, or in its cycle from a lower bank,
  // whose requests are registered at L + 5 or later.
  task automatic owed_chain();
    localparam int HOME = 1;
    localparam int SPACE = 2;
    localparam int OWNERS = 3;
    localparam int SINGLE = 16;
    localparam int DEPTH = 8;
    localparam int SPACE_LINES = 16;
    localparam int CHAIN = OWNERS * SINGLE;
    localparam int TRIALS = 10;
    localparam int AFTER_BOUND = 12;
    int engine [OWNERS];
    int offsets [int];
    int waits [int];
    int olders [int];
    int passed;
    int shortest_after;
    longint start;
    string text;
    engine = '{6, 5, 3};
    watchdog_cycles = cycle + 20000;
    if (gen_seed !== 32'h0 || gen_mask !== 8'hFF) begin
      fail($sformatf("owed chain: SEED %h and ENABLE %h, expected the reset values", gen_seed, gen_mask));
    end
    engines_set(100, 1, 3);
    foreach (engine[j]) begin
      full_fill(engine[j], SINGLE, DEPTH);
    end

    // engine 2: one held message on each of 16 lines in banks 4 to 7
    lone_lines[SPACE].delete();
    sent_to[SPACE].delete();
    hold_completions[SPACE] = 1;
    for (int k = 0; k < SPACE_LINES; k++) begin
      lone_lines[SPACE].push_back(new_line(ENGINES / 2 + k % (ENGINES / 2)));
      sent_to[SPACE].push_back(new_message(lone_lines[SPACE][$], SPACE));
      send(1, sent_to[SPACE][$], 0);
    end
    wait_dispatched(4000, "owed chain");
    wait_cycles(40);

    passed = 0;
    shortest_after = CHAIN;
    start = cycle + 2;
    for (int k = 0; k < TRIALS; k++) begin
      int chain [CHAIN];
      int held [CHAIN];
      int freed [CHAIN];
      longint completion [CHAIN];
      longint first_edge;
      int scheduled;
      int lone;
      int space_held;
      longint lookup;
      longint bound;
      longint last_offer;
      int older;
      int after_count;
      int after_bound;
      int count;
      int space_ids [$];
      bit good;
      while (cycle < start - 1) begin
        @(negedge core_clk);
      end

      // the owners full, with nothing waiting for them, and engine 2 with space
      good = 1;
      foreach (engine[j]) begin
        good &= full_check($sformatf("owed chain %0d", k), engine[j], SINGLE, DEPTH, 0);
      end
      space_ids = sent_to[SPACE];
      if (due_id[SPACE].size() != SPACE_LINES || open_count(space_ids, 0) != SPACE_LINES) begin
        fail($sformatf("owed chain %0d: engine %0d holds %0d messages with %0d open, expected %0d", k, SPACE, due_id[SPACE].size(),
                       open_count(space_ids, 0), SPACE_LINES));
        good = 0;
      end

      // one chain message per cycle on channel 0, and M on channel 1 at a point of the chain
      for (int g = 0; g < CHAIN; g++) begin
        int e;
        e = engine[g % OWNERS];
        chain[g] = new_message(lone_lines[e][g / OWNERS], HOME);
        sent_to[e].push_back(chain[g]);
        send(0, chain[g], start + g);
      end
      lone = new_message(lone_lines[SPACE][k % SPACE_LINES], HOME);
      sent_to[SPACE].push_back(lone);
      send(1, lone, start + 5 + k);

      // A chain message's completion is 3 cycles after its lookup, so its slot
      // is ready at that edge. M's line stays owned by engine 2 because its
      // held message completes one cycle after M's lookup.
      scheduled = 0;
      space_held = -1;
      count = 0;
      while ((scheduled < CHAIN || space_held < 0) && count < 400) begin
        while (scheduled < CHAIN && model.messages[chain[scheduled]].dispatched) begin
          int e;
          e = engine[scheduled % OWNERS];
          if (scheduled == 0) begin
            first_edge = model.messages[chain[0]].credit_edge + 6;
          end
          completion[scheduled] = first_edge + scheduled;
          held[scheduled] = held_on(e, lone_lines[e][scheduled / OWNERS]);
          if (held[scheduled] < 0 || completion[scheduled] <= cycle + 1) begin
            fail($sformatf("owed chain %0d: no held message on chain line %0d of engine %0d, or edge %0d already passed", k, scheduled / OWNERS, e, completion[scheduled]));
            good = 0;
            freed[scheduled] = -1;
          end else begin
            freed[scheduled] = model.messages[held[scheduled]].tag;
            complete_at(held[scheduled], completion[scheduled]);
          end
          scheduled++;
        end
        if (space_held < 0 && model.messages[lone].dispatched) begin
          lookup = model.messages[lone].credit_edge + 3;
          space_held = held_on(SPACE, lone_lines[SPACE][k % SPACE_LINES]);
          if (space_held < 0) begin
            fail($sformatf("owed chain %0d: engine %0d holds no message on M's line", k, SPACE));
            break;
          end
          complete_at(space_held, lookup + 1);
        end
        @(negedge core_clk);
        count++;
      end
      if (scheduled < CHAIN || space_held < 0) begin
        fail($sformatf("owed chain %0d: %0d of %0d chain messages dispatched, and M %s", k, scheduled, CHAIN, space_held < 0 ? "not dispatched" : "dispatched"));
        break;
      end
      wait_issue_of(lone, 200);
      foreach (chain[g]) begin
        wait_issue_of(chain[g], 200);
      end

      // every chain message ready at its completion's edge, and every completion at its edge
      last_offer = 0;
      foreach (chain[g]) begin
        ahs_tb_message m;
        m = model.messages[chain[g]];
        if (!m.offered || !m.dispatch_exact || m.credit_edge + 3 > completion[g] - 3 || !model.messages[held[g]].completed
            || model.line_state(line_of(m.msg)).last_complete != completion[g]) begin
          fail($sformatf("owed chain %0d: chain message %0d (id %0d) was looked up at edge %0d, %0d cycles before its line's completion at edge %0d, or the completion or the offer did not happen",
                         k, g, chain[g], m.credit_edge + 3, completion[g] - m.credit_edge - 3, completion[g]));
          good = 0;
          continue;
        end
        if (m.offer_edge > last_offer) begin
          last_offer = m.offer_edge;
        end
      end
      if (!model.messages[lone].offered || !model.messages[lone].dispatch_exact || !model.messages[space_held].completed) begin
        fail($sformatf("owed chain %0d: M (id %0d) not dispatched with an exact credit pulse or not offered, or its line's held message not completed", k, lone));
        good = 0;
      end
      if (!good) begin
        start = cycle + 20 + $urandom_range(10);
        continue;
      end

      // a chain offer comes 7 cycles after its completion at the earliest, with the only free tag of its engine
      foreach (chain[g]) begin
        int refill;
        refill = int'(model.messages[chain[g]].offer_edge - completion[g]);
        offsets[refill]++;
        if (refill < QUEUE_REFILL) begin
          fail($sformatf("owed chain %0d: chain message %0d was offered %0d cycles after its line's completion at edge %0d, less than %0d",
                         k, g, refill, completion[g], QUEUE_REFILL));
        end
        if (model.messages[chain[g]].tag != freed[g]) begin
          fail($sformatf("owed chain %0d: chain message %0d for engine %0d took tag %0d, the only free one is %0d",
                         k, g, engine[g % OWNERS], model.messages[chain[g]].tag, freed[g]));
        end
      end

      // chain messages older than M that were requested once the turn reached home 1
      older = 0;
      after_count = 0;
      after_bound = 0;
      foreach (chain[g]) begin
        ahs_tb_message m;
        longint chain_lookup;
        m = model.messages[chain[g]];
        chain_lookup = m.credit_edge + 3;
        if ((chain_lookup < lookup || (chain_lookup == lookup && bank_of(line_of(m.msg), gen_seed) < bank_of(lone_lines[SPACE][k % SPACE_LINES], gen_seed)))
            && m.offer_edge - 4 >= lookup + 5) begin
          older++;
        end
        if (m.offer_edge - 4 >= lookup + 4) begin
          after_count++;
        end
      end
      bound = lookup + 9 + OWNERS + (1 + OWNERS) * older;
      foreach (chain[g]) begin
        if (model.messages[chain[g]].offer_edge > bound) begin
          after_bound++;
        end
      end
      if (after_bound < shortest_after) begin
        shortest_after = after_bound;
      end
      olders[older]++;
      waits[int'(model.messages[lone].offer_edge - lookup)]++;
      $display("owed chain %0d: M looked up %0d cycles after the chain's first completion, offered %0d cycles after its lookup (bound %0d, %0d older), %0d chain grants after M counted and %0d chain offers after the bound, the last %0d cycles after M's offer",
               k, lookup - first_edge, model.messages[lone].offer_edge - lookup, bound - lookup, older, after_count, after_bound,
               last_offer - model.messages[lone].offer_edge);
      if (after_bound < AFTER_BOUND) begin
        fail($sformatf("owed chain %0d: only %0d chain offers came after M's bound at edge %0d, so a message held until the chain ended could pass it", k, after_bound, bound));
      end
      if (model.messages[lone].offer_edge > bound) begin
        fail($sformatf("owed chain %0d: M, looked up at edge %0d, loaded engine %0d's issue register at edge %0d, %0d cycles after its lookup, the bound with %0d older messages is %0d",
                       k, lookup, SPACE, model.messages[lone].offer_edge, model.messages[lone].offer_edge - lookup, older, bound - lookup));
      end else if (model.messages[lone].offer_edge >= last_offer) begin
        fail($sformatf("owed chain %0d: M was offered at edge %0d, after the chain's last offer at edge %0d", k, model.messages[lone].offer_edge, last_offer));
      end else begin
        passed++;
      end
      start = cycle + 10 + $urandom_range(10);
    end

    text = "";
    foreach (waits[n]) begin
      text = {text, $sformatf(" %0d (%0d)", n, waits[n])};
    end
    $display("owed chain: M offered within its bound in %0d of %0d trials, cycles from its lookup (trials):%s, at least %0d chain offers after the bound",
             passed, TRIALS, text, shortest_after);
    text = "";
    foreach (olders[n]) begin
      text = {text, $sformatf(" %0d (%0d)", n, olders[n])};
    end
    $display("owed chain: older chain messages still waiting when engine %0d's turn reached home %0d (trials):%s", SPACE, HOME, text);
    text = "";
    foreach (offsets[n]) begin
      text = {text, $sformatf(" %0d (%0d)", n, offsets[n])};
    end
    $display("owed chain: chain offers, cycles after their completion (offers):%s", text);
    release_held(1, 4);
    wait_done(6000, "owed chain drain");
    check_counters("owed chain");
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
    full_rotation(7);
    full_rotation(9);
    full_rotation(10);
    refill_offer();
    passed_over();
    paired_refill();
    lone_refill();
    turned_refill();
    paired_exception();
    owed_chain();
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
    logic [39:0] line;
    int raw;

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

    // a third reset with both channels sending from the first credit on, led by
    // messages of one line and one home, whose order must hold while the initial
    // credits are still owed
    core_reset_assert();
    wait_cycles(12);
    line = new_line(-1);
    raw = $urandom_range(ENGINES - 1);
    for (int k = 0; k < 4; k++) begin
      send(0, raw_home_message(line, raw), 0);
      send(1, raw_home_message(line, raw), 0);
    end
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
