// The proof's clock: clk rises on every second step of the global clock, and rst_n is low up to and
// including the first rising edge. Once released, rst_n is low again for at least MIN_RESET_EDGES
// rising edges each time. read_slang has no global clock, so this module is read by read_verilog.
module proof_clock #(
  parameter MIN_RESET_EDGES = 0
) (
  input clk,
  input rst_n
);

  reg       clk_past = 1'b1;
  reg       rst_past = 1'b0;
  reg       first_cycles = 1'b1;
  reg [3:0] reset_edges = 4'd0;

  always @($global_clock) begin
    clk_past <= clk;
    rst_past <= rst_n;
    if (clk && !clk_past) first_cycles <= 1'b0;
    if (rst_n) begin
      reset_edges <= 4'd0;
    end else if (clk && !clk_past && reset_edges != 4'd15) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  always @* begin
    assume (clk == !clk_past);
    if (first_cycles) assume (!rst_n);
    if (rst_n && !rst_past) assume (reset_edges >= MIN_RESET_EDGES);
  end

endmodule
