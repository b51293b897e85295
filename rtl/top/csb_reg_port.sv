// Register port handshake machine in the clk_reg domain.
// It captures an access, passes it to the core over a request/acknowledge pair only while the
// synchronized core-ready flag is set, and otherwise ends the access with reg_error. A new request
// is raised only after the core's acknowledge of the previous one has been seen low. Address, write
// and write data are held in the capture registers while the request is up, so they cross as
// qualified data, and so do the core's read data and error while its acknowledge is up.
module csb_reg_port (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [11:2]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic                reg_error,
  output logic [31:0]         reg_rdata,

  output logic                core_req,
  output logic                core_write,
  output logic [11:2]         core_addr,
  output logic [31:0]         core_wdata,
  input  logic                core_ack,
  input  logic                core_error,
  input  logic [31:0]         core_rdata,
  input  logic                core_ready,
  input  logic                core_up
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    REQUEST,
    RESPOND
  } state_t;

  state_t state;

  // Synchronizers
  logic ack_seen;
  logic ready_seen;

  // The acknowledge resets high so that a request after a reset waits until the core's
  // acknowledge of a cut access has been seen low.
  csb_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(core_ack),
    .sync_out(ack_seen)
  );

  csb_sync #(
    .RESET_VALUE(1'b0)
  ) u_ready_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(core_ready),
    .sync_out(ready_seen)
  );

  // Core reset seen in this domain
  // core_up falls asynchronously with rst_core_n. Every decision below reads this one flop, so that
  // all of the port's flops act on the same value of it.
  logic core_up_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up_seen <= 1'b0;
    end else begin
      core_up_seen <= core_up;
    end
  end

  // Access capture
  logic capture;

  assign capture = state == IDLE && reg_req;

  always_ff @(posedge clk) begin
    if (capture) begin
      core_write <= reg_write;
      core_addr <= reg_addr;
      core_wdata <= reg_wdata;
    end
  end

  // Handshake machine
  logic respond;
  logic refuse;

  // Both synchronizers restart together after a reset, so once the acknowledge is seen low the
  // ready flag is current too. An access in the first cycle after a reset is then decided correctly.
  // The core reset is seen one edge after it is asserted, where the ready flag takes two. An
  // acknowledge taken on that first edge was raised before the reset, and the core's error flag
  // resets high, so such an access ends with the core's answer or with reg_error.
  assign refuse = (state == DRAIN && !ack_seen && (!ready_seen || !core_up_seen))
               || (state == REQUEST && (!ready_seen || !core_up_seen));
  assign respond = state == REQUEST && ready_seen && core_up_seen && ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (refuse) begin
            state <= RESPOND;
            reg_ack <= 1'b1;
            reg_error <= 1'b1;
          end else if (!ack_seen) begin
            state <= REQUEST;
            core_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (refuse) begin
            state <= RESPOND;
            core_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_error <= 1'b1;
          end else if (respond) begin
            state <= RESPOND;
            core_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_error <= core_error;
          end
        end
        RESPOND: begin
          if (!reg_req) begin
            state <= IDLE;
            reg_ack <= 1'b0;
            reg_error <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data, zero on a refused access
  always_ff @(posedge clk) begin
    if (refuse) begin
      reg_rdata <= 32'd0;
    end else if (respond) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
