module ahs_top (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  wire clock;
  wire late0;
  wire late1;
  wire late2;
  wire late3;
  wire late4;
  wire late5;
  wire to_first;
  wire between;
  wire from_second;

  BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk), .Y(clock));
  BUFx2_ASAP7_75t_R delay0 (.A(clock), .Y(late0));
  BUFx2_ASAP7_75t_R delay1 (.A(late0), .Y(late1));
  BUFx2_ASAP7_75t_R delay2 (.A(late1), .Y(late2));
  BUFx2_ASAP7_75t_R delay3 (.A(late2), .Y(late3));
  BUFx2_ASAP7_75t_R delay4 (.A(late3), .Y(late4));
  BUFx2_ASAP7_75t_R delay5 (.A(late4), .Y(late5));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(late5), .D(data_in), .QN(to_first));
  ahs_part u_part0 (.core_clk(clock), .data_in(to_first), .data_out(between));
  ahs_part u_part1 (.core_clk(clock), .data_in(between), .data_out(from_second));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clock), .D(from_second), .QN(data_out));
endmodule
