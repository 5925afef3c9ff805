module ahs_part (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  wire held;

  DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(data_in), .QN(held));
  BUFx2_ASAP7_75t_R drive (.A(held), .Y(data_out));
endmodule
