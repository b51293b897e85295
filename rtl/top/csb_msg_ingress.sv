// Ingress of one message channel: capture, decode and a five-entry buffer.
// I0 captures the fields the checker uses beside the pins. I1 checks the window, computes the line
// and its slice, and either pushes the message into the buffer or discards it with a credit owed.
// The buffer is a circular FIFO whose head is popped by the dispatch logic.
module csb_msg_ingress (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                tr_valid,
  // Reserved fields and trace metadata are never captured
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]        tr_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [31:0]         window_base,
  input  logic                active,

  output logic                discard,
  output logic                discard_counted,

  output logic                push,
  output logic [2:0]          tail,
  output logic [4:0]          entry_valid,
  output logic [4:0][1:0]     entry_slice,
  output logic [2:0]          head,
  output logic [28:0]         head_message,
  input  logic                pop
);

  // I0 capture
  logic        capture_valid;
  logic [41:0] capture_address;
  logic [8:0]  capture_txn_fields;
  logic [2:0]  capture_target;
  logic [6:0]  capture_opcode_agent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= tr_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_address      <= tr_data[79:38];
    capture_txn_fields   <= tr_data[20:12];
    capture_target       <= tr_data[10:8];
    capture_opcode_agent <= tr_data[6:0];
  end

  // I1 window check and slice hash
  logic       in_window;
  logic [9:0] line;
  logic [1:0] slice;
  logic       keep;

  assign in_window = capture_address[41:10] == window_base;
  assign line = capture_address[9:0];
  assign slice = line[1:0] ^ line[3:2] ^ line[5:4] ^ line[7:6] ^ line[9:8];
  assign keep = capture_valid & active & in_window;
  assign push = keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
      discard_counted <= 1'b0;
    end else begin
      discard <= capture_valid & !keep;
      discard_counted <= capture_valid & active & !in_window;
    end
  end

  // Buffer pointers and valid bits
  logic [2:0] tail_next;
  logic [2:0] head_next;

  assign tail_next = (tail == 3'd4) ? 3'd0 : tail + 3'd1;
  assign head_next = (head == 3'd4) ? 3'd0 : head + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 3'd0;
      head <= 3'd0;
      entry_valid <= 5'd0;
    end else begin
      if (push) begin
        tail <= tail_next;
      end
      if (pop) begin
        head <= head_next;
      end
      for (int k = 0; k < 5; k++) begin
        if (push && tail == 3'(k)) begin
          entry_valid[k] <= 1'b1;
        end else if (pop && head == 3'(k)) begin
          entry_valid[k] <= 1'b0;
        end
      end
    end
  end

  // Buffer entries
  logic [28:0] push_message;
  logic [4:0]  entry_clock;
  logic [28:0] entry_message [5];

  assign push_message = {line, capture_txn_fields, capture_target, capture_opcode_agent};

  for (genvar k = 0; k < 5; k++) begin : g_entry
    csb_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && tail == 3'(k)),
      .test_enable(scan_en),
      .gated_clk  (entry_clock[k])
    );

    logic [28:0] message;
    logic [1:0]  message_slice;

    always_ff @(posedge entry_clock[k]) begin
      message <= push_message;
      message_slice <= slice;
    end

    assign entry_message[k] = message;
    assign entry_slice[k] = message_slice;
  end

  assign head_message = entry_message[head];

endmodule
