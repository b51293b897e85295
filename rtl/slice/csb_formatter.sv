// Record formatter. Up to two records a cycle, the state pipeline's first, enter a four-entry FIFO
// with the cycle stamp; a record that finds no place is dropped and counted. One record a cycle
// leaves on rp_valid and rp_data while a merger credit is held. A place freed by this cycle's send
// already counts as free, and a credit returned in the previous cycle can be spent at once.
module csb_formatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         state_valid,
  input  logic [95:0]  state_record,
  input  logic         data_valid,
  input  logic [95:0]  data_record,
  input  logic [31:0]  stamp,
  input  logic         rp_credit,
  output logic         rp_valid,
  output logic [127:0] rp_data,
  output logic [1:0]   records_made,
  output logic [1:0]   records_dropped
);

  localparam int DEPTH = 4;

  logic [125:0] entry [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [2:0]   credits;
  logic         credit_returned;

  logic         send;
  logic [2:0]   space;
  logic         take_state;
  logic         take_data;
  logic         first_valid;
  logic         second_valid;
  logic [95:0]  first_record;
  logic [1:0]   second_pointer;
  logic [1:0]   accepted;

  // Send
  assign send = (count != 3'd0) && ((credits != 3'd0) || credit_returned);

  // Accept, state record first
  assign space = 3'(DEPTH) - count + 3'(send);
  assign take_state = state_valid && (space != 3'd0);
  assign take_data = data_valid && (space > 3'(take_state));
  assign first_valid = take_state || take_data;
  assign second_valid = take_state && take_data;
  assign first_record = take_state ? state_record : data_record;
  assign second_pointer = write_pointer + 2'd1;
  assign accepted = {1'b0, take_state} + {1'b0, take_data};
  assign records_made = {1'b0, state_valid} + {1'b0, data_valid};
  assign records_dropped = records_made - accepted;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic first_here;
    logic second_here;
    logic entry_clk;

    assign first_here = first_valid && (write_pointer == 2'(k));
    assign second_here = second_valid && (second_pointer == 2'(k));

    csb_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (first_here || second_here),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [125:0] stored;

    // The slice field is filled on the way out
    /* verilator lint_off UNUSEDSIGNAL */
    logic [95:0]  incoming;
    /* verilator lint_on UNUSEDSIGNAL */

    assign incoming = first_here ? first_record : data_record;

    always_ff @(posedge entry_clk) begin
      stored <= {stamp, incoming[95:6], incoming[3:0]};
    end

    assign entry[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      credits <= 3'(DEPTH);
      credit_returned <= 1'b0;
      rp_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + accepted;
      read_pointer <= read_pointer + 2'(send);
      count <= count + 3'(accepted) - 3'(send);
      credits <= credits + 3'(credit_returned) - 3'(send);
      credit_returned <= rp_credit;
      rp_valid <= send;
    end
  end

  // Output register; the slice number follows from the line by the slice hash
  logic [125:0] head;
  logic [9:0]   head_line;
  logic         output_clk;

  assign head = entry[read_pointer];
  assign head_line = head[13:4];

  csb_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rp_data <= {head[125:4], head_line[1:0] ^ head_line[3:2] ^ head_line[5:4] ^ head_line[7:6] ^ head_line[9:8], head[3:0]};
  end

  // The merger never returns more credits than it was given
`ifndef SYNTHESIS
  // Checked only once a reset has been seen, as in the slice queue
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (4'(credits) + 4'(credit_returned) - 4'(send) <= 4'(DEPTH));
    end
  end
`endif

endmodule
