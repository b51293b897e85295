// Slice input queue. The input register takes the two message slots of a cycle at the pins, and an
// eight-entry FIFO merges them, older slot first. The state pipeline takes the head in every cycle
// in which it is not held, and an empty FIFO passes the older slot straight to the head.
module csb_slice_queue #(
  parameter int WIDTH = 30
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             m0_valid,
  input  logic [WIDTH-1:0] m0_message,
  input  logic             m1_valid,
  input  logic [WIDTH-1:0] m1_message,
  input  logic             hold,
  output logic             pop,
  output logic [WIDTH-1:0] head_message,
  output logic             q_credit
);

  localparam int DEPTH = 8;

  logic             slot0_valid;
  logic             slot1_valid;
  logic [WIDTH-1:0] slot0_message;
  logic [WIDTH-1:0] slot1_message;
  logic             slot0_clk;
  logic             slot1_clk;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;

  logic             fifo_empty;
  logic             bypass;
  logic             fifo_pop;
  logic             first_valid;
  logic             second_valid;
  logic [WIDTH-1:0] first_message;
  logic [1:0]       write_count;
  logic [2:0]       second_pointer;

  // Input register
  csb_clock_gate u_slot0_gate (
    .clk        (clk),
    .enable     (m0_valid),
    .test_enable(scan_en),
    .gated_clk  (slot0_clk)
  );

  csb_clock_gate u_slot1_gate (
    .clk        (clk),
    .enable     (m1_valid),
    .test_enable(scan_en),
    .gated_clk  (slot1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
    end else begin
      slot0_valid <= m0_valid;
      slot1_valid <= m1_valid;
    end
  end

  always_ff @(posedge slot0_clk) begin
    slot0_message <= m0_message;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_message <= m1_message;
  end

  // Head and pop
  assign fifo_empty = (count == 4'd0);
  assign pop = (!fifo_empty || slot0_valid) && !hold;
  assign bypass = pop && fifo_empty;
  assign fifo_pop = pop && !fifo_empty;
  assign head_message = fifo_empty ? slot0_message : entry[read_pointer];

  // Writes, older slot first
  assign first_valid = bypass ? slot1_valid : slot0_valid;
  assign first_message = bypass ? slot1_message : slot0_message;
  assign second_valid = !bypass && slot1_valid;
  assign second_pointer = write_pointer + 3'd1;
  assign write_count = {1'b0, first_valid} + {1'b0, second_valid};

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic first_here;
    logic second_here;
    logic entry_clk;

    assign first_here = first_valid && (write_pointer == 3'(k));
    assign second_here = second_valid && (second_pointer == 3'(k));

    csb_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (first_here || second_here),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= first_here ? first_message : slot1_message;
    end

    assign entry[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      q_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(write_count);
      read_pointer <= read_pointer + 3'(fifo_pop);
      count <= count + 4'(write_count) - 4'(fifo_pop);
      q_credit <= pop;
    end
  end

  // The top never has more than eight messages out without their credits
`ifndef SYNTHESIS
  // Checked only once a reset has been seen: the boundary reset register reaches the slice a cycle
  // after power-up, and until then count holds whatever value the flops came up with.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (5'(count) + 5'(write_count) - 5'(fifo_pop) <= 5'(DEPTH));
    end
  end
`endif

endmodule
