// Dispatch of the two ingress buffers to the slices, in per-slice arrival order.
// A head goes when its slice's queue has room and no older message for that slice waits in the other
// buffer; both heads can go to one slice together, the older in slot m0. Age between the buffers is
// kept in a 5x5 matrix. The unit also keeps the per-slice queue and pending-entry counts, and returns
// trace credits, holding channel 0 credits back while the checker is enabled and any slice could run
// out of pending entries.
module csb_dispatch (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Ingress buffers
  input  logic                discard0,
  input  logic                push0,
  input  logic [2:0]          tail0,
  input  logic [4:0]          entry_valid0,
  input  logic [4:0][1:0]     entry_slice0,
  input  logic [2:0]          head0,
  input  logic [28:0]         head_message0,
  output logic                pop0,

  input  logic                discard1,
  input  logic                push1,
  input  logic [2:0]          tail1,
  input  logic [4:0]          entry_valid1,
  input  logic [4:0][1:0]     entry_slice1,
  input  logic [2:0]          head1,
  input  logic [28:0]         head_message1,
  output logic                pop1,

  // Trace credits
  output logic                tr_m0_credit,
  output logic                tr_m1_credit,

  // Slices
  output logic [3:0]          m0_valid,
  output logic [3:0][29:0]    m0_message,
  output logic [3:0]          m1_valid,
  output logic [3:0][29:0]    m1_message,
  input  logic [3:0]          q_credit,
  input  logic [3:0][1:0]     pt_release,
  input  logic [3:0]          init_ack,
  input  logic                enabled,

  output logic                queues_full,
  output logic                tables_empty
);

  localparam int QUEUE_DEPTH = 8;
  localparam int PENDING_DEPTH = csb_pkg::PENDING_DEPTH;
  localparam int SENDER_CREDITS = 5;

  // Age matrix: older[i][j] is set when channel 0 slot i is older than channel 1 slot j
  logic [4:0][4:0] older;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        if (push1 && tail1 == 3'(j)) begin
          older[i][j] <= 1'b1;
        end else if (push0 && tail0 == 3'(i)) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // Heads
  logic       valid_head0;
  logic       valid_head1;
  logic [1:0] slice_head0;
  logic [1:0] slice_head1;
  logic [4:0] row_head0;
  logic [4:0] column_head1;
  logic       head0_older;

  assign valid_head0 = entry_valid0[head0];
  assign valid_head1 = entry_valid1[head1];
  assign slice_head0 = entry_slice0[head0];
  assign slice_head1 = entry_slice1[head1];
  assign row_head0 = older[head0];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      column_head1[i] = older[i][head1];
    end
  end

  assign head0_older = row_head0[head1];

  // Older messages for the same slice behind the other buffer's head
  logic blocked0;
  logic blocked1;

  always_comb begin
    blocked0 = 1'b0;
    blocked1 = 1'b0;
    for (int k = 0; k < 5; k++) begin
      if (entry_valid1[k] && entry_slice1[k] == slice_head0 && !row_head0[k] && head1 != 3'(k)) begin
        blocked0 = 1'b1;
      end
      if (entry_valid0[k] && entry_slice0[k] == slice_head1 && column_head1[k] && head0 != 3'(k)) begin
        blocked1 = 1'b1;
      end
    end
  end

  // Go decisions
  logic [3:0][3:0] queue_count;
  logic            same_slice;
  logic            head1_before_head0;
  logic            head0_before_head1;
  logic            room0;
  logic            room1;
  logic            room_pair0;
  logic            room_pair1;
  logic            alone0;
  logic            alone1;
  logic            go0;
  logic            go1;

  assign same_slice = slice_head0 == slice_head1;
  assign head1_before_head0 = valid_head1 & same_slice & !head0_older;
  assign head0_before_head1 = valid_head0 & same_slice & head0_older;
  assign room0 = queue_count[slice_head0] != 4'd0;
  assign room1 = queue_count[slice_head1] != 4'd0;
  assign room_pair0 = queue_count[slice_head0] >= 4'd2;
  assign room_pair1 = queue_count[slice_head1] >= 4'd2;
  assign alone0 = valid_head0 & !blocked0 & room0;
  assign alone1 = valid_head1 & !blocked1 & room1;

  // A head behind the other head for the same slice goes only together with it
  assign go0 = valid_head0 & !blocked0 & (head1_before_head0 ? alone1 & room_pair0 : room0);
  assign go1 = valid_head1 & !blocked1 & (head0_before_head1 ? alone0 & room_pair1 : room1);

  assign pop0 = go0;
  assign pop1 = go1;

  // Slot assignment per slice
  logic [3:0] to0;
  logic [3:0] to1;
  logic [3:0] m0_from1;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      to0[s] = go0 & slice_head0 == 2'(s);
      to1[s] = go1 & slice_head1 == 2'(s);
      m0_from1[s] = to1[s] & (!to0[s] | !head0_older);
    end
  end

  // Dispatch registers
  logic [3:0] slice_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m0_valid <= 4'd0;
      m1_valid <= 4'd0;
    end else begin
      m0_valid <= to0 | to1;
      m1_valid <= to0 & to1;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    csb_clock_gate u_gate (
      .clk        (clk),
      .enable     (to0[s] | to1[s]),
      .test_enable(scan_en),
      .gated_clk  (slice_clock[s])
    );

    logic [29:0] first;
    logic [29:0] second;

    always_ff @(posedge slice_clock[s]) begin
      first <= m0_from1[s] ? {1'b1, head_message1} : {1'b0, head_message0};
      second <= head0_older ? {1'b1, head_message1} : {1'b0, head_message0};
    end

    assign m0_message[s] = first;
    assign m1_message[s] = second;
  end

  // Queue and pending-entry counts
  logic [3:0][4:0] pending_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        queue_count[s] <= 4'(QUEUE_DEPTH);
        pending_count[s] <= 5'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        queue_count[s] <= queue_count[s] - 4'(to0[s]) - 4'(to1[s]) + 4'(q_credit[s]);
        if (init_ack[s]) begin
          pending_count[s] <= 5'd0;
        end else begin
          pending_count[s] <= pending_count[s] + 5'(to0[s]) - 5'(pt_release[s]);
        end
      end
    end
  end

  always_comb begin
    queues_full = 1'b1;
    tables_empty = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (queue_count[s] != 4'(QUEUE_DEPTH)) begin
        queues_full = 1'b0;
      end
      if (pending_count[s] != 5'd0) begin
        tables_empty = 1'b0;
      end
    end
  end

  // Channel 0 credit bank
  // The test uses the counts at the start of the cycle. Entries reserved by this cycle's dispatch are
  // then covered by the credits owed for them, so a returned credit can never overfill a table.
  // While the checker is disabled every new message is discarded at decode and the counts cannot fall,
  // so the throttle stays open. It stays closed through a SLICE_CONTROL init, since the other slices
  // keep their entries.
  logic [2:0] owed0;
  logic [4:0] pending_limit;
  logic       throttle_open;
  logic       credit0;

  assign pending_limit = 5'(PENDING_DEPTH - SENDER_CREDITS) + 5'(owed0);

  always_comb begin
    throttle_open = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (enabled && pending_count[s] >= pending_limit) begin
        throttle_open = 1'b0;
      end
    end
  end

  assign credit0 = (owed0 != 3'd0 | go0 | discard0) & throttle_open;

  // Channel 1 credits
  logic [2:0] owed1;
  logic       credit1;

  assign credit1 = owed1 != 3'd0 | go1 | discard1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed0 <= 3'd0;
      owed1 <= 3'd0;
      tr_m0_credit <= 1'b0;
      tr_m1_credit <= 1'b0;
    end else begin
      owed0 <= owed0 + 3'(go0) + 3'(discard0) - 3'(credit0);
      owed1 <= owed1 + 3'(go1) + 3'(discard1) - 3'(credit1);
      tr_m0_credit <= credit0;
      tr_m1_credit <= credit1;
    end
  end

endmodule
