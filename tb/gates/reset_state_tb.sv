`timescale 1ps/100fs

module reset_state_tb;

  // the shortest resets that the integration notes allow, then idle cycles
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 64;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #555.5 core_clk = ~core_clk;
  always #1000 fabric_clk = ~fabric_clk;

  `include "reset_dut.svh"

  int checked [];
  int unknown [];
  string first [];

  task automatic check_output(int group, string name, logic [127:0] value, int cycle);
    checked[group]++;
    if ($isunknown(value)) begin
      unknown[group]++;
      if (first[group] == "-") begin
        first[group] = $sformatf("%s@%0d", name, cycle);
      end
    end
  endtask

  task automatic check_register(int group, string name, logic value);
    checked[group]++;
    if ($isunknown(value)) begin
      unknown[group]++;
      if (first[group] == "-") begin
        first[group] = name;
      end
    end
  endtask

  `include "reset_checks.svh"

  initial begin
    checked = new [GROUPS];
    unknown = new [GROUPS];
    first = new [GROUPS];
    for (int g = 0; g < GROUPS; g++) begin
      checked[g] = 0;
      unknown[g] = 0;
      first[g] = "-";
    end

    // each reset is released on its own clock, in whichever order they end
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge fabric_clk);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end
    check_registers();

    for (int g = 0; g < GROUPS; g++) begin
      $display("RESET group %0d checked %0d unknown %0d first %s", g, checked[g], unknown[g], first[g]);
    end
    $display("RESET DONE");
    $finish;
  end

endmodule
