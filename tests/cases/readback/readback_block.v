module readback_block (clk, data_in, spare_in, data_out, idle_out);
  input clk;
  input data_in;
  input spare_in;
  output data_out;
  output idle_out;
  wire stage;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(data_in), .QN(stage));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(stage), .QN(data_out));
  TIELOx1_ASAP7_75t_R tie (.L(idle_out));
endmodule
