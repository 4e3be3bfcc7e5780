// March C- on the partition's seven macros: up(w0), up(r0,w1), up(r1,w0),
// down(r0,w1), down(r1,w0), up(r0). All macros follow one address sequence, and
// the 64-row buffer macros join in rows 0 to 63 only. Each address takes a read
// cycle and then a write-and-check cycle, so no row is read and written at once.
module lse_mbist_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,

  // macro test ports
  output logic         store_ren,
  output logic         store_wen,
  output logic         buffer_ren,
  output logic         buffer_wen,
  output logic [6:0]   address,
  output logic [63:0]  wdata,
  input  logic [191:0] store_rdata,
  input  logic [255:0] buffer_rdata,

  output logic         done,
  output logic [6:0]   fail
);

  logic       start_q;
  logic       finish;
  logic       running;
  logic [2:0] element;
  logic       phase;
  logic       has_read;
  logic       has_write;
  logic       descending;
  logic       read_value;
  logic       write_value;
  logic       last_address;
  logic       in_buffer;
  logic [6:0] mismatch;

  // element properties
  assign has_read = (element != 3'd0);
  assign has_write = (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign last_address = descending ? (address == 7'd0) : (address == 7'd127);
  assign in_buffer = ~address[6];

  // macro controls
  assign store_ren = running & ~phase & has_read;
  assign buffer_ren = store_ren & in_buffer;
  assign store_wen = running & phase & has_write;
  assign buffer_wen = store_wen & in_buffer;
  assign wdata = {64{write_value}};

  // read check, all zeros or all ones
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      mismatch[m] = read_value ? ~(&store_rdata[64*m +: 64]) : (|store_rdata[64*m +: 64]);
    end
    for (int m = 0; m < 4; m++) begin
      mismatch[3 + m] = in_buffer & (read_value ? ~(&buffer_rdata[64*m +: 64]) : (|buffer_rdata[64*m +: 64]));
    end
  end

  // start register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  // The start pin clears done directly, so done falls in the cycle after
  // start, while the run itself begins a cycle later from the register.
  assign finish = running & phase & last_address & (element == 3'd5) & ~start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start_q) begin
      running <= 1'b1;
    end else if (finish) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
    end else if (finish) begin
      done <= 1'b1;
    end
  end

  // march position
  // It has no reset, because start loads it and nothing reads it while the
  // sequencer is idle. This keeps the engine reset out of the address logic.
  always_ff @(posedge clk) begin
    if (start_q) begin
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else if (running) begin
      phase <= ~phase;
      if (phase) begin
        if (!last_address) begin
          address <= descending ? address - 7'd1 : address + 7'd1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          address <= (element == 3'd2) | (element == 3'd3) ? 7'd127 : 7'd0;
        end
      end
    end
  end

  // read checks
  always_ff @(posedge clk) begin
    if (!rst_n || start_q) begin
      fail <= '0;
    end else if (running && phase && has_read) begin
      fail <= fail | mismatch;
    end
  end

endmodule
