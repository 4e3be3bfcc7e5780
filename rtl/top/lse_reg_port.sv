// On the cfg_clk side of the register port, cfg_req and the access are
// registered at the port. A request is then handed to clk as a level, which
// drops as soon as clk acknowledges it, so that an access is never repeated.
// cfg_ack then follows the four-phase handshake with the requester, and a new
// request is taken only once clk has dropped its own acknowledgement.
module lse_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // toward clk
  output logic        request,
  output logic        write,
  output logic [11:2] address,
  output logic [31:0] write_data,
  input  logic        done,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  port_state_t state;
  logic        req_q;
  logic        done_sync;

  lse_sync u_done_sync (
    .clk (clk),
    .d   (done),
    .q   (done_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_q <= 1'b0;
    else
      req_q <= cfg_req;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (req_q && !done_sync) begin
            state <= PORT_WAIT;
            request <= 1'b1;
          end
        end
        PORT_WAIT: begin
          if (done_sync) begin
            state <= PORT_ACK;
            request <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_rdata <= read_data;
          end
        end
        default: begin
          if (!req_q) begin
            state <= PORT_IDLE;
            cfg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // The access is stable while cfg_req is high, and it is taken in every idle
  // cycle, so the copy is already loaded when req_q rises.
  always_ff @(posedge clk) begin
    if (state == PORT_IDLE) begin
      write <= cfg_we;
      address <= cfg_addr[11:2];
      write_data <= cfg_wdata;
    end
  end

endmodule
