// Emuwren-CSB top level: trace ingress, dispatch to four slices, report merger and register port.
// Both resets are synchronized in their own domain, and each slice gets the core reset through a
// register of its own. tr_ready is the registered link state gated by the raw reset pin, so it falls
// without a clock edge.
module emuwren_csb (
  input  logic          clk_core,
  input  logic          clk_reg,
  input  logic          rst_core_n,
  input  logic          rst_reg_n,

  input  logic          tr_m0_valid,
  input  logic [127:0]  tr_m0_data,
  output logic          tr_m0_credit,
  input  logic          tr_m1_valid,
  input  logic [127:0]  tr_m1_data,
  output logic          tr_m1_credit,
  input  logic          tr_d_valid,
  input  logic [255:0]  tr_d_data,
  input  logic [31:0]   tr_d_tag,
  output logic          tr_d_credit,
  output logic          tr_ready,

  output logic          rpt_valid,
  output logic [127:0]  rpt_data,

  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:2]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic          reg_error,
  output logic [31:0]   reg_rdata,

  input  logic          scan_en,
  // The top's own chains on bits 39:32 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]   scan_out
);

  // Slice chains pass straight to the pins; the top's own chains are stitched by the flow
  logic [3:0][7:0] slice_scan_out;

  assign scan_out[31:0] = slice_scan_out;
  assign scan_out[39:32] = 8'd0;

  // Resets
  logic core_rst_n;
  logic reg_rst_n;
  logic [3:0] slice_rst_n;

  csb_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .scan_en   (scan_en),
    .rst_sync_n(core_rst_n)
  );

  csb_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .scan_en   (scan_en),
    .rst_sync_n(reg_rst_n)
  );

  // Core reset seen in the register port's domain, asserted with the pin
  logic core_up_reg;

  csb_reset_sync u_core_up_sync (
    .clk       (clk_reg),
    .rst_pin_n (rst_core_n),
    .scan_en   (scan_en),
    .rst_sync_n(core_up_reg)
  );

  always_ff @(posedge clk_core) begin
    slice_rst_n <= {4{core_rst_n}};
  end

  // Core control
  logic [31:0]      window_base;
  logic             active;
  logic             enabled;
  logic             core_ready;
  logic             buffers_empty;
  logic             queues_full;
  logic             tables_empty;
  logic [3:0]       init_ack;
  logic             clear;
  logic [31:0]      record_count;
  logic [3:0]       log_count;
  logic [3:0]       log_record;
  logic [1:0]       log_word;
  logic [31:0]      log_read_data;

  assign tr_ready = core_ready & rst_core_n;

  // Message ingress
  logic             discard0;
  logic             discard_counted0;
  logic             push0;
  logic [2:0]       tail0;
  logic [4:0]       entry_valid0;
  logic [4:0][1:0]  entry_slice0;
  logic [2:0]       head0;
  logic [28:0]      head_message0;
  logic             pop0;

  logic             discard1;
  logic             discard_counted1;
  logic             push1;
  logic [2:0]       tail1;
  logic [4:0]       entry_valid1;
  logic [4:0][1:0]  entry_slice1;
  logic [2:0]       head1;
  logic [28:0]      head_message1;
  logic             pop1;

  csb_msg_ingress u_msg_ingress0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tr_valid       (tr_m0_valid),
    .tr_data        (tr_m0_data),
    .window_base    (window_base),
    .active         (active),
    .discard        (discard0),
    .discard_counted(discard_counted0),
    .push           (push0),
    .tail           (tail0),
    .entry_valid    (entry_valid0),
    .entry_slice    (entry_slice0),
    .head           (head0),
    .head_message   (head_message0),
    .pop            (pop0)
  );

  csb_msg_ingress u_msg_ingress1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tr_valid       (tr_m1_valid),
    .tr_data        (tr_m1_data),
    .window_base    (window_base),
    .active         (active),
    .discard        (discard1),
    .discard_counted(discard_counted1),
    .push           (push1),
    .tail           (tail1),
    .entry_valid    (entry_valid1),
    .entry_slice    (entry_slice1),
    .head           (head1),
    .head_message   (head_message1),
    .pop            (pop1)
  );

  assign buffers_empty = entry_valid0 == 5'd0 && entry_valid1 == 5'd0;

  // Data ingress
  logic             data_discard_counted;
  logic [3:0]       d_valid;
  logic [1:0][255:0] pair_data;
  logic [1:0][31:0] pair_tag;

  csb_data_ingress u_data_ingress (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tr_valid       (tr_d_valid),
    .tr_data        (tr_d_data),
    .tr_tag         (tr_d_tag),
    .tr_credit      (tr_d_credit),
    .window_base    (window_base[8:0]),
    .active         (active),
    .discard_counted(data_discard_counted),
    .slice_valid    (d_valid),
    .pair_data      (pair_data),
    .pair_tag       (pair_tag)
  );

  // Dispatch
  logic [3:0]        m0_valid;
  logic [3:0][29:0]  m0_message;
  logic [3:0]        m1_valid;
  logic [3:0][29:0]  m1_message;
  logic [3:0]        q_credit;
  logic [3:0][1:0]   pt_release;

  csb_dispatch u_dispatch (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .discard0     (discard0),
    .push0        (push0),
    .tail0        (tail0),
    .entry_valid0 (entry_valid0),
    .entry_slice0 (entry_slice0),
    .head0        (head0),
    .head_message0(head_message0),
    .pop0         (pop0),
    .discard1     (discard1),
    .push1        (push1),
    .tail1        (tail1),
    .entry_valid1 (entry_valid1),
    .entry_slice1 (entry_slice1),
    .head1        (head1),
    .head_message1(head_message1),
    .pop1         (pop1),
    .tr_m0_credit (tr_m0_credit),
    .tr_m1_credit (tr_m1_credit),
    .m0_valid     (m0_valid),
    .m0_message   (m0_message),
    .m1_valid     (m1_valid),
    .m1_message   (m1_message),
    .q_credit     (q_credit),
    .pt_release   (pt_release),
    .init_ack     (init_ack),
    .enabled      (enabled),
    .queues_full  (queues_full),
    .tables_empty (tables_empty)
  );

  // Report merger
  logic [3:0]        rp_valid;
  logic [3:0][127:0] rp_data;
  logic [3:0]        rp_credit;

  csb_report_merger u_report_merger (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rp_valid     (rp_valid),
    .rp_data      (rp_data),
    .rp_credit    (rp_credit),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .clear        (clear),
    .record_count (record_count),
    .log_count    (log_count),
    .log_record   (log_record),
    .log_word     (log_word),
    .log_read_data(log_read_data)
  );

  // Register port and register block
  logic              core_req;
  logic              core_write;
  logic [11:2]       core_addr;
  logic [31:0]       core_wdata;
  logic              core_ack;
  logic              core_error;
  logic [31:0]       core_rdata;
  logic [3:0]        slice_ready;
  logic [3:0]        cfg_req;
  logic              cfg_write;
  logic [5:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [3:0]        cfg_ack;
  logic [3:0][31:0]  cfg_rdata;

  csb_reg_port u_reg_port (
    .clk       (clk_reg),
    .rst_n     (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_error (reg_error),
    .reg_rdata (reg_rdata),
    .core_req  (core_req),
    .core_write(core_write),
    .core_addr (core_addr),
    .core_wdata(core_wdata),
    .core_ack  (core_ack),
    .core_error(core_error),
    .core_rdata(core_rdata),
    .core_ready(core_ready),
    .core_up   (core_up_reg)
  );

  csb_core_regs u_core_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .core_req         (core_req),
    .core_write       (core_write),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_ack         (core_ack),
    .core_error       (core_error),
    .core_rdata       (core_rdata),
    .core_ready       (core_ready),
    .window_base      (window_base),
    .active           (active),
    .enabled          (enabled),
    .buffers_empty    (buffers_empty),
    .queues_full      (queues_full),
    .tables_empty     (tables_empty),
    .init_ack         (init_ack),
    .message_discarded({discard_counted1, discard_counted0}),
    .data_discarded   (data_discard_counted),
    .clear            (clear),
    .record_count     (record_count),
    .log_count        (log_count),
    .log_record       (log_record),
    .log_word         (log_word),
    .log_read_data    (log_read_data),
    .slice_ready      (slice_ready),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata)
  );

  // Slices
  // Only the message fields that the slice checks are driven; bit 7 carries the channel.

  logic [3:0][127:0] m0_data;
  logic [3:0][127:0] m1_data;

  for (genvar s = 0; s < 4; s++) begin : g_slice_message
    assign m0_data[s] = {80'd0, m0_message[s][28:19], 17'd0, m0_message[s][18:10], 1'b0,
                         m0_message[s][9:7], m0_message[s][29], m0_message[s][6:0]};
    assign m1_data[s] = {80'd0, m1_message[s][28:19], 17'd0, m1_message[s][18:10], 1'b0,
                         m1_message[s][9:7], m1_message[s][29], m1_message[s][6:0]};
  end

  csb_slice u_slice0 (
    .clk_core  (clk_core),
    .rst_n     (slice_rst_n[0]),
    .m0_valid  (m0_valid[0]),
    .m0_data   (m0_data[0]),
    .m1_valid  (m1_valid[0]),
    .m1_data   (m1_data[0]),
    .d_valid   (d_valid[0]),
    .d_data    (pair_data[0]),
    .d_tag     (pair_tag[0]),
    .q_credit  (q_credit[0]),
    .pt_release(pt_release[0]),
    .rp_valid  (rp_valid[0]),
    .rp_data   (rp_data[0]),
    .rp_credit (rp_credit[0]),
    .cfg_req   (cfg_req[0]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[0]),
    .ready     (slice_ready[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:0]),
    .scan_out  (slice_scan_out[0])
  );

  csb_slice u_slice1 (
    .clk_core  (clk_core),
    .rst_n     (slice_rst_n[1]),
    .m0_valid  (m0_valid[1]),
    .m0_data   (m0_data[1]),
    .m1_valid  (m1_valid[1]),
    .m1_data   (m1_data[1]),
    .d_valid   (d_valid[1]),
    .d_data    (pair_data[0]),
    .d_tag     (pair_tag[0]),
    .q_credit  (q_credit[1]),
    .pt_release(pt_release[1]),
    .rp_valid  (rp_valid[1]),
    .rp_data   (rp_data[1]),
    .rp_credit (rp_credit[1]),
    .cfg_req   (cfg_req[1]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[1]),
    .ready     (slice_ready[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:8]),
    .scan_out  (slice_scan_out[1])
  );

  csb_slice u_slice2 (
    .clk_core  (clk_core),
    .rst_n     (slice_rst_n[2]),
    .m0_valid  (m0_valid[2]),
    .m0_data   (m0_data[2]),
    .m1_valid  (m1_valid[2]),
    .m1_data   (m1_data[2]),
    .d_valid   (d_valid[2]),
    .d_data    (pair_data[1]),
    .d_tag     (pair_tag[1]),
    .q_credit  (q_credit[2]),
    .pt_release(pt_release[2]),
    .rp_valid  (rp_valid[2]),
    .rp_data   (rp_data[2]),
    .rp_credit (rp_credit[2]),
    .cfg_req   (cfg_req[2]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[2]),
    .ready     (slice_ready[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:16]),
    .scan_out  (slice_scan_out[2])
  );

  csb_slice u_slice3 (
    .clk_core  (clk_core),
    .rst_n     (slice_rst_n[3]),
    .m0_valid  (m0_valid[3]),
    .m0_data   (m0_data[3]),
    .m1_valid  (m1_valid[3]),
    .m1_data   (m1_data[3]),
    .d_valid   (d_valid[3]),
    .d_data    (pair_data[1]),
    .d_tag     (pair_tag[1]),
    .q_credit  (q_credit[3]),
    .pt_release(pt_release[3]),
    .rp_valid  (rp_valid[3]),
    .rp_data   (rp_data[3]),
    .rp_credit (rp_credit[3]),
    .cfg_req   (cfg_req[3]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[3]),
    .ready     (slice_ready[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:24]),
    .scan_out  (slice_scan_out[3])
  );

endmodule
