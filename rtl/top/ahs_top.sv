module ahs_top (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // the spare top chain inputs are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out,

  // mesh stop
  input  logic        mesh0_valid,
  input  logic [95:0] mesh0_msg,
  output logic        mesh0_credit,
  input  logic        mesh1_valid,
  input  logic [95:0] mesh1_msg,
  output logic        mesh1_credit,

  // protocol engines
  output logic        eng0_issue_valid,
  input  logic        eng0_issue_ready,
  output logic [95:0] eng0_issue_msg,
  output logic [6:0]  eng0_issue_tag,
  input  logic        eng0_cpl_valid,
  output logic        eng0_cpl_ready,
  input  logic [6:0]  eng0_cpl_tag,
  output logic        eng1_issue_valid,
  input  logic        eng1_issue_ready,
  output logic [95:0] eng1_issue_msg,
  output logic [6:0]  eng1_issue_tag,
  input  logic        eng1_cpl_valid,
  output logic        eng1_cpl_ready,
  input  logic [6:0]  eng1_cpl_tag,
  output logic        eng2_issue_valid,
  input  logic        eng2_issue_ready,
  output logic [95:0] eng2_issue_msg,
  output logic [6:0]  eng2_issue_tag,
  input  logic        eng2_cpl_valid,
  output logic        eng2_cpl_ready,
  input  logic [6:0]  eng2_cpl_tag,
  output logic        eng3_issue_valid,
  input  logic        eng3_issue_ready,
  output logic [95:0] eng3_issue_msg,
  output logic [6:0]  eng3_issue_tag,
  input  logic        eng3_cpl_valid,
  output logic        eng3_cpl_ready,
  input  logic [6:0]  eng3_cpl_tag,
  output logic        eng4_issue_valid,
  input  logic        eng4_issue_ready,
  output logic [95:0] eng4_issue_msg,
  output logic [6:0]  eng4_issue_tag,
  input  logic        eng4_cpl_valid,
  output logic        eng4_cpl_ready,
  input  logic [6:0]  eng4_cpl_tag,
  output logic        eng5_issue_valid,
  input  logic        eng5_issue_ready,
  output logic [95:0] eng5_issue_msg,
  output logic [6:0]  eng5_issue_tag,
  input  logic        eng5_cpl_valid,
  output logic        eng5_cpl_ready,
  input  logic [6:0]  eng5_cpl_tag,
  output logic        eng6_issue_valid,
  input  logic        eng6_issue_ready,
  output logic [95:0] eng6_issue_msg,
  output logic [6:0]  eng6_issue_tag,
  input  logic        eng6_cpl_valid,
  output logic        eng6_cpl_ready,
  input  logic [6:0]  eng6_cpl_tag,
  output logic        eng7_issue_valid,
  input  logic        eng7_issue_ready,
  output logic [95:0] eng7_issue_msg,
  output logic [6:0]  eng7_issue_tag,
  input  logic        eng7_cpl_valid,
  output logic        eng7_cpl_ready,
  input  logic [6:0]  eng7_cpl_tag,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // only nonsequential and sequential transfers matter; bursts and protection are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp
);

  // must match the partition's own default, which is not overridden
  localparam int ENTRIES = 24;
  localparam int EW = $clog2(ENTRIES);

  // clocks and resets
  logic                      core_clock;
  logic                      fabric_clock;
  logic                      core_reset_n;
  logic                      fabric_reset_n;
  logic [7:0]                part_reset_n;

  ahs_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  ahs_clock_mux u_fabric_clock_mux (
    .clk0    (fabric_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (fabric_clock)
  );

  ahs_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  ahs_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clock),
    .raw_rst_n (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n     (fabric_reset_n)
  );

  // one reset register per partition, placed at its spine edge
  always_ff @(posedge core_clock) begin
    part_reset_n <= {8{core_reset_n}};
  end

  // top chains are stitched in layout; partition chains pass straight through
  assign scan_out[35:32] = 4'd0;

  // mesh receive and dispatch
  logic [1:0]                head_valid;
  logic [1:0][95:0]          head_msg;
  logic [1:0][5:0]           head_fold;
  logic [1:0]                head_taken;
  logic                      credit_init;
  logic [1:0]                lane_valid;
  logic [1:0][2:0]           lane_home;
  logic [1:0][3:0]           lane_slot;
  logic [1:0][2:0]           lane_bank;
  logic [1:0][95:0]          lane_msg;
  logic [1:0]                spine_valid;
  logic [1:0][2:0]           spine_home;
  logic [1:0][3:0]           spine_slot;
  logic [1:0][2:0]           spine_bank;
  logic [1:0][95:0]          spine_msg;

  ahs_mesh_receive u_mesh_receive0 (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .mesh_valid  (mesh0_valid),
    .mesh_msg    (mesh0_msg),
    .mesh_credit (mesh0_credit),
    .credit_init (credit_init),
    .head_valid  (head_valid[0]),
    .head_msg    (head_msg[0]),
    .head_fold   (head_fold[0]),
    .head_taken  (head_taken[0])
  );

  ahs_mesh_receive u_mesh_receive1 (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .mesh_valid  (mesh1_valid),
    .mesh_msg    (mesh1_msg),
    .mesh_credit (mesh1_credit),
    .credit_init (credit_init),
    .head_valid  (head_valid[1]),
    .head_msg    (head_msg[1]),
    .head_fold   (head_fold[1]),
    .head_taken  (head_taken[1])
  );

  // lookup crossbar
  logic [7:0][1:0]           disp_valid;
  logic [7:0]                disp_slot;
  logic [191:0]              disp_msg;
  logic [7:0][1:0]           lkq_valid;
  logic [79:0]               lkq_line;
  logic [5:0]                lkq_home;
  logic [7:0]                lkq_slot;
  logic [7:0]                disp_free_valid;
  logic [7:0][3:0]           disp_free_slot;
  logic [7:0]                lkq_pop;
  logic [7:0][3:0]           lkq_entry_credit;
  logic [7:0]                lkr_valid;
  logic [7:0][2:0]           lkr_home;
  logic [7:0][3:0]           lkr_slot;
  logic [7:0][2:0]           lkr_owner;
  logic [7:0][EW-1:0]        lkr_entry;
  logic [7:0]                lkr_conflict;
  logic [7:0][7:0]           lkh_valid;
  logic [31:0]               lkh_slot;
  logic [23:0]               lkh_owner;
  logic [8*EW-1:0]           lkh_entry;
  logic [7:0]                rel_out_valid;
  logic [7:0][2:0]           rel_out_bank;
  logic [7:0][EW-1:0]        rel_out_entry;
  logic [7:0][7:0]           rel_in_valid;
  logic [8*EW-1:0]           rel_in_entry;
  logic [7:0]                conflict_event;

  // migration crossbar
  logic [7:0]                mig_out_valid;
  logic [7:0][2:0]           mig_out_owner;
  logic [7:0][2:0]           mig_out_bank;
  logic [7:0][EW-1:0]        mig_out_entry;
  logic [7:0][95:0]          mig_out_msg;
  logic [7:0]                mig_out_grant;
  logic [7:0]                mig_out_space;
  logic [7:0][7:0]           mig_out_wait;
  logic [7:0][7:0]           mig_out_turn;
  logic [7:0]                mig_in_valid;
  logic [7:0][2:0]           mig_in_home;
  logic [7:0][2:0]           mig_in_bank;
  logic [7:0][EW-1:0]        mig_in_entry;
  logic [7:0][95:0]          mig_in_msg;
  logic [7:0]                mig_in_credit;
  logic                      crossbar_idle;
  logic [7:0]                migrate_event;

  // memory test, counters and registers
  logic                      bist_start;
  logic [7:0]                bist_busy;
  logic [7:0]                bist_done;
  logic [7:0]                bist_fail;
  logic [7:0]                evt_cpl_error;
  logic                      bist_request;
  logic                      bist_accept;
  logic                      bist_active;
  logic                      bist_end;
  logic [7:0]                bist_result;
  logic [31:0]               image_seed;
  logic [7:0]                image_enable;
  logic                      image_pending;
  logic                      image_written;
  logic                      apply;
  logic                      clear_errors;
  logic                      clear_bist;
  logic [7:0][31:0]          conflict_count;
  logic [7:0][31:0]          migrate_count;
  logic [7:0][31:0]          cpl_error_count;
  logic [7:0]                cpl_error_sticky;
  logic                      bist_status_done;
  logic [7:0]                bist_status_fail;

  // channel between the domains
  logic                      chan_req;
  logic [1:0]                chan_kind;
  logic [4:0]                chan_index;
  logic [31:0]               chan_wdata;
  logic [7:0]                chan_wenable;
  logic                      chan_ack;
  logic [31:0]               chan_rdata;
  logic [7:0]                chan_renable;
  logic                      core_ready;
  logic                      need_image;

  ahs_dispatcher #(
    .ENTRIES (ENTRIES)
  ) u_dispatcher (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_msg      (head_msg),
    .head_fold     (head_fold),
    .head_taken    (head_taken),
    .credit_init   (credit_init),
    .image_seed    (image_seed),
    .image_enable  (image_enable),
    .image_pending (image_pending),
    .image_written (image_written),
    .apply         (apply),
    .bist_request  (bist_request),
    .bist_accept   (bist_accept),
    .bist_active   (bist_active),
    .bist_end      (bist_end),
    .bist_result   (bist_result),
    .lane_valid    (lane_valid),
    .lane_home     (lane_home),
    .lane_slot     (lane_slot),
    .lane_bank     (lane_bank),
    .lane_msg      (lane_msg),
    .free_valid    (disp_free_valid),
    .free_slot     (disp_free_slot),
    .lkq_pop       (lkq_pop),
    .entry_return  (lkq_entry_credit),
    .crossbar_idle (crossbar_idle),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // one register stage at the middle of the spine, halfway to the far partitions
  ahs_spine_stage u_spine_stage (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .lane_valid  (lane_valid),
    .lane_home   (lane_home),
    .lane_slot   (lane_slot),
    .lane_bank   (lane_bank),
    .lane_msg    (lane_msg),
    .spine_valid (spine_valid),
    .spine_home  (spine_home),
    .spine_slot  (spine_slot),
    .spine_bank  (spine_bank),
    .spine_msg   (spine_msg)
  );

  ahs_lookup_xbar #(
    .EW (EW)
  ) u_lookup_xbar (
    .lane_valid     (spine_valid),
    .lane_home      (spine_home),
    .lane_slot      (spine_slot),
    .lane_bank      (spine_bank),
    .lane_msg       (spine_msg),
    .disp_valid     (disp_valid),
    .disp_slot      (disp_slot),
    .disp_msg       (disp_msg),
    .lkq_valid      (lkq_valid),
    .lkq_line       (lkq_line),
    .lkq_home       (lkq_home),
    .lkq_slot       (lkq_slot),
    .lkr_valid      (lkr_valid),
    .lkr_home       (lkr_home),
    .lkr_slot       (lkr_slot),
    .lkr_owner      (lkr_owner),
    .lkr_entry      (lkr_entry),
    .lkr_conflict   (lkr_conflict),
    .lkh_valid      (lkh_valid),
    .lkh_slot       (lkh_slot),
    .lkh_owner      (lkh_owner),
    .lkh_entry      (lkh_entry),
    .rel_out_valid  (rel_out_valid),
    .rel_out_bank   (rel_out_bank),
    .rel_out_entry  (rel_out_entry),
    .rel_in_valid   (rel_in_valid),
    .rel_in_entry   (rel_in_entry),
    .conflict_event (conflict_event)
  );

  ahs_migration_xbar #(
    .EW (EW)
  ) u_migration_xbar (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .mig_out_valid (mig_out_valid),
    .mig_out_owner (mig_out_owner),
    .mig_out_bank  (mig_out_bank),
    .mig_out_entry (mig_out_entry),
    .mig_out_msg   (mig_out_msg),
    .mig_out_grant (mig_out_grant),
    .mig_out_space (mig_out_space),
    .mig_out_wait  (mig_out_wait),
    .mig_out_turn  (mig_out_turn),
    .mig_in_valid  (mig_in_valid),
    .mig_in_home   (mig_in_home),
    .mig_in_bank   (mig_in_bank),
    .mig_in_entry  (mig_in_entry),
    .mig_in_msg    (mig_in_msg),
    .mig_in_credit (mig_in_credit),
    .idle          (crossbar_idle),
    .migrate_event (migrate_event)
  );

  ahs_counters u_counters (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .conflict_event   (conflict_event),
    .migrate_event    (migrate_event),
    .cpl_error_event  (evt_cpl_error),
    .clear_errors     (clear_errors),
    .clear_bist       (clear_bist),
    .bist_end         (bist_end),
    .bist_result      (bist_result),
    .conflict_count   (conflict_count),
    .migrate_count    (migrate_count),
    .cpl_error_count  (cpl_error_count),
    .cpl_error_sticky (cpl_error_sticky),
    .bist_done        (bist_status_done),
    .bist_fail        (bist_status_fail)
  );

  ahs_core_regs u_core_regs (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .chan_req         (chan_req),
    .chan_kind        (chan_kind),
    .chan_index       (chan_index),
    .chan_wdata       (chan_wdata),
    .chan_wenable     (chan_wenable),
    .chan_ack         (chan_ack),
    .chan_rdata       (chan_rdata),
    .chan_renable     (chan_renable),
    .core_ready       (core_ready),
    .need_image       (need_image),
    .image_seed       (image_seed),
    .image_enable     (image_enable),
    .image_pending    (image_pending),
    .image_written    (image_written),
    .apply            (apply),
    .bist_request     (bist_request),
    .bist_accept      (bist_accept),
    .bist_active      (bist_active),
    .clear_errors     (clear_errors),
    .clear_bist       (clear_bist),
    .conflict_count   (conflict_count),
    .migrate_count    (migrate_count),
    .cpl_error_count  (cpl_error_count),
    .cpl_error_sticky (cpl_error_sticky),
    .bist_done        (bist_status_done),
    .bist_fail        (bist_status_fail)
  );

  // fabric domain
  ahs_ahb_regs u_ahb_regs (
    .clk           (fabric_clock),
    .rst_n         (fabric_reset_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_transfer  (ahb_htrans[1]),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .chan_req      (chan_req),
    .chan_kind     (chan_kind),
    .chan_index    (chan_index),
    .chan_wdata    (chan_wdata),
    .chan_wenable  (chan_wenable),
    .chan_ack      (chan_ack),
    .chan_rdata    (chan_rdata),
    .chan_renable  (chan_renable),
    .core_ready    (core_ready),
    .need_image    (need_image)
  );

  // partitions: bank, home and owner p, engine p
  ahs_part u_part0 (
    .core_clk         (core_clock),
    .core_rst_n       (part_reset_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .disp_valid       (disp_valid[0]),
    .disp_slot        (disp_slot),
    .disp_msg         (disp_msg),
    .disp_free_valid  (disp_free_valid[0]),
    .disp_free_slot   (disp_free_slot[0]),
    .lkq_valid        (lkq_valid[0]),
    .lkq_line         (lkq_line),
    .lkq_home         (lkq_home),
    .lkq_slot         (lkq_slot),
    .lkq_pop          (lkq_pop[0]),
    .lkq_entry_credit (lkq_entry_credit[0]),
    .lkr_valid        (lkr_valid[0]),
    .lkr_home         (lkr_home[0]),
    .lkr_slot         (lkr_slot[0]),
    .lkr_owner        (lkr_owner[0]),
    .lkr_entry        (lkr_entry[0]),
    .lkr_conflict     (lkr_conflict[0]),
    .lkh_valid        (lkh_valid[0]),
    .lkh_slot         (lkh_slot),
    .lkh_owner        (lkh_owner),
    .lkh_entry        (lkh_entry),
    .mig_out_valid    (mig_out_valid[0]),
    .mig_out_owner    (mig_out_owner[0]),
    .mig_out_bank     (mig_out_bank[0]),
    .mig_out_entry    (mig_out_entry[0]),
    .mig_out_msg      (mig_out_msg[0]),
    .mig_out_grant    (mig_out_grant[0]),
    .mig_out_space    (mig_out_space),
    .mig_out_wait     (mig_out_wait[0]),
    .mig_out_turn     (mig_out_turn[0]),
    .mig_in_valid     (mig_in_valid[0]),
    .mig_in_home      (mig_in_home[0]),
    .mig_in_bank      (mig_in_bank[0]),
    .mig_in_entry     (mig_in_entry[0]),
    .mig_in_msg       (mig_in_msg[0]),
    .mig_in_credit    (mig_in_credit[0]),
    .rel_out_valid    (rel_out_valid[0]),
    .rel_out_bank     (rel_out_bank[0]),
    .rel_out_entry    (rel_out_entry[0]),
    .rel_in_valid     (rel_in_valid[0]),
    .rel_in_entry     (rel_in_entry),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy[0]),
    .bist_done        (bist_done[0]),
    .bist_fail        (bist_fail[0]),
    .evt_cpl_error    (evt_cpl_error[0]),
    .issue_valid      (eng0_issue_valid),
    .issue_ready      (eng0_issue_ready),
    .issue_msg        (eng0_issue_msg),
    .issue_tag        (eng0_issue_tag),
    .cpl_valid        (eng0_cpl_valid),
    .cpl_ready        (eng0_cpl_ready),
    .cpl_tag          (eng0_cpl_tag)
  );

  ahs_part u_part1 (
    .core_clk         (core_clock),
    .core_rst_n       (part_reset_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .disp_valid       (disp_valid[1]),
    .disp_slot        (disp_slot),
    .disp_msg         (disp_msg),
    .disp_free_valid  (disp_free_valid[1]),
    .disp_free_slot   (disp_free_slot[1]),
    .lkq_valid        (lkq_valid[1]),
    .lkq_line         (lkq_line),
    .lkq_home         (lkq_home),
    .lkq_slot         (lkq_slot),
    .lkq_pop          (lkq_pop[1]),
    .lkq_entry_credit (lkq_entry_credit[1]),
    .lkr_valid        (lkr_valid[1]),
    .lkr_home         (lkr_home[1]),
    .lkr_slot         (lkr_slot[1]),
    .lkr_owner        (lkr_owner[1]),
    .lkr_entry        (lkr_entry[1]),
    .lkr_conflict     (lkr_conflict[1]),
    .lkh_valid        (lkh_valid[1]),
    .lkh_slot         (lkh_slot),
    .lkh_owner        (lkh_owner),
    .lkh_entry        (lkh_entry),
    .mig_out_valid    (mig_out_valid[1]),
    .mig_out_owner    (mig_out_owner[1]),
    .mig_out_bank     (mig_out_bank[1]),
    .mig_out_entry    (mig_out_entry[1]),
    .mig_out_msg      (mig_out_msg[1]),
    .mig_out_grant    (mig_out_grant[1]),
    .mig_out_space    (mig_out_space),
    .mig_out_wait     (mig_out_wait[1]),
    .mig_out_turn     (mig_out_turn[1]),
    .mig_in_valid     (mig_in_valid[1]),
    .mig_in_home      (mig_in_home[1]),
    .mig_in_bank      (mig_in_bank[1]),
    .mig_in_entry     (mig_in_entry[1]),
    .mig_in_msg       (mig_in_msg[1]),
    .mig_in_credit    (mig_in_credit[1]),
    .rel_out_valid    (rel_out_valid[1]),
    .rel_out_bank     (rel_out_bank[1]),
    .rel_out_entry    (rel_out_entry[1]),
    .rel_in_valid     (rel_in_valid[1]),
    .rel_in_entry     (rel_in_entry),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy[1]),
    .bist_done        (bist_done[1]),
    .bist_fail        (bist_fail[1]),
    .evt_cpl_error    (evt_cpl_error[1]),
    .issue_valid      (eng1_issue_valid),
    .issue_ready      (eng1_issue_ready),
    .issue_msg        (eng1_issue_msg),
    .issue_tag        (eng1_issue_tag),
    .cpl_valid        (eng1_cpl_valid),
    .cpl_ready        (eng1_cpl_ready),
    .cpl_tag          (eng1_cpl_tag)
  );

  ahs_part u_part2 (
    .core_clk         (core_clock),
    .core_rst_n       (part_reset_n[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .disp_valid       (disp_valid[2]),
    .disp_slot        (disp_slot),
    .disp_msg         (disp_msg),
    .disp_free_valid  (disp_free_valid[2]),
    .disp_free_slot   (disp_free_slot[2]),
    .lkq_valid        (lkq_valid[2]),
    .lkq_line         (lkq_line),
    .lkq_home         (lkq_home),
    .lkq_slot         (lkq_slot),
    .lkq_pop          (lkq_pop[2]),
    .lkq_entry_credit (lkq_entry_credit[2]),
    .lkr_valid        (lkr_valid[2]),
    .lkr_home         (lkr_home[2]),
    .lkr_slot         (lkr_slot[2]),
    .lkr_owner        (lkr_owner[2]),
    .lkr_entry        (lkr_entry[2]),
    .lkr_conflict     (lkr_conflict[2]),
    .lkh_valid        (lkh_valid[2]),
    .lkh_slot         (lkh_slot),
    .lkh_owner        (lkh_owner),
    .lkh_entry        (lkh_entry),
    .mig_out_valid    (mig_out_valid[2]),
    .mig_out_owner    (mig_out_owner[2]),
    .mig_out_bank     (mig_out_bank[2]),
    .mig_out_entry    (mig_out_entry[2]),
    .mig_out_msg      (mig_out_msg[2]),
    .mig_out_grant    (mig_out_grant[2]),
    .mig_out_space    (mig_out_space),
    .mig_out_wait     (mig_out_wait[2]),
    .mig_out_turn     (mig_out_turn[2]),
    .mig_in_valid     (mig_in_valid[2]),
    .mig_in_home      (mig_in_home[2]),
    .mig_in_bank      (mig_in_bank[2]),
    .mig_in_entry     (mig_in_entry[2]),
    .mig_in_msg       (mig_in_msg[2]),
    .mig_in_credit    (mig_in_credit[2]),
    .rel_out_valid    (rel_out_valid[2]),
    .rel_out_bank     (rel_out_bank[2]),
    .rel_out_entry    (rel_out_entry[2]),
    .rel_in_valid     (rel_in_valid[2]),
    .rel_in_entry     (rel_in_entry),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy[2]),
    .bist_done        (bist_done[2]),
    .bist_fail        (bist_fail[2]),
    .evt_cpl_error    (evt_cpl_error[2]),
    .issue_valid      (eng2_issue_valid),
    .issue_ready      (eng2_issue_ready),
    .issue_msg        (eng2_issue_msg),
    .issue_tag        (eng2_issue_tag),
    .cpl_valid        (eng2_cpl_valid),
    .cpl_ready        (eng2_cpl_ready),
    .cpl_tag          (eng2_cpl_tag)
  );

  ahs_part u_part3 (
    .core_clk         (core_clock),
    .core_rst_n       (part_reset_n[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .disp_valid       (disp_valid[3]),
    .disp_slot        (disp_slot),
    .disp_msg         (disp_msg),
    .disp_free_valid  (disp_free_valid[3]),
    .disp_free_slot   (disp_free_slot[3]),
    .lkq_valid        (lkq_valid[3]),
    .lkq_line         (lkq_line),
    .lkq_home         (lkq_home),
    .lkq_slot         (lkq_slot),
    .lkq_pop          (lkq_pop[3]),
    .lkq_entry_credit (lkq_entry_credit[3]),
    .lkr_valid        (lkr_valid[3]),
    .lkr_home         (lkr_home[3]),
    .lkr_slot         (lkr_slot[3]),
    .lkr_owner        (lkr_owner[3]),
    .lkr_entry        (lkr_entry[3]),
    .lkr_conflict     (lkr_conflict[3]),
    .lkh_valid        (lkh_valid[3]),
    .lkh_slot         (lkh_slot),
    .lkh_owner        (lkh_owner),
    .lkh_entry        (lkh_entry),
    .mig_out_valid    (mig_out_valid[3]),
    .mig_out_owner    (mig_out_owner[3]),
    .mig_out_bank     (mig_out_bank[3]),
    .mig_out_entry    (mig_out_entry[3]),
    .mig_out_msg      (mig_out_msg[3]),
    .mig_out_grant    (mig_out_grant[3]),
    .mig_out_space    (mig_out_space),
    .mig_out_wait     (mig_out_wait[3]),
    .mig_out_turn     (mig_out_turn[3]),
    .mig_in_valid     (mig_in_valid[3]),
    .mig_in_home      (mig_in_home[3]),
    .mig_in_bank      (mig_in_bank[3]),
    .mig_in_entry     (mig_in_entry[3]),
    .mig_in_msg       (mig_in_msg[3]),
    .mig_in_credit    (mig_in_credit[3]),
    .rel_out_valid    (rel_out_valid[3]),
    .rel_out_bank     (rel_out_bank[3]),
    .rel_out_entry    (rel_out_entry[3]),
    .rel_in_valid     (rel_in_valid[3]),
    .rel_in_entry     (rel_in_entry),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy[3]),
    .bist_done        (bist_done[3]),
    .bist_fail        (bist_fail[3]),
    .evt_cpl_error    (evt_cpl_error[3]),
    .issue_valid      (eng3_issue_valid),
    .issue_ready      (eng3_issue_ready),
    .issue_msg        (eng3_issue_msg),
    .issue_tag        (eng3_issue_tag),
    .cpl_valid        (eng3_cpl_valid),
    .cpl_ready        (eng3_cpl_ready),
    .cpl_tag          (eng3_cpl_tag)
  );

  ahs_part u_part4 (
    .core_clk         (core_clock),
    .core_rst_n       (part_reset_n[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .disp_valid       (disp_valid[4]),
    .disp_slot        (disp_slot),
    .disp_msg         (disp_msg),
    .disp_free_valid  (disp_free_valid[4]),
    .disp_free_slot   (disp_free_slot[4]),
    .lkq_valid        (lkq_valid[4]),
    .lkq_line         (lkq_line),
    .lkq_home         (lkq_home),
    .lkq_slot         (lkq_slot),
    .lkq_pop          (lkq_pop[4]),
    .lkq_entry_credit (lkq_entry_credit[4]),
    .lkr_valid        (lkr_valid[4]),
    .lkr_home         (lkr_home[4]),
    .lkr_slot         (lkr_slot[4]),
    .lkr_owner        (lkr_owner[4]),
    .lkr_entry        (lkr_entry[4]),
    .lkr_conflict     (lkr_conflict[4]),
    .lkh_valid        (lkh_valid[4]),
    .lkh_slot         (lkh_slot),
    .lkh_owner        (lkh_owner),
    .lkh_entry        (lkh_entry),
    .mig_out_valid    (mig_out_valid[4]),
    .mig_out_owner    (mig_out_owner[4]),
    .mig_out_bank     (mig_out_bank[4]),
    .mig_out_entry    (mig_out_entry[4]),
    .mig_out_msg      (mig_out_msg[4]),
    .mig_out_grant    (mig_out_grant[4]),
    .mig_out_space    (mig_out_space),
    .mig_out_wait     (mig_out_wait[4]),
    .mig_out_turn     (mig_out_turn[4]),
    .mig_in_valid     (mig_in_valid[4]),
    .mig_in_home      (mig_in_home[4]),
    .mig_in_bank      (mig_in_bank[4]),
    .mig_in_entry     (mig_in_entry[4]),
    .mig_in_msg       (mig_in_msg[4]),
    .mig_in_credit    (mig_in_credit[4]),
    .rel_out_valid    (rel_out_valid[4]),
    .rel_out_bank     (rel_out_bank[4]),
    .rel_out_entry    (rel_out_entry[4]),
    .rel_in_valid     (rel_in_valid[4]),
    .rel_in_entry     (rel_in_entry),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy[4]),
    .bist_done        (bist_done[4]),
    .bist_fail        (bist_fail[4]),
    .evt_cpl_error    (evt_cpl_error[4]),
    .issue_valid      (eng4_issue_valid),
    .issue_ready      (eng4_issue_ready),
    .issue_msg        (eng4_issue_msg),
    .issue_tag        (eng4_issue_tag),
    .cpl_valid        (eng4_cpl_valid),
    .cpl_ready        (eng4_cpl_ready),
    .cpl_tag          (eng4_cpl_tag)
  );

  ahs_part u_part5 (
    .core_clk         (core_clock),
    .core_rst_n       (part_reset_n[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20]),
    .disp_valid       (disp_valid[5]),
    .disp_slot        (disp_slot),
    .disp_msg         (disp_msg),
    .disp_free_valid  (disp_free_valid[5]),
    .disp_free_slot   (disp_free_slot[5]),
    .lkq_valid        (lkq_valid[5]),
    .lkq_line         (lkq_line),
    .lkq_home         (lkq_home),
    .lkq_slot         (lkq_slot),
    .lkq_pop          (lkq_pop[5]),
    .lkq_entry_credit (lkq_entry_credit[5]),
    .lkr_valid        (lkr_valid[5]),
    .lkr_home         (lkr_home[5]),
    .lkr_slot         (lkr_slot[5]),
    .lkr_owner        (lkr_owner[5]),
    .lkr_entry        (lkr_entry[5]),
    .lkr_conflict     (lkr_conflict[5]),
    .lkh_valid        (lkh_valid[5]),
    .lkh_slot         (lkh_slot),
    .lkh_owner        (lkh_owner),
    .lkh_entry        (lkh_entry),
    .mig_out_valid    (mig_out_valid[5]),
    .mig_out_owner    (mig_out_owner[5]),
    .mig_out_bank     (mig_out_bank[5]),
    .mig_out_entry    (mig_out_entry[5]),
    .mig_out_msg      (mig_out_msg[5]),
    .mig_out_grant    (mig_out_grant[5]),
    .mig_out_space    (mig_out_space),
    .mig_out_wait     (mig_out_wait[5]),
    .mig_out_turn     (mig_out_turn[5]),
    .mig_in_valid     (mig_in_valid[5]),
    .mig_in_home      (mig_in_home[5]),
    .mig_in_bank      (mig_in_bank[5]),
    .mig_in_entry     (mig_in_entry[5]),
    .mig_in_msg       (mig_in_msg[5]),
    .mig_in_credit    (mig_in_credit[5]),
    .rel_out_valid    (rel_out_valid[5]),
    .rel_out_bank     (rel_out_bank[5]),
    .rel_out_entry    (rel_out_entry[5]),
    .rel_in_valid     (rel_in_valid[5]),
    .rel_in_entry     (rel_in_entry),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy[5]),
    .bist_done        (bist_done[5]),
    .bist_fail        (bist_fail[5]),
    .evt_cpl_error    (evt_cpl_error[5]),
    .issue_valid      (eng5_issue_valid),
    .issue_ready      (eng5_issue_ready),
    .issue_msg        (eng5_issue_msg),
    .issue_tag        (eng5_issue_tag),
    .cpl_valid        (eng5_cpl_valid),
    .cpl_ready        (eng5_cpl_ready),
    .cpl_tag          (eng5_cpl_tag)
  );

  ahs_part u_part6 (
    .core_clk         (core_clock),
    .core_rst_n       (part_reset_n[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24]),
    .disp_valid       (disp_valid[6]),
    .disp_slot        (disp_slot),
    .disp_msg         (disp_msg),
    .disp_free_valid  (disp_free_valid[6]),
    .disp_free_slot   (disp_free_slot[6]),
    .lkq_valid        (lkq_valid[6]),
    .lkq_line         (lkq_line),
    .lkq_home         (lkq_home),
    .lkq_slot         (lkq_slot),
    .lkq_pop          (lkq_pop[6]),
    .lkq_entry_credit (lkq_entry_credit[6]),
    .lkr_valid        (lkr_valid[6]),
    .lkr_home         (lkr_home[6]),
    .lkr_slot         (lkr_slot[6]),
    .lkr_owner        (lkr_owner[6]),
    .lkr_entry        (lkr_entry[6]),
    .lkr_conflict     (lkr_conflict[6]),
    .lkh_valid        (lkh_valid[6]),
    .lkh_slot         (lkh_slot),
    .lkh_owner        (lkh_owner),
    .lkh_entry        (lkh_entry),
    .mig_out_valid    (mig_out_valid[6]),
    .mig_out_owner    (mig_out_owner[6]),
    .mig_out_bank     (mig_out_bank[6]),
    .mig_out_entry    (mig_out_entry[6]),
    .mig_out_msg      (mig_out_msg[6]),
    .mig_out_grant    (mig_out_grant[6]),
    .mig_out_space    (mig_out_space),
    .mig_out_wait     (mig_out_wait[6]),
    .mig_out_turn     (mig_out_turn[6]),
    .mig_in_valid     (mig_in_valid[6]),
    .mig_in_home      (mig_in_home[6]),
    .mig_in_bank      (mig_in_bank[6]),
    .mig_in_entry     (mig_in_entry[6]),
    .mig_in_msg       (mig_in_msg[6]),
    .mig_in_credit    (mig_in_credit[6]),
    .rel_out_valid    (rel_out_valid[6]),
    .rel_out_bank     (rel_out_bank[6]),
    .rel_out_entry    (rel_out_entry[6]),
    .rel_in_valid     (rel_in_valid[6]),
    .rel_in_entry     (rel_in_entry),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy[6]),
    .bist_done        (bist_done[6]),
    .bist_fail        (bist_fail[6]),
    .evt_cpl_error    (evt_cpl_error[6]),
    .issue_valid      (eng6_issue_valid),
    .issue_ready      (eng6_issue_ready),
    .issue_msg        (eng6_issue_msg),
    .issue_tag        (eng6_issue_tag),
    .cpl_valid        (eng6_cpl_valid),
    .cpl_ready        (eng6_cpl_ready),
    .cpl_tag          (eng6_cpl_tag)
  );

  ahs_part u_part7 (
    .core_clk         (core_clock),
    .core_rst_n       (part_reset_n[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28]),
    .disp_valid       (disp_valid[7]),
    .disp_slot        (disp_slot),
    .disp_msg         (disp_msg),
    .disp_free_valid  (disp_free_valid[7]),
    .disp_free_slot   (disp_free_slot[7]),
    .lkq_valid        (lkq_valid[7]),
    .lkq_line         (lkq_line),
    .lkq_home         (lkq_home),
    .lkq_slot         (lkq_slot),
    .lkq_pop          (lkq_pop[7]),
    .lkq_entry_credit (lkq_entry_credit[7]),
    .lkr_valid        (lkr_valid[7]),
    .lkr_home         (lkr_home[7]),
    .lkr_slot         (lkr_slot[7]),
    .lkr_owner        (lkr_owner[7]),
    .lkr_entry        (lkr_entry[7]),
    .lkr_conflict     (lkr_conflict[7]),
    .lkh_valid        (lkh_valid[7]),
    .lkh_slot         (lkh_slot),
    .lkh_owner        (lkh_owner),
    .lkh_entry        (lkh_entry),
    .mig_out_valid    (mig_out_valid[7]),
    .mig_out_owner    (mig_out_owner[7]),
    .mig_out_bank     (mig_out_bank[7]),
    .mig_out_entry    (mig_out_entry[7]),
    .mig_out_msg      (mig_out_msg[7]),
    .mig_out_grant    (mig_out_grant[7]),
    .mig_out_space    (mig_out_space),
    .mig_out_wait     (mig_out_wait[7]),
    .mig_out_turn     (mig_out_turn[7]),
    .mig_in_valid     (mig_in_valid[7]),
    .mig_in_home      (mig_in_home[7]),
    .mig_in_bank      (mig_in_bank[7]),
    .mig_in_entry     (mig_in_entry[7]),
    .mig_in_msg       (mig_in_msg[7]),
    .mig_in_credit    (mig_in_credit[7]),
    .rel_out_valid    (rel_out_valid[7]),
    .rel_out_bank     (rel_out_bank[7]),
    .rel_out_entry    (rel_out_entry[7]),
    .rel_in_valid     (rel_in_valid[7]),
    .rel_in_entry     (rel_in_entry),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy[7]),
    .bist_done        (bist_done[7]),
    .bist_fail        (bist_fail[7]),
    .evt_cpl_error    (evt_cpl_error[7]),
    .issue_valid      (eng7_issue_valid),
    .issue_ready      (eng7_issue_ready),
    .issue_msg        (eng7_issue_msg),
    .issue_tag        (eng7_issue_tag),
    .cpl_valid        (eng7_cpl_valid),
    .cpl_ready        (eng7_cpl_ready),
    .cpl_tag          (eng7_cpl_tag)
  );

endmodule
