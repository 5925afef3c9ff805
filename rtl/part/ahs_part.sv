module ahs_part #(
  parameter int ENTRIES = 24
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,
  // scan_in is read only by the chains that layout stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                      scan_out,

  // dispatch to the staging slots
  input  logic [1:0]                      disp_valid,
  input  logic [7:0]                      disp_slot,
  input  logic [191:0]                    disp_msg,
  output logic                            disp_free_valid,
  output logic [3:0]                      disp_free_slot,

  // lookups into the table bank
  input  logic [1:0]                      lkq_valid,
  input  logic [79:0]                     lkq_line,
  input  logic [5:0]                      lkq_home,
  input  logic [7:0]                      lkq_slot,
  output logic                            lkq_pop,
  output logic [3:0]                      lkq_entry_credit,

  // lookup result of the bank
  output logic                            lkr_valid,
  output logic [2:0]                      lkr_home,
  output logic [3:0]                      lkr_slot,
  output logic [2:0]                      lkr_owner,
  output logic [$clog2(ENTRIES)-1:0]      lkr_entry,
  output logic                            lkr_conflict,

  // lookup results for this home, one lane per bank
  input  logic [7:0]                      lkh_valid,
  input  logic [31:0]                     lkh_slot,
  input  logic [23:0]                     lkh_owner,
  input  logic [8*$clog2(ENTRIES)-1:0]    lkh_entry,

  // migration crossbar request
  output logic                            mig_out_valid,
  output logic [2:0]                      mig_out_owner,
  output logic [2:0]                      mig_out_bank,
  output logic [$clog2(ENTRIES)-1:0]      mig_out_entry,
  output logic [95:0]                     mig_out_msg,
  input  logic                            mig_out_grant,
  input  logic [7:0]                      mig_out_space,
  output logic [7:0]                      mig_out_wait,
  input  logic [7:0]                      mig_out_turn,

  // migration crossbar delivery to the queue
  input  logic                            mig_in_valid,
  input  logic [2:0]                      mig_in_home,
  input  logic [2:0]                      mig_in_bank,
  input  logic [$clog2(ENTRIES)-1:0]      mig_in_entry,
  input  logic [95:0]                     mig_in_msg,
  output logic                            mig_in_credit,

  // releases
  output logic                            rel_out_valid,
  output logic [2:0]                      rel_out_bank,
  output logic [$clog2(ENTRIES)-1:0]      rel_out_entry,
  input  logic [7:0]                      rel_in_valid,
  input  logic [8*$clog2(ENTRIES)-1:0]    rel_in_entry,

  // memory test and events
  input  logic                            bist_start,
  output logic                            bist_busy,
  output logic                            bist_done,
  output logic                            bist_fail,
  output logic                            evt_cpl_error,

  // engine ports
  output logic                            issue_valid,
  input  logic                            issue_ready,
  output logic [95:0]                     issue_msg,
  output logic [6:0]                      issue_tag,
  input  logic                            cpl_valid,
  output logic                            cpl_ready,
  input  logic [6:0]                      cpl_tag
);

  // scan chains are stitched in layout
  assign scan_out = '0;

  // local reset register ahead of the fan-out, bypassed in test mode so that scan capture never sees a shifted reset
  logic reset_q;
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_q <= core_rst_n;
  end

  assign reset_n = test_mode ? core_rst_n : reset_q;

  ahs_bank #(
    .ENTRIES (ENTRIES)
  ) u_bank (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .lkq_valid        (lkq_valid),
    .lkq_line         (lkq_line),
    .lkq_home         (lkq_home),
    .lkq_slot         (lkq_slot),
    .lkq_pop          (lkq_pop),
    .lkq_entry_credit (lkq_entry_credit),
    .lkr_valid        (lkr_valid),
    .lkr_home         (lkr_home),
    .lkr_slot         (lkr_slot),
    .lkr_owner        (lkr_owner),
    .lkr_entry        (lkr_entry),
    .lkr_conflict     (lkr_conflict),
    .rel_in_valid     (rel_in_valid),
    .rel_in_entry     (rel_in_entry)
  );

  ahs_staging #(
    .ENTRIES (ENTRIES)
  ) u_staging (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .disp_valid      (disp_valid),
    .disp_slot       (disp_slot),
    .disp_msg        (disp_msg),
    .disp_free_valid (disp_free_valid),
    .disp_free_slot  (disp_free_slot),
    .lkh_valid       (lkh_valid),
    .lkh_slot        (lkh_slot),
    .lkh_owner       (lkh_owner),
    .lkh_entry       (lkh_entry),
    .mig_out_valid   (mig_out_valid),
    .mig_out_owner   (mig_out_owner),
    .mig_out_bank    (mig_out_bank),
    .mig_out_entry   (mig_out_entry),
    .mig_out_msg     (mig_out_msg),
    .mig_out_grant   (mig_out_grant),
    .mig_out_space   (mig_out_space),
    .mig_out_wait    (mig_out_wait),
    .mig_out_turn    (mig_out_turn)
  );

  // queue memories, behind the memory test
  logic        queue_read_enable;
  logic [6:0]  queue_read_address;
  logic        queue_write_enable;
  logic [6:0]  queue_write_address;
  logic [63:0] queue_write_data [2];
  logic        sram_read_enable;
  logic [6:0]  sram_read_address;
  logic [63:0] sram_read_data [2];
  logic        sram_write_enable;
  logic [6:0]  sram_write_address;
  logic [63:0] sram_write_data [2];

  ahs_queue #(
    .ENTRIES (ENTRIES)
  ) u_queue (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .mig_in_valid       (mig_in_valid),
    .mig_in_home        (mig_in_home),
    .mig_in_bank        (mig_in_bank),
    .mig_in_entry       (mig_in_entry),
    .mig_in_msg         (mig_in_msg),
    .mig_in_credit      (mig_in_credit),
    .rel_out_valid      (rel_out_valid),
    .rel_out_bank       (rel_out_bank),
    .rel_out_entry      (rel_out_entry),
    .evt_cpl_error      (evt_cpl_error),
    .issue_valid        (issue_valid),
    .issue_ready        (issue_ready),
    .issue_msg          (issue_msg),
    .issue_tag          (issue_tag),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_tag            (cpl_tag),
    .sram_read_enable   (queue_read_enable),
    .sram_read_address  (queue_read_address),
    .sram_read_data     (sram_read_data),
    .sram_write_enable  (queue_write_enable),
    .sram_write_address (queue_write_address),
    .sram_write_data    (queue_write_data)
  );

  ahs_bist u_bist (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .func_read_enable   (queue_read_enable),
    .func_read_address  (queue_read_address),
    .func_write_enable  (queue_write_enable),
    .func_write_address (queue_write_address),
    .func_write_data    (queue_write_data),
    .sram_read_enable   (sram_read_enable),
    .sram_read_address  (sram_read_address),
    .sram_read_data     (sram_read_data),
    .sram_write_enable  (sram_write_enable),
    .sram_write_address (sram_write_address),
    .sram_write_data    (sram_write_data)
  );

  for (genvar m = 0; m < 2; m++) begin : g_sram
    ahs_sram_128x64 u_sram (
      .clk           (core_clk),
      .read_enable   (sram_read_enable),
      .read_address  (sram_read_address),
      .read_data     (sram_read_data[m]),
      .write_enable  (sram_write_enable),
      .write_address (sram_write_address),
      .write_data    (sram_write_data[m])
    );
  end

endmodule
