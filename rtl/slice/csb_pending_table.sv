// Pending-transaction table. Each entry holds one open request: its line, agent, transaction,
// opcode, the agents with a snoop outstanding and an age. Stage I looks entries up by line index
// and agent, stage R reads the one it matched, and stage X writes at most one update a cycle.
// An entry becomes due once its age in units of 256 cycles reaches the age limit in force, so a
// limit written while entries are open applies to them. It is retired only in a cycle without a
// message in X, and never while a message in I or R matches it.
module csb_pending_table #(
  parameter int PENDING_DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic [7:0]               age_limit,

  input  logic                     lookup_valid,
  input  logic [7:0]               lookup_index,
  input  logic [2:0]               lookup_agent,
  output logic [PENDING_DEPTH-1:0] lookup_match,

  input  logic [PENDING_DEPTH-1:0] read_select,
  output logic [5:0]               read_txn,
  output logic [2:0]               read_opcode,
  output logic [7:0]               read_snoops,

  output logic [PENDING_DEPTH-1:0] free_slot,
  input  logic                     update_alloc,
  input  logic                     update_modify,
  input  logic                     update_free,
  input  logic [PENDING_DEPTH-1:0] update_slot,
  input  logic [9:0]               alloc_line,
  input  logic [2:0]               alloc_agent,
  input  logic [5:0]               alloc_txn,
  input  logic [2:0]               alloc_opcode,
  input  logic [7:0]               update_snoops,

  input  logic                     age_allowed,
  input  logic [PENDING_DEPTH-1:0] age_block,
  output logic                     age_due,
  output logic                     age_fire,
  output logic [9:0]               age_line,
  output logic [2:0]               age_agent,
  output logic [5:0]               age_txn,
  output logic [7:0]               age_snoops,

  output logic [4:0]               entries_in_use
);

  logic [PENDING_DEPTH-1:0] valid;
  logic [PENDING_DEPTH-1:0] due;
  logic [9:0]               line      [PENDING_DEPTH];
  logic [2:0]               agent     [PENDING_DEPTH];
  logic [5:0]               txn       [PENDING_DEPTH];
  logic [2:0]               opcode    [PENDING_DEPTH];
  logic [7:0]               snoops    [PENDING_DEPTH];
  logic [7:0]               phase     [PENDING_DEPTH];

  logic [7:0]               prescaler;
  logic [PENDING_DEPTH-1:0] alloc_select;
  logic [PENDING_DEPTH-1:0] free_select;
  logic [PENDING_DEPTH-1:0] candidate;
  logic [PENDING_DEPTH-1:0] age_select;

  assign alloc_select = update_alloc ? update_slot : '0;
  assign free_select = update_free ? update_slot : '0;

  // Lookup in I
  always_comb begin
    for (int k = 0; k < PENDING_DEPTH; k++) begin
      lookup_match[k] = lookup_valid && valid[k] && (line[k][9:2] == lookup_index) && (agent[k] == lookup_agent);
    end
  end

  // Read in R
  always_comb begin
    read_txn = '0;
    read_opcode = '0;
    read_snoops = '0;
    for (int k = 0; k < PENDING_DEPTH; k++) begin
      read_txn |= txn[k] & {6{read_select[k]}};
      read_opcode |= opcode[k] & {3{read_select[k]}};
      read_snoops |= snoops[k] & {8{read_select[k]}};
    end
  end

  // First free entry
  always_comb begin
    logic found;
    found = 1'b0;
    free_slot = '0;
    for (int k = 0; k < PENDING_DEPTH; k++) begin
      free_slot[k] = !valid[k] && !found;
      found = found || !valid[k];
    end
  end

  // Entry fields
  for (genvar k = 0; k < PENDING_DEPTH; k++) begin : g_entry
    logic content_clk;
    logic snoop_clk;

    csb_clock_gate u_content_gate (
      .clk        (clk),
      .enable     (alloc_select[k]),
      .test_enable(scan_en),
      .gated_clk  (content_clk)
    );

    csb_clock_gate u_snoop_gate (
      .clk        (clk),
      .enable     (alloc_select[k] || (update_modify && update_slot[k])),
      .test_enable(scan_en),
      .gated_clk  (snoop_clk)
    );

    logic [9:0] stored_line;
    logic [2:0] stored_agent;
    logic [5:0] stored_txn;
    logic [2:0] stored_opcode;
    logic [7:0] stored_snoops;
    logic [7:0] stored_phase;
    logic [7:0] stored_age;

    // The entry's age passes a multiple of 256 cycles when the prescaler comes back to this phase
    always_ff @(posedge content_clk) begin
      stored_phase <= prescaler - 8'd1;
      stored_line <= alloc_line;
      stored_agent <= alloc_agent;
      stored_txn <= alloc_txn;
      stored_opcode <= alloc_opcode;
    end

    always_ff @(posedge snoop_clk) begin
      stored_snoops <= update_snoops;
    end

    assign line[k] = stored_line;
    assign agent[k] = stored_agent;
    assign txn[k] = stored_txn;
    assign opcode[k] = stored_opcode;
    assign snoops[k] = stored_snoops;
    assign phase[k] = stored_phase;

    // Age in units of 256 cycles, held at 255; a limit of 0 never makes the entry due
    logic [7:0] next_age;

    always_comb begin
      next_age = stored_age;
      if (alloc_select[k]) begin
        next_age = 8'd0;
      end else if (valid[k] && (prescaler == phase[k]) && (stored_age != 8'hff)) begin
        next_age = stored_age + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      stored_age <= next_age;
      due[k] <= (age_limit != 8'd0) && (next_age >= age_limit);
    end
  end

  // Age prescaler
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= 8'd0;
    end else begin
      prescaler <= prescaler + 8'd1;
    end
  end

  // Age-out pick
  assign candidate = valid & due & ~lookup_match & ~age_block;
  assign age_fire = age_allowed && !clear && (candidate != '0);

  always_comb begin
    logic found;
    found = 1'b0;
    age_select = '0;
    for (int k = 0; k < PENDING_DEPTH; k++) begin
      age_select[k] = candidate[k] && !found;
      found = found || candidate[k];
    end
  end

  always_comb begin
    age_line = '0;
    age_agent = '0;
    age_txn = '0;
    age_snoops = '0;
    for (int k = 0; k < PENDING_DEPTH; k++) begin
      age_line |= line[k] & {10{age_select[k]}};
      age_agent |= agent[k] & {3{age_select[k]}};
      age_txn |= txn[k] & {6{age_select[k]}};
      age_snoops |= snoops[k] & {8{age_select[k]}};
    end
  end

  // Valid bits and count
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
      entries_in_use <= 5'd0;
      age_due <= 1'b0;
    end else begin
      valid <= alloc_select | (valid & ~free_select & ~(age_fire ? age_select : '0));
      entries_in_use <= entries_in_use + 5'(update_alloc) - 5'(update_free) - 5'(age_fire);
      age_due <= ((valid & due) != '0);
    end
  end

endmodule
