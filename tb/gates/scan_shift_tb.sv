`timescale 1ps/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // 100 MHz shift clock, and enough shifts to fill the longest chain and flush it
  localparam int PERIOD = 10000;
  localparam int SHIFTS = 2 * LONGEST + 16;

  logic              clock = 1'b0;
  logic [PORTS-1:0]  scan_in = '0;

  `include "scan_dut.svh"

  always #(PERIOD / 2) clock = ~clock;

  // one pseudo-random pattern per chain
  logic              pattern [CHAINS][SHIFTS + 1];

  initial begin
    logic [31:0] state;

    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e3779b9 ^ (32'(c + 1) * 32'h85ebca6b);
      for (int n = 0; n <= SHIFTS; n++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c][n] = state[0];
      end
    end
  end

  // After n shifts a chain of length L shows the bit that entered at shift n - L
  // and is unknown before, since every flop starts unknown.
  int                compared [CHAINS];
  int                early [CHAINS];
  int                mismatches [CHAINS];
  int                first_mismatch [CHAINS];

  initial begin
    logic observed;

    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      early[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end

    #(PERIOD / 4);
    for (int n = 0; n <= SHIFTS; n++) begin
      if (n > 0) begin
        @(negedge clock);
      end
      for (int c = 0; c < CHAINS; c++) begin
        observed = scan_out[CHAIN_PORT[c]];
        if (n < CHAIN_LENGTH[c]) begin
          if (!$isunknown(observed)) begin
            early[c]++;
          end
        end else begin
          compared[c]++;
          if (observed !== (pattern[c][n - CHAIN_LENGTH[c]] ^ CHAIN_INVERTS[c])) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = n;
            end
          end
        end
        scan_in[CHAIN_PORT[c]] = pattern[c][n];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d compared %0d early %0d mismatches %0d first %0d",
               CHAIN_PORT[c], compared[c], early[c], mismatches[c], first_mismatch[c]);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
