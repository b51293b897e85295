// State pipeline. Stage I presents the line state read and the pending-table lookup, R registers
// the read state and the matched entry, X checks the message and computes the next line state and
// the table update, and W writes the state memory. A message reads the state memory before the
// three writes ahead of it land, so R merges the older two from W and a hold register and X merges
// the newest from W. The table lookup misses the two updates ahead, merged by line and agent in R
// and X the same way, which leaves X one two-way select on each side of its check logic.
module csb_state_pipe #(
  parameter int PENDING_DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     pop,
  input  logic [29:0]              head_message,

  output logic                     lookup_valid,
  output logic [7:0]               lookup_index,
  output logic [2:0]               lookup_agent,
  input  logic [PENDING_DEPTH-1:0] lookup_match,
  output logic [PENDING_DEPTH-1:0] read_select,
  input  logic [5:0]               read_txn,
  input  logic [2:0]               read_opcode,
  input  logic [7:0]               read_snoops,
  input  logic [PENDING_DEPTH-1:0] free_slot,
  output logic                     update_alloc,
  output logic                     update_modify,
  output logic                     update_free,
  output logic [PENDING_DEPTH-1:0] update_slot,
  output logic [9:0]               alloc_line,
  output logic [2:0]               alloc_agent,
  output logic [5:0]               alloc_txn,
  output logic [2:0]               alloc_opcode,
  output logic [7:0]               update_snoops,
  output logic                     age_allowed,
  output logic [PENDING_DEPTH-1:0] age_block,
  input  logic                     age_fire,
  input  logic [9:0]               age_line,
  input  logic [2:0]               age_agent,
  input  logic [5:0]               age_txn,
  input  logic [7:0]               age_snoops,

  input  logic                     init_fill,
  input  logic [6:0]               init_address,
  output logic                     pipe_empty,

  output logic                     message_checked,
  output logic [1:0]               pt_release,
  output logic                     record_valid,
  output logic [95:0]              record
);

  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_M = 2'd2;

  // Entry opcodes, one-hot
  localparam int RD_SHARED = 0;
  localparam int RD_UNIQUE = 1;
  localparam int UPGRADE = 2;
  localparam int WRITEBACK = 3;
  localparam int EVICT = 4;

  // Stage I
  logic        i_valid;
  logic [29:0] i_message;
  logic        i_clk;

  // Stage R
  logic                     r_valid;
  logic [29:0]              r_message;
  logic [PENDING_DEPTH-1:0] r_match;
  logic                     r_clk;
  logic [7:0]               r_index;
  logic [2:0]               r_agent;
  logic [2:0]               r_target;
  logic [3:0]               r_opcode;
  logic                     r_channel;
  // Only the low 13 bits of a state word are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]              bank0_data;
  logic [63:0]              bank1_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0]              bank_state;
  logic                     w_line_hit;
  logic                     h_line_hit;
  logic                     w_key_hit;
  logic [4:0]               read_opcode_onehot;
  logic [8:0]               r_op;

  // Stage X
  logic                     x_valid;
  logic [29:0]              x_message;
  logic                     x_clk;
  logic [12:0]              x_state;
  logic                     x_entry_valid;
  logic [PENDING_DEPTH-1:0] x_entry_slot;
  logic [5:0]               x_entry_txn;
  logic [4:0]               x_entry_opcode;
  logic [7:0]               x_entry_snoops;
  logic                     x_prev_line_hit;
  logic                     x_prev_key_hit;
  logic [8:0]               x_op;
  logic [7:0]               x_agent_onehot;
  logic [7:0]               x_target_onehot;
  logic                     x_target_is_agent;

  // Stage W
  logic                     w_valid;
  logic                     w_write;
  logic                     w_clk;
  logic [7:0]               w_index;
  logic [2:0]               w_agent;
  logic [12:0]              w_post_state;
  logic                     w_entry_valid;
  logic [PENDING_DEPTH-1:0] w_entry_slot;
  logic [5:0]               w_entry_txn;
  logic [4:0]               w_entry_opcode;
  logic [7:0]               w_entry_snoops;
  logic                     w_record_clk;

  // Hold register behind W
  logic        h_valid;
  logic        h_clk;
  logic [7:0]  h_index;
  logic [12:0] h_state;

  // Stage I: state read and table lookup
  csb_clock_gate u_i_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (i_clk)
  );

  always_ff @(posedge i_clk) begin
    i_message <= head_message;
  end

  assign lookup_valid = i_valid;
  assign lookup_index = i_message[29:22];
  assign lookup_agent = i_message[6:4];

  // State memories, banked by index bit 0
  csb_sram_tp128x64 u_state_bank0 (
    .clk          (clk),
    .read_enable  (i_valid && !i_message[22]),
    .read_address (i_message[29:23]),
    .read_data    (bank0_data),
    .write_enable (init_fill || (w_write && !w_index[0])),
    .write_address(init_fill ? init_address : w_index[7:1]),
    .write_data   ({51'd0, init_fill ? 13'd0 : w_post_state})
  );

  csb_sram_tp128x64 u_state_bank1 (
    .clk          (clk),
    .read_enable  (i_valid && i_message[22]),
    .read_address (i_message[29:23]),
    .read_data    (bank1_data),
    .write_enable (init_fill || (w_write && w_index[0])),
    .write_address(init_fill ? init_address : w_index[7:1]),
    .write_data   ({51'd0, init_fill ? 13'd0 : w_post_state})
  );

  // Stage R: state merge from W and the hold register
  csb_clock_gate u_r_gate (
    .clk        (clk),
    .enable     (i_valid),
    .test_enable(scan_en),
    .gated_clk  (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_message <= i_message;
    r_match <= lookup_match;
  end

  assign r_index = r_message[29:22];
  assign r_agent = r_message[6:4];
  assign r_target = r_message[10:8];
  assign r_opcode = r_message[3:0];
  assign r_channel = r_message[7];
  assign read_select = r_match;

  assign bank_state = r_index[0] ? bank1_data[12:0] : bank0_data[12:0];
  assign w_line_hit = w_valid && (w_index == r_index);
  assign h_line_hit = h_valid && (h_index == r_index);
  assign w_key_hit = w_line_hit && (w_agent == r_agent);

  // Stage R: decode
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      read_opcode_onehot[k] = (read_opcode == 3'(k + 1));
    end
  end

  assign r_op[0] = !r_channel && (r_opcode == 4'd1);
  assign r_op[1] = !r_channel && (r_opcode == 4'd2);
  assign r_op[2] = !r_channel && (r_opcode == 4'd3);
  assign r_op[3] = !r_channel && (r_opcode == 4'd4);
  assign r_op[4] = !r_channel && (r_opcode == 4'd5);
  assign r_op[5] = r_channel && (r_opcode == 4'd8);
  assign r_op[6] = r_channel && (r_opcode == 4'd9);
  assign r_op[7] = r_channel && (r_opcode == 4'd10);
  assign r_op[8] = r_channel && (r_opcode == 4'd11);

  csb_clock_gate u_x_gate (
    .clk        (clk),
    .enable     (r_valid),
    .test_enable(scan_en),
    .gated_clk  (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_message <= r_message;
    x_op <= r_op;
    x_agent_onehot <= 8'b1 << r_agent;
    x_target_onehot <= 8'b1 << r_target;
    x_target_is_agent <= (r_target == r_agent);
    x_prev_line_hit <= x_valid && (x_message[29:22] == r_index);
    x_prev_key_hit <= x_valid && (x_message[29:22] == r_index) && (x_message[6:4] == r_agent);
    x_state <= w_line_hit ? w_post_state : (h_line_hit ? h_state : bank_state);
    x_entry_valid <= w_key_hit ? w_entry_valid : (r_match != '0);
    x_entry_slot <= w_key_hit ? w_entry_slot : r_match;
    x_entry_txn <= w_key_hit ? w_entry_txn : read_txn;
    x_entry_opcode <= w_key_hit ? w_entry_opcode : read_opcode_onehot;
    x_entry_snoops <= w_key_hit ? w_entry_snoops : read_snoops;
  end

  // Stage X: merge of the message just ahead
  logic [9:0]               x_line;
  logic [2:0]               x_agent;
  logic [2:0]               x_target;
  logic [5:0]               x_txn;
  logic [1:0]               x_result;
  logic                     x_data;
  logic                     x_channel;
  logic [12:0]              state;
  logic                     entry_valid;
  logic [PENDING_DEPTH-1:0] entry_slot;
  logic [5:0]               entry_txn;
  logic [4:0]               entry_opcode;
  logic [7:0]               entry_snoops;

  assign x_line = x_message[29:20];
  assign x_agent = x_message[6:4];
  assign x_target = x_message[10:8];
  assign x_txn = x_message[16:11];
  assign x_result = x_message[18:17];
  assign x_data = x_message[19];
  assign x_channel = x_message[7];

  assign state = x_prev_line_hit ? w_post_state : x_state;
  assign entry_valid = x_prev_key_hit ? w_entry_valid : x_entry_valid;
  assign entry_slot = x_prev_key_hit ? w_entry_slot : x_entry_slot;
  assign entry_txn = x_prev_key_hit ? w_entry_txn : x_entry_txn;
  assign entry_opcode = x_prev_key_hit ? w_entry_opcode : x_entry_opcode;
  assign entry_snoops = x_prev_key_hit ? w_entry_snoops : x_entry_snoops;

  // Stage X: line facts
  logic [1:0] line_state;
  logic [2:0] owner;
  logic [7:0] sharers;
  logic       in_s;
  logic       in_m;
  logic       agent_sharer;
  logic       target_sharer;
  logic       agent_owner;
  logic       target_owner;
  logic       agent_holds;
  logic       target_holds;
  logic       others_hold;
  logic       txn_match;
  logic       entry_match;
  logic       target_snooped;
  logic       is_request;
  logic       is_snoop_side;
  logic [7:0] sharers_less_agent;
  logic [7:0] sharers_less_target;

  assign line_state = state[1:0];
  assign owner = state[4:2];
  assign sharers = state[12:5];
  assign in_s = (line_state == STATE_S);
  assign in_m = (line_state == STATE_M);
  assign sharers_less_agent = sharers & ~x_agent_onehot;
  assign sharers_less_target = sharers & ~x_target_onehot;
  assign agent_sharer = ((sharers & x_agent_onehot) != 8'd0);
  assign target_sharer = ((sharers & x_target_onehot) != 8'd0);
  assign agent_owner = in_m && (owner == x_agent);
  assign target_owner = in_m && (owner == x_target);
  assign agent_holds = (in_s && agent_sharer) || agent_owner;
  assign target_holds = (in_s && target_sharer) || target_owner;
  assign others_hold = (in_s && (sharers_less_agent != 8'd0)) || (in_m && (owner != x_agent));
  assign txn_match = (entry_txn == x_txn);
  assign entry_match = entry_valid && txn_match;
  assign target_snooped = ((entry_snoops & x_target_onehot) != 8'd0);
  assign is_request = (x_op[4:0] != 5'd0);
  assign is_snoop_side = (x_op[8:5] != 4'd0);

  // Stage X: checks, first failure names the record
  logic       fail_unexpected;
  logic       fail_open;
  logic       fail_illegal;
  logic       fail_no_entry;
  logic       fail_snoop;
  logic       fail_response;
  logic       fail_early;
  logic       fail_grant;
  logic       passed;
  logic [1:0] expect_result;
  logic       expect_data;
  logic [3:0] kind;

  assign expect_result = entry_opcode[RD_SHARED] ? 2'd1
                       : (entry_opcode[RD_UNIQUE] || entry_opcode[UPGRADE]) ? 2'd2
                       : (entry_opcode[WRITEBACK] && !agent_owner) ? 2'd3
                       : 2'd0;
  assign expect_data = entry_opcode[RD_SHARED] || entry_opcode[RD_UNIQUE] || (entry_opcode[UPGRADE] && !agent_holds);

  assign fail_unexpected = !is_request && !is_snoop_side;
  assign fail_open = is_request && entry_valid;
  assign fail_illegal = ((x_op[0] || x_op[1]) && agent_holds)
                     || ((x_op[2] || x_op[4]) && !(in_s && agent_sharer))
                     || (x_op[3] && !agent_owner);
  assign fail_no_entry = is_snoop_side && !entry_match;
  assign fail_snoop = (x_op[5] && !(entry_opcode[RD_SHARED] && target_owner && !target_snooped))
                   || (x_op[6] && !((entry_opcode[RD_UNIQUE] || entry_opcode[UPGRADE])
                                    && target_holds && !x_target_is_agent && !target_snooped));
  assign fail_response = x_op[7] && !(target_snooped
                                      && ((x_result == 2'd0) || ((x_result == 2'd1) && entry_opcode[RD_SHARED]))
                                      && (x_data == target_owner));
  assign fail_early = x_op[8] && ((entry_snoops != 8'd0)
                                  || ((x_result == 2'd2) && others_hold)
                                  || ((x_result == 2'd1) && in_m));
  assign fail_grant = x_op[8] && !((x_result == expect_result) && (x_data == expect_data));

  always_comb begin
    if (fail_unexpected) begin
      kind = 4'd1;
    end else if (fail_open) begin
      kind = 4'd3;
    end else if (fail_illegal) begin
      kind = 4'd2;
    end else if (fail_no_entry) begin
      kind = 4'd4;
    end else if (fail_snoop) begin
      kind = 4'd5;
    end else if (fail_response) begin
      kind = 4'd6;
    end else if (fail_early) begin
      kind = 4'd7;
    end else if (fail_grant) begin
      kind = 4'd8;
    end else begin
      kind = 4'd0;
    end
  end

  assign passed = (kind == 4'd0);

  // Stage X: next line state
  logic [12:0] next_state;
  logic [12:0] post_state;
  logic [12:0] state_invalid;
  logic [12:0] state_less_target;
  logic [12:0] state_less_agent;

  assign state_invalid = {8'd0, 3'd0, STATE_I};
  assign state_less_target = (sharers_less_target == 8'd0) ? state_invalid : {sharers_less_target, 3'd0, STATE_S};
  assign state_less_agent = (sharers_less_agent == 8'd0) ? state_invalid : {sharers_less_agent, 3'd0, STATE_S};

  always_comb begin
    next_state = state;
    if (x_op[7]) begin
      if (target_owner) begin
        next_state = (x_result == 2'd1) ? {x_target_onehot, 3'd0, STATE_S} : state_invalid;
      end else if (in_s && (x_result != 2'd1)) begin
        next_state = state_less_target;
      end
    end
    if (x_op[8]) begin
      if (entry_opcode[RD_SHARED]) begin
        next_state = {(in_s ? sharers : 8'd0) | x_agent_onehot, 3'd0, STATE_S};
      end else if (entry_opcode[RD_UNIQUE] || entry_opcode[UPGRADE]) begin
        next_state = {8'd0, x_agent, STATE_M};
      end else if (entry_opcode[WRITEBACK] && agent_owner) begin
        next_state = state_invalid;
      end else if (entry_opcode[EVICT] && in_s && agent_sharer) begin
        next_state = state_less_agent;
      end
    end
  end

  assign post_state = passed ? next_state : state;

  // Stage X: table update
  logic                     post_entry_valid;
  logic [PENDING_DEPTH-1:0] post_entry_slot;
  logic [5:0]               post_entry_txn;
  logic [4:0]               post_entry_opcode;
  logic [7:0]               post_entry_snoops;
  logic                     opens_entry;

  assign opens_entry = x_valid && passed && is_request;
  assign update_alloc = opens_entry && (free_slot != '0);
  assign update_modify = x_valid && passed && (x_op[5] || x_op[6] || x_op[7]);
  assign update_free = x_valid && passed && x_op[8];
  assign update_slot = is_request ? free_slot : entry_slot;
  assign update_snoops = is_request ? 8'd0 : (x_op[7] ? (entry_snoops & ~x_target_onehot) : (entry_snoops | x_target_onehot));
  assign alloc_line = x_line;
  assign alloc_agent = x_agent;
  assign alloc_txn = x_txn;
  assign alloc_opcode = x_message[2:0];

  always_comb begin
    post_entry_valid = entry_valid;
    post_entry_slot = entry_slot;
    post_entry_txn = entry_txn;
    post_entry_opcode = entry_opcode;
    post_entry_snoops = entry_snoops;
    if (opens_entry) begin
      post_entry_valid = (free_slot != '0);
      post_entry_slot = free_slot;
      post_entry_txn = x_txn;
      post_entry_opcode = x_op[4:0];
      post_entry_snoops = 8'd0;
    end else if (update_modify) begin
      post_entry_snoops = update_snoops;
    end else if (update_free) begin
      post_entry_valid = 1'b0;
    end
  end

  // Stage X: record
  logic [7:0]  snoop_field;
  logic [95:0] message_record;
  logic [95:0] age_record;
  logic        make_record;

  assign snoop_field = (entry_valid && (!x_channel || txn_match)) ? entry_snoops : 8'd0;
  assign message_record = {40'd0, x_data, x_result, snoop_field, sharers, owner, line_state,
                           x_message[3:0], x_txn, x_target, x_agent, x_line, 2'd0, kind};
  assign age_record = {43'd0, age_snoops, 17'd0, age_txn, 3'd0, age_agent, age_line, 2'd0, 4'd9};
  assign make_record = (x_valid && !passed) || age_fire;

  // Age-outs take the record slot of a cycle with X empty
  assign age_allowed = !x_valid;
  assign age_block = r_valid ? r_match : '0;

  // Stage W
  csb_clock_gate u_w_gate (
    .clk        (clk),
    .enable     (x_valid),
    .test_enable(scan_en),
    .gated_clk  (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_index <= x_line[9:2];
    w_agent <= x_agent;
    w_post_state <= post_state;
    w_entry_valid <= post_entry_valid;
    w_entry_slot <= post_entry_slot;
    w_entry_txn <= post_entry_txn;
    w_entry_opcode <= post_entry_opcode;
    w_entry_snoops <= post_entry_snoops;
  end

  csb_clock_gate u_w_record_gate (
    .clk        (clk),
    .enable     (make_record),
    .test_enable(scan_en),
    .gated_clk  (w_record_clk)
  );

  always_ff @(posedge w_record_clk) begin
    record <= x_valid ? message_record : age_record;
  end

  // Hold register
  csb_clock_gate u_h_gate (
    .clk        (clk),
    .enable     (w_valid),
    .test_enable(scan_en),
    .gated_clk  (h_clk)
  );

  always_ff @(posedge h_clk) begin
    h_index <= w_index;
    h_state <= w_post_state;
  end

  // Stage valids and pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
      r_valid <= 1'b0;
      x_valid <= 1'b0;
      w_valid <= 1'b0;
      w_write <= 1'b0;
      h_valid <= 1'b0;
      record_valid <= 1'b0;
      pt_release <= 2'd0;
    end else begin
      i_valid <= pop;
      r_valid <= i_valid;
      x_valid <= r_valid;
      w_valid <= x_valid;
      w_write <= x_valid && passed && (x_op[7] || x_op[8]);
      h_valid <= w_valid;
      record_valid <= make_record;
      pt_release <= {1'b0, update_free || (x_valid && !x_channel && !update_alloc) || age_fire};
    end
  end

  assign message_checked = x_valid;
  assign pipe_empty = !i_valid && !r_valid && !x_valid && !w_valid;

  // The top reserves an entry for every channel 0 message it sends
`ifndef SYNTHESIS
  // Checked only once a reset has been seen, as in the slice queue
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && opens_entry) begin
      assert (free_slot != '0);
    end
  end
`endif

endmodule
