module ahs_top (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  wire clock;
  wire to_first;
  wire between;
  wire from_second;

  BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk), .Y(clock));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clock), .D(data_in), .QN(to_first));
  ahs_part u_part0 (.core_clk(clock), .data_in(to_first), .data_out(between));
  ahs_part u_part1 (.core_clk(clock), .data_in(between), .data_out(from_second));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clock), .D(from_second), .QN(data_out));
endmodule
