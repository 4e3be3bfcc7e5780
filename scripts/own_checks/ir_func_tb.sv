// Sustained workload on the routed netlist, with a VCD of one window of it
`timescale 1ns/1ps
module ir_func_tb;

  localparam int FIRST_CYCLE = `IR_FUNC_FIRST_CYCLE;
  localparam int LAST_CYCLE = `IR_FUNC_FIRST_CYCLE + `IR_FUNC_CYCLES;

  chibaite_lse_tb bench ();

  int           cycle;
  int           reads;
  int           adds;
  int           input_toggled;
  int           output_toggled;
  logic [255:0] input_before;
  logic [255:0] output_before;
  realtime      started;

  // The bench decides and samples at the rising edge of clk, and so does this count.
  always @(posedge bench.pins.clk) begin
    cycle++;

    // window start: the top's nets, and each partition copy's
    if (cycle == FIRST_CYCLE) begin
      $dumpfile(`IR_FUNC_VCD);
      $dumpvars(1, bench.dut);
      $dumpvars(1, bench.dut.u_part0);
      $dumpvars(1, bench.dut.u_part1);
      $dumpvars(1, bench.dut.u_part2);
      $dumpvars(1, bench.dut.u_part3);
      started = $realtime;
      $display("IR WINDOW START cycle %0d at %0d ps", cycle, longint'($realtime * 1000));
    end

    // traffic in the window
    if (cycle > FIRST_CYCLE) begin
      if (bench.pins.mreq_valid === 1'b1 && bench.pins.mreq_data[127:126] === lse_pkg::OP_READ)
        reads++;
      if (bench.pins.mreq_valid === 1'b1 && bench.pins.mreq_data[127:126] === lse_pkg::OP_ADD)
        adds++;
      if ((bench.pins.tm_in_data ^ input_before) === {256{1'b1}})
        input_toggled++;
      if ((bench.pins.tm_out_data ^ output_before) === {256{1'b1}})
        output_toggled++;
    end
    input_before = bench.pins.tm_in_data;
    output_before = bench.pins.tm_out_data;

    if (cycle == LAST_CYCLE) begin
      $display("IR WINDOW END cycle %0d at %0d ps: %0d cycles, %0d READs, %0d ADDs, every pass-through bit toggled in %0d cycles in and %0d out",
               cycle, longint'($realtime * 1000), LAST_CYCLE - FIRST_CYCLE, reads, adds, input_toggled, output_toggled);
      $dumpflush;
      $finish;
    end
  end

endmodule
