// Register port and its mutant side by side, with the reset synchronizers of the top and a core-ready
// flag that only a core reset clears
module reg_port_miter (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_rdata,
  input  logic        slices_ready
);

  // Resets as the top makes them, in func mode
  logic core_rst_n;
  logic reg_rst_n;
  logic core_up;

  csb_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .scan_en   (1'b0),
    .rst_sync_n(core_rst_n)
  );

  csb_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .scan_en   (1'b0),
    .rst_sync_n(reg_rst_n)
  );

  csb_reset_sync u_core_up_sync (
    .clk       (clk_reg),
    .rst_pin_n (rst_core_n),
    .scan_en   (1'b0),
    .rst_sync_n(core_up)
  );

  // Core-ready flag, set once the slices are ready and cleared only by the core reset
  logic core_ready;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else if (slices_ready) begin
      core_ready <= 1'b1;
    end
  end

  // Both ports
  logic        ack_a, ack_b;
  logic        error_a, error_b;
  logic [31:0] rdata_a, rdata_b;
  logic        req_a, req_b;
  logic        write_a, write_b;
  logic [11:2] addr_a, addr_b;
  logic [31:0] wdata_a, wdata_b;

  csb_reg_port u_design (
    .clk(clk_reg), .rst_n(reg_rst_n),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(ack_a), .reg_error(error_a), .reg_rdata(rdata_a),
    .core_req(req_a), .core_write(write_a), .core_addr(addr_a), .core_wdata(wdata_a),
    .core_ack(core_ack), .core_error(core_error), .core_rdata(core_rdata),
    .core_ready(core_ready), .core_up(core_up)
  );

  csb_reg_port_variant u_variant (
    .clk(clk_reg), .rst_n(reg_rst_n),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(ack_b), .reg_error(error_b), .reg_rdata(rdata_b),
    .core_req(req_b), .core_write(write_b), .core_addr(addr_b), .core_wdata(wdata_b),
    .core_ack(core_ack), .core_error(core_error), .core_rdata(core_rdata),
    .core_ready(core_ready), .core_up(core_up)
  );

  // Clock edges, seen on the global clock of the proof
  logic clk_core_past = 1'b0;
  logic clk_reg_past = 1'b0;
  logic rst_core_past = 1'b0;
  logic core_rise;
  logic reg_rise;

  always @($global_clock) begin
    clk_core_past <= clk_core;
    clk_reg_past <= clk_reg;
    rst_core_past <= rst_core_n;
  end

  assign core_rise = clk_core && !clk_core_past;
  assign reg_rise = clk_reg && !clk_reg_past;

  // At 1.176 ns and 5.0 ns at most five clk_core edges fall between two clk_reg edges
  logic [2:0] core_edges_per_reg = 3'd0;

  always @($global_clock) begin
    if (reg_rise) begin
      core_edges_per_reg <= 3'd0;
    end else if (core_rise) begin
      core_edges_per_reg <= core_edges_per_reg + 3'd1;
    end
  end

  // rst_core_n stays low for at least 8 clk_core cycles, from the first step on
  logic [3:0] reset_edges = 4'd0;

  always @($global_clock) begin
    if (rst_core_n) begin
      reset_edges <= 4'd0;
    end else if (core_rise && reset_edges != 4'd15) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  logic first_step = 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
  end

  always @* begin
    if (first_step) assume (!rst_core_n);
    if (!reg_rise && core_rise) assume (core_edges_per_reg != 3'd5);
    if (rst_core_n && !rst_core_past && !first_step) assume (reset_edges >= 4'd8);
  end

  // Every output of the port is the same in every step
  always @* begin
    if (!first_step) begin
      assert (ack_a == ack_b);
      assert (error_a == error_b);
      assert (rdata_a == rdata_b);
      assert (req_a == req_b);
      assert (write_a == write_b);
      assert (addr_a == addr_b);
      assert (wdata_a == wdata_b);
    end
  end

endmodule
