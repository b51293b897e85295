// The top with every input free, checking each slice's pipe_empty where the slice's register block
// reads it: in its drain state, out of reset and without a new init write. There pipe_empty must not
// depend on stage I, so it equals the value with stage I taken as empty.
module init_drain (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         tr_m0_valid,
  input  logic [127:0] tr_m0_data,
  input  logic         tr_m1_valid,
  input  logic [127:0] tr_m1_data,
  input  logic         tr_d_valid,
  input  logic [255:0] tr_d_data,
  input  logic [31:0]  tr_d_tag
);

  localparam logic [1:0] DRAIN = 2'd0;

  // rst_core_n lasts at least 8 clk_core cycles, as the specification requires
  proof_clock #(
    .MIN_RESET_EDGES(8)
  ) u_clock (
    .clk  (clk_core),
    .rst_n(rst_core_n)
  );

  // Register port and register clock are not driven; the port's requests to the core are free
  // once it is cut out
  emuwren_csb u_top (
    .clk_core    (clk_core),
    .clk_reg     (1'b0),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (1'b0),
    .tr_m0_valid (tr_m0_valid),
    .tr_m0_data  (tr_m0_data),
    .tr_m0_credit(),
    .tr_m1_valid (tr_m1_valid),
    .tr_m1_data  (tr_m1_data),
    .tr_m1_credit(),
    .tr_d_valid  (tr_d_valid),
    .tr_d_data   (tr_d_data),
    .tr_d_tag    (tr_d_tag),
    .tr_d_credit (),
    .tr_ready    (),
    .rpt_valid   (),
    .rpt_data    (),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (10'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_error   (),
    .reg_rdata   (),
    .scan_en     (1'b0),
    .scan_in     (40'd0),
    .scan_out    ()
  );

  `define DRAIN_CHECK(SLICE) \
    if (SLICE.u_regs.reset_n && !SLICE.u_regs.init_write && SLICE.u_regs.init_state == DRAIN) begin \
      assert (SLICE.u_state_pipe.pipe_empty \
              == (!SLICE.u_state_pipe.r_valid && !SLICE.u_state_pipe.x_valid && !SLICE.u_state_pipe.w_valid)); \
    end

  // Once the top and the slice are both out of reset, every queue credit is in the top's count, in a
  // dispatch register, in the slice's queue or in its credit register
  `define CREDIT_SUM(INDEX, SLICE) \
    if (u_top.core_rst_n && u_top.slice_rst_n[INDEX] && SLICE.u_regs.reset_n) begin \
      assert (6'(u_top.u_dispatch.queue_count[INDEX]) + 6'(u_top.m0_valid[INDEX]) + 6'(u_top.m1_valid[INDEX]) \
              + 6'(SLICE.u_queue.slot0_valid) + 6'(SLICE.u_queue.slot1_valid) + 6'(SLICE.u_queue.count) \
              + 6'(SLICE.u_queue.q_credit) == 6'd8); \
    end

  always_comb begin
    `CREDIT_SUM(0, u_top.u_slice0)
    `CREDIT_SUM(1, u_top.u_slice1)
    `CREDIT_SUM(2, u_top.u_slice2)
    `CREDIT_SUM(3, u_top.u_slice3)
  end

  always_comb begin
    `DRAIN_CHECK(u_top.u_slice0)
    `DRAIN_CHECK(u_top.u_slice1)
    `DRAIN_CHECK(u_top.u_slice2)
    `DRAIN_CHECK(u_top.u_slice3)
  end

endmodule

// Defined in proof_clock.v; read_slang takes this empty module as a black box
module proof_clock #(
  parameter int MIN_RESET_EDGES = 0
) (
  input logic clk,
  input logic rst_n
);
endmodule
