module readback_block (clk, data_in, spare_in, data_out, idle_out, VDD, VSS);
  input clk;
  input data_in;
  input spare_in;
  output data_out;
  output idle_out;
  inout VDD;
  inout VSS;
  wire stage;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(data_in), .QN(stage), .VDD(VDD), .VSS(VSS));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(stage), .QN(data_out), .VDD(VDD), .VSS(VSS));
  TIELOx1_ASAP7_75t_R tie (.L(idle_out), .VDD(VDD), .VSS(VSS));
endmodule
