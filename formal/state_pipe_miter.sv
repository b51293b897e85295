// State pipeline and its variant side by side on the same inputs, the pending table's answers included
module state_pipe_miter #(
  parameter int PENDING_DEPTH = 24
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pop,
  input  logic [29:0]              head_message,
  input  logic [PENDING_DEPTH-1:0] lookup_match,
  input  logic [5:0]               read_txn,
  input  logic [2:0]               read_opcode,
  input  logic [7:0]               read_snoops,
  input  logic [PENDING_DEPTH-1:0] free_slot,
  input  logic                     age_fire,
  input  logic [9:0]               age_line,
  input  logic [2:0]               age_agent,
  input  logic [5:0]               age_txn,
  input  logic [7:0]               age_snoops,
  input  logic                     init_fill,
  input  logic [6:0]               init_address
);

  localparam int OUT = 1 + 8 + 3 + PENDING_DEPTH + 3 + PENDING_DEPTH + 10 + 3 + 6 + 3 + 8 + 1 + PENDING_DEPTH
                     + 1 + 1 + 2 + 1 + 96;

  logic [OUT-1:0] out_a;
  logic [OUT-1:0] out_b;

  csb_state_pipe u_design (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .pop(pop), .head_message(head_message),
    .lookup_valid(out_a[0]), .lookup_index(out_a[8:1]), .lookup_agent(out_a[11:9]), .lookup_match(lookup_match),
    .read_select(out_a[12 +: PENDING_DEPTH]), .read_txn(read_txn), .read_opcode(read_opcode), .read_snoops(read_snoops),
    .free_slot(free_slot),
    .update_alloc(out_a[12 + PENDING_DEPTH]), .update_modify(out_a[13 + PENDING_DEPTH]), .update_free(out_a[14 + PENDING_DEPTH]),
    .update_slot(out_a[15 + PENDING_DEPTH +: PENDING_DEPTH]),
    .alloc_line(out_a[15 + 2 * PENDING_DEPTH +: 10]), .alloc_agent(out_a[25 + 2 * PENDING_DEPTH +: 3]),
    .alloc_txn(out_a[28 + 2 * PENDING_DEPTH +: 6]), .alloc_opcode(out_a[34 + 2 * PENDING_DEPTH +: 3]),
    .update_snoops(out_a[37 + 2 * PENDING_DEPTH +: 8]), .age_allowed(out_a[45 + 2 * PENDING_DEPTH]),
    .age_block(out_a[46 + 2 * PENDING_DEPTH +: PENDING_DEPTH]),
    .age_fire(age_fire), .age_line(age_line), .age_agent(age_agent), .age_txn(age_txn), .age_snoops(age_snoops),
    .init_fill(init_fill), .init_address(init_address),
    .pipe_empty(out_a[46 + 3 * PENDING_DEPTH]), .message_checked(out_a[47 + 3 * PENDING_DEPTH]),
    .pt_release(out_a[48 + 3 * PENDING_DEPTH +: 2]), .record_valid(out_a[50 + 3 * PENDING_DEPTH]),
    .record(out_a[51 + 3 * PENDING_DEPTH +: 96])
  );

  csb_state_pipe_variant u_variant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .pop(pop), .head_message(head_message),
    .lookup_valid(out_b[0]), .lookup_index(out_b[8:1]), .lookup_agent(out_b[11:9]), .lookup_match(lookup_match),
    .read_select(out_b[12 +: PENDING_DEPTH]), .read_txn(read_txn), .read_opcode(read_opcode), .read_snoops(read_snoops),
    .free_slot(free_slot),
    .update_alloc(out_b[12 + PENDING_DEPTH]), .update_modify(out_b[13 + PENDING_DEPTH]), .update_free(out_b[14 + PENDING_DEPTH]),
    .update_slot(out_b[15 + PENDING_DEPTH +: PENDING_DEPTH]),
    .alloc_line(out_b[15 + 2 * PENDING_DEPTH +: 10]), .alloc_agent(out_b[25 + 2 * PENDING_DEPTH +: 3]),
    .alloc_txn(out_b[28 + 2 * PENDING_DEPTH +: 6]), .alloc_opcode(out_b[34 + 2 * PENDING_DEPTH +: 3]),
    .update_snoops(out_b[37 + 2 * PENDING_DEPTH +: 8]), .age_allowed(out_b[45 + 2 * PENDING_DEPTH]),
    .age_block(out_b[46 + 2 * PENDING_DEPTH +: PENDING_DEPTH]),
    .age_fire(age_fire), .age_line(age_line), .age_agent(age_agent), .age_txn(age_txn), .age_snoops(age_snoops),
    .init_fill(init_fill), .init_address(init_address),
    .pipe_empty(out_b[46 + 3 * PENDING_DEPTH]), .message_checked(out_b[47 + 3 * PENDING_DEPTH]),
    .pt_release(out_b[48 + 3 * PENDING_DEPTH +: 2]), .record_valid(out_b[50 + 3 * PENDING_DEPTH]),
    .record(out_b[51 + 3 * PENDING_DEPTH +: 96])
  );

  // A free-running clock on the proof's global clock, and rst_n held for the first cycle
  logic clk_past = 1'b1;
  logic first_cycles = 1'b1;

  always @($global_clock) begin
    clk_past <= clk;
    if (clk && !clk_past) first_cycles <= 1'b0;
  end

  always @* begin
    assume (clk == !clk_past);
    if (first_cycles) assume (!rst_n);
  end

  always @* begin
    assert (out_a == out_b);
  end

endmodule
