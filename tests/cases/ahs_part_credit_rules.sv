// The partition with its lookup and queue inputs held to the credits that the
// top grants. A lookup passes only into a free place of the bank's eight, and a
// delivery only against one of the queue's 128 entries. Pops and returned queue
// credits count in the cycle they leave the partition, a cycle or more before
// the top can reuse them, so every input sequence of the top passes unchanged.
module ahs_part_credit_rules #(
  parameter int ENTRIES = 24
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [3:0]                      scan_in,
  output logic [3:0]                      scan_out,

  input  logic [1:0]                      disp_valid,
  input  logic [7:0]                      disp_slot,
  input  logic [191:0]                    disp_msg,
  output logic                            disp_free_valid,
  output logic [3:0]                      disp_free_slot,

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
  input  logic [7:0]                      mig_out_turn,

  input  logic                            mig_in_valid,
  input  logic [2:0]                      mig_in_home,
  input  logic [2:0]                      mig_in_bank,
  input  logic [$clog2(ENTRIES)-1:0]      mig_in_entry,
  input  logic [95:0]                     mig_in_msg,
  output logic                            mig_in_credit,

  output logic                            rel_out_valid,
  output logic [2:0]                      rel_out_bank,
  output logic [$clog2(ENTRIES)-1:0]      rel_out_entry,
  input  logic [7:0]                      rel_in_valid,
  input  logic [8*$clog2(ENTRIES)-1:0]    rel_in_entry,

  input  logic                            bist_start,
  output logic                            bist_busy,
  output logic                            bist_done,
  output logic                            bist_fail,
  output logic                            evt_cpl_error,

  output logic                            issue_valid,
  input  logic                            issue_ready,
  output logic [95:0]                     issue_msg,
  output logic [6:0]                      issue_tag,
  input  logic                            cpl_valid,
  output logic                            cpl_ready,
  input  logic [6:0]                      cpl_tag
);

  // lookups held in the bank's fifo
  logic [3:0] lookups_held;
  logic [3:0] lookup_room;
  logic [1:0] lookup_pass;

  assign lookup_room = 4'd8 - lookups_held + {3'b0, lkq_pop};
  assign lookup_pass[0] = lkq_valid[0] & (lookup_room != 4'd0);
  assign lookup_pass[1] = lkq_valid[1] & (lookup_room > {3'b0, lookup_pass[0]});

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lookups_held <= '0;
    end else begin
      lookups_held <= lookups_held - {3'b0, lkq_pop} + {3'b0, lookup_pass[0]} + {3'b0, lookup_pass[1]};
    end
  end

  // messages held in the wait queue
  logic [7:0] queue_held;
  logic [7:0] queue_room;
  logic       queue_pass;

  assign queue_room = 8'd128 - queue_held + {7'b0, mig_in_credit};
  assign queue_pass = mig_in_valid & (queue_room != 8'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_held <= '0;
    end else begin
      queue_held <= queue_held - {7'b0, mig_in_credit} + {7'b0, queue_pass};
    end
  end

  ahs_part #(
    .ENTRIES (ENTRIES)
  ) u_part (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .disp_valid       (disp_valid),
    .disp_slot        (disp_slot),
    .disp_msg         (disp_msg),
    .disp_free_valid  (disp_free_valid),
    .disp_free_slot   (disp_free_slot),
    .lkq_valid        (lookup_pass),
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
    .lkh_valid        (lkh_valid),
    .lkh_slot         (lkh_slot),
    .lkh_owner        (lkh_owner),
    .lkh_entry        (lkh_entry),
    .mig_out_valid    (mig_out_valid),
    .mig_out_owner    (mig_out_owner),
    .mig_out_bank     (mig_out_bank),
    .mig_out_entry    (mig_out_entry),
    .mig_out_msg      (mig_out_msg),
    .mig_out_grant    (mig_out_grant),
    .mig_out_space    (mig_out_space),
    .mig_out_wait     (mig_out_wait),
    .mig_out_turn     (mig_out_turn),
    .mig_in_valid     (queue_pass),
    .mig_in_home      (mig_in_home),
    .mig_in_bank      (mig_in_bank),
    .mig_in_entry     (mig_in_entry),
    .mig_in_msg       (mig_in_msg),
    .mig_in_credit    (mig_in_credit),
    .rel_out_valid    (rel_out_valid),
    .rel_out_bank     (rel_out_bank),
    .rel_out_entry    (rel_out_entry),
    .rel_in_valid     (rel_in_valid),
    .rel_in_entry     (rel_in_entry),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .evt_cpl_error    (evt_cpl_error),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_msg        (issue_msg),
    .issue_tag        (issue_tag),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_tag          (cpl_tag)
  );

endmodule
