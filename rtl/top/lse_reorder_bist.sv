// The four reorder-window macros run March C- together, and each read is
// compared one cycle later against all zeros or all ones, with a sticky fail
// bit per macro. The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
// down(r1,w0), up(r0), one operation a cycle, so a read and the write after it
// never share a cycle.
module lse_reorder_bist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,

  // macro test port
  output logic              bist_ren,
  output logic [6:0]        bist_raddr,
  output logic              bist_wen,
  output logic [6:0]        bist_waddr,
  output logic [63:0]       bist_wdata,
  input  logic [3:0][63:0]  bank_rdata,

  // result
  output logic              done,
  output logic [3:0]        fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        active;
  logic        running;
  logic [2:0]  element;
  logic [6:0]  address;
  logic        write_phase;
  logic        has_read;
  logic        has_write;
  logic        descending;
  logic        read_value;
  logic        write_value;
  logic        reading;
  logic        last_address;
  logic        element_done;
  logic        op_ren;
  logic        op_wen;
  logic [6:0]  op_address;
  logic        op_value;
  logic        check;
  logic        check_value;

  // element table
  assign has_read = element != 3'd0;
  assign has_write = element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign reading = has_read && !write_phase;
  assign last_address = descending ? address == 7'd0 : address == 7'd127;
  assign element_done = last_address && !(reading && has_write);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (running) begin
      if (reading && has_write) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (element_done) begin
          running <= element != LAST_ELEMENT;
          element <= element + 1'b1;
          address <= element == 3'd2 || element == 3'd3 ? 7'd127 : 7'd0;
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // March order
  // An element ends only on the last address in its direction, so every
  // element passes over all 128 rows.
  ended_at_last: assert property (@(posedge clk) disable iff (!rst_n)
    running && !start && !(reading && has_write) && element_done |-> address == (descending ? 7'd0 : 7'd127));

  // operation registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ren <= 1'b0;
      op_wen <= 1'b0;
      op_address <= '0;
      op_value <= 1'b0;
      check <= 1'b0;
      check_value <= 1'b0;
    end else begin
      op_ren <= running && reading;
      op_wen <= running && !reading;
      op_address <= address;
      op_value <= reading ? read_value : write_value;
      check <= op_ren;
      check_value <= op_value;
    end
  end

  // compare and result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fail <= '0;
      done <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      fail <= '0;
      done <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (check && bank_rdata[b] != {64{check_value}})
          fail[b] <= 1'b1;
      end
      if (active && !running && !op_ren && !op_wen && !check) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign bist_ren = op_ren;
  assign bist_raddr = op_address;
  assign bist_wen = op_wen;
  assign bist_waddr = op_address;
  assign bist_wdata = {64{op_value}};

endmodule
