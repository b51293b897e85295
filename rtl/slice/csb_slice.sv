// Checker slice: input queue, state pipeline, pending table, data shadow, formatter and registers
module csb_slice #(
  parameter int PENDING_DEPTH = csb_pkg::PENDING_DEPTH
) (
  input  logic         clk_core,
  input  logic         rst_n,

  // Fields the slice does not use: reserved and metadata bits, window bits of the tag
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         m0_valid,
  input  logic [127:0] m0_data,
  input  logic         m1_valid,
  input  logic [127:0] m1_data,
  input  logic         d_valid,
  input  logic [255:0] d_data,
  input  logic [31:0]  d_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         q_credit,
  output logic [1:0]   pt_release,

  output logic         rp_valid,
  output logic [127:0] rp_data,
  input  logic         rp_credit,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         ready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Queue entry fields: line, data, result, txn, target, channel, agent, opcode
  logic [29:0] m0_message;
  logic [29:0] m1_message;

  assign m0_message = {m0_data[47:38], m0_data[20:12], m0_data[10:0]};
  assign m1_message = {m1_data[47:38], m1_data[20:12], m1_data[10:0]};

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  logic                     reset_n;
  logic                     queue_hold;
  logic                     pop;
  logic [29:0]              head_message;

  logic                     lookup_valid;
  logic [7:0]               lookup_index;
  logic [2:0]               lookup_agent;
  logic [PENDING_DEPTH-1:0] lookup_match;
  logic [PENDING_DEPTH-1:0] read_select;
  logic [5:0]               read_txn;
  logic [2:0]               read_opcode;
  logic [7:0]               read_snoops;
  logic [PENDING_DEPTH-1:0] free_slot;
  logic                     update_alloc;
  logic                     update_modify;
  logic                     update_free;
  logic [PENDING_DEPTH-1:0] update_slot;
  logic [9:0]               alloc_line;
  logic [2:0]               alloc_agent;
  logic [5:0]               alloc_txn;
  logic [2:0]               alloc_opcode;
  logic [7:0]               update_snoops;
  logic                     age_allowed;
  logic [PENDING_DEPTH-1:0] age_block;
  logic                     age_due;
  logic                     age_fire;
  logic [9:0]               age_line;
  logic [2:0]               age_agent;
  logic [5:0]               age_txn;
  logic [7:0]               age_snoops;
  logic [4:0]               entries_in_use;

  logic                     state_record_valid;
  logic [95:0]              state_record;
  logic                     data_record_valid;
  logic [95:0]              data_record;
  logic                     message_checked;
  logic                     beat_handled;
  logic [1:0]               records_made;
  logic [1:0]               records_dropped;
  logic                     pipe_empty;
  logic [7:0]               age_limit;
  logic [31:0]              stamp;
  logic                     init_hold;
  logic                     table_clear;
  logic                     init_fill;
  logic [6:0]               init_address;
  logic                     known_clear;

  // An entry due to age out holds the queue until X is free for its record
  assign queue_hold = init_hold || age_due;

  csb_slice_queue u_queue (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .m0_valid    (m0_valid),
    .m0_message  (m0_message),
    .m1_valid    (m1_valid),
    .m1_message  (m1_message),
    .hold        (queue_hold),
    .pop         (pop),
    .head_message(head_message),
    .q_credit    (q_credit)
  );

  csb_state_pipe #(
    .PENDING_DEPTH(PENDING_DEPTH)
  ) u_state_pipe (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .pop            (pop),
    .head_message   (head_message),
    .lookup_valid   (lookup_valid),
    .lookup_index   (lookup_index),
    .lookup_agent   (lookup_agent),
    .lookup_match   (lookup_match),
    .read_select    (read_select),
    .read_txn       (read_txn),
    .read_opcode    (read_opcode),
    .read_snoops    (read_snoops),
    .free_slot      (free_slot),
    .update_alloc   (update_alloc),
    .update_modify  (update_modify),
    .update_free    (update_free),
    .update_slot    (update_slot),
    .alloc_line     (alloc_line),
    .alloc_agent    (alloc_agent),
    .alloc_txn      (alloc_txn),
    .alloc_opcode   (alloc_opcode),
    .update_snoops  (update_snoops),
    .age_allowed    (age_allowed),
    .age_block      (age_block),
    .age_fire       (age_fire),
    .age_line       (age_line),
    .age_agent      (age_agent),
    .age_txn        (age_txn),
    .age_snoops     (age_snoops),
    .init_fill      (init_fill),
    .init_address   (init_address),
    .pipe_empty     (pipe_empty),
    .message_checked(message_checked),
    .pt_release     (pt_release),
    .record_valid   (state_record_valid),
    .record         (state_record)
  );

  csb_pending_table #(
    .PENDING_DEPTH(PENDING_DEPTH)
  ) u_pending_table (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .clear         (table_clear),
    .age_limit     (age_limit),
    .lookup_valid  (lookup_valid),
    .lookup_index  (lookup_index),
    .lookup_agent  (lookup_agent),
    .lookup_match  (lookup_match),
    .read_select   (read_select),
    .read_txn      (read_txn),
    .read_opcode   (read_opcode),
    .read_snoops   (read_snoops),
    .free_slot     (free_slot),
    .update_alloc  (update_alloc),
    .update_modify (update_modify),
    .update_free   (update_free),
    .update_slot   (update_slot),
    .alloc_line    (alloc_line),
    .alloc_agent   (alloc_agent),
    .alloc_txn     (alloc_txn),
    .alloc_opcode  (alloc_opcode),
    .update_snoops (update_snoops),
    .age_allowed   (age_allowed),
    .age_block     (age_block),
    .age_due       (age_due),
    .age_fire      (age_fire),
    .age_line      (age_line),
    .age_agent     (age_agent),
    .age_txn       (age_txn),
    .age_snoops    (age_snoops),
    .entries_in_use(entries_in_use)
  );

  csb_data_path u_data_path (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .d_valid     (d_valid),
    .d_data      (d_data),
    .d_tag       (d_tag[22:0]),
    .known_clear (known_clear),
    .beat_handled(beat_handled),
    .record_valid(data_record_valid),
    .record      (data_record)
  );

  csb_formatter u_formatter (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .state_valid    (state_record_valid),
    .state_record   (state_record),
    .data_valid     (data_record_valid),
    .data_record    (data_record),
    .stamp          (stamp),
    .rp_credit      (rp_credit),
    .rp_valid       (rp_valid),
    .rp_data        (rp_data),
    .records_made   (records_made),
    .records_dropped(records_dropped)
  );

  csb_slice_regs u_regs (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .reset_n        (reset_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata[7:0]),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .ready          (ready),
    .message_checked(message_checked),
    .beat_handled   (beat_handled),
    .records_made   (records_made),
    .records_dropped(records_dropped),
    .entries_in_use (entries_in_use),
    .pipe_empty     (pipe_empty),
    .age_limit      (age_limit),
    .stamp          (stamp),
    .init_hold      (init_hold),
    .table_clear    (table_clear),
    .init_fill      (init_fill),
    .init_address   (init_address),
    .known_clear    (known_clear)
  );

endmodule
