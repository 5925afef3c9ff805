module ahs_lookup_xbar #(
  parameter int EW = 5
) (
  // dispatch and lookup lanes
  input  logic [1:0]              lane_valid,
  input  logic [1:0][2:0]         lane_home,
  input  logic [1:0][3:0]         lane_slot,
  input  logic [1:0][2:0]         lane_bank,
  input  logic [1:0][95:0]        lane_msg,

  // to every home and bank; valid bits per partition, data shared
  output logic [7:0][1:0]         disp_valid,
  output logic [7:0]              disp_slot,
  output logic [191:0]            disp_msg,
  output logic [7:0][1:0]         lkq_valid,
  output logic [79:0]             lkq_line,
  output logic [5:0]              lkq_home,
  output logic [7:0]              lkq_slot,

  // bank results to the homes
  input  logic [7:0]              lkr_valid,
  input  logic [7:0][2:0]         lkr_home,
  input  logic [7:0][3:0]         lkr_slot,
  input  logic [7:0][2:0]         lkr_owner,
  input  logic [7:0][EW-1:0]      lkr_entry,
  input  logic [7:0]              lkr_conflict,
  output logic [7:0][7:0]         lkh_valid,
  output logic [31:0]             lkh_slot,
  output logic [23:0]             lkh_owner,
  output logic [8*EW-1:0]         lkh_entry,

  // queue releases to the banks
  input  logic [7:0]              rel_out_valid,
  input  logic [7:0][2:0]         rel_out_bank,
  input  logic [7:0][EW-1:0]      rel_out_entry,
  output logic [7:0][7:0]         rel_in_valid,
  output logic [8*EW-1:0]         rel_in_entry,

  output logic [7:0]              conflict_event
);

  // lanes
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < 2; c++) begin
        disp_valid[p][c] = lane_valid[c] & (lane_home[c] == 3'(p));
        lkq_valid[p][c] = lane_valid[c] & (lane_bank[c] == 3'(p));
      end
    end
  end

  assign disp_slot = lane_slot;
  assign disp_msg = lane_msg;
  assign lkq_line = {lane_msg[1][39:0], lane_msg[0][39:0]};
  assign lkq_home = lane_home;
  assign lkq_slot = lane_slot;

  // results, lane b from bank b
  always_comb begin
    for (int h = 0; h < 8; h++) begin
      for (int b = 0; b < 8; b++) begin
        lkh_valid[h][b] = lkr_valid[b] & (lkr_home[b] == 3'(h));
      end
    end
  end

  assign lkh_slot = lkr_slot;
  assign lkh_owner = lkr_owner;
  assign lkh_entry = lkr_entry;

  // releases, lane q from queue q
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int q = 0; q < 8; q++) begin
        rel_in_valid[b][q] = rel_out_valid[q] & (rel_out_bank[q] == 3'(b));
      end
    end
  end

  assign rel_in_entry = rel_out_entry;

  assign conflict_event = lkr_valid & lkr_conflict;

endmodule
