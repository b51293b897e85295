// Reset synchronizer: asserts with the pin, releases two clock edges after it.
// These flops keep their asynchronous reset and stay out of the scan chains.
// In shift mode scan_en holds the synchronized reset inactive.
module csb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_en,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_sync_n = stage2 | scan_en;

endmodule
