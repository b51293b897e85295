// Report merger: a four-record buffer per slice, drained round-robin to the report channel.
// Each slice starts with four credits and gets one back for every record taken from its buffer, which
// covers its four-cycle report loop. The first twelve records driven since reset or the last clear are
// kept in the mismatch log, which the register block reads one word at a time.
module csb_report_merger (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [3:0]          rp_valid,
  input  logic [3:0][127:0]   rp_data,
  output logic [3:0]          rp_credit,

  output logic                rpt_valid,
  output logic [127:0]        rpt_data,

  input  logic                clear,
  output logic [31:0]         record_count,
  output logic [3:0]          log_count,
  input  logic [3:0]          log_record,
  input  logic [1:0]          log_word,
  output logic [31:0]         log_read_data
);

  localparam int LOG_DEPTH = 12;

  // Slice buffers
  logic [3:0][1:0]   write_pointer;
  logic [3:0][1:0]   read_pointer;
  logic [3:0][2:0]   fill;
  logic [3:0]        waiting;
  logic [3:0]        grant;
  logic [15:0]       entry_clock;
  logic [127:0]      entry_data [4][4];

  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar k = 0; k < 4; k++) begin : g_entry
      csb_clock_gate u_gate (
        .clk        (clk),
        .enable     (rp_valid[s] && write_pointer[s] == 2'(k)),
        .test_enable(scan_en),
        .gated_clk  (entry_clock[4*s+k])
      );

      logic [127:0] record;

      always_ff @(posedge entry_clock[4*s+k]) begin
        record <= rp_data[s];
      end

      assign entry_data[s][k] = record;
    end

    assign waiting[s] = fill[s] != 3'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        write_pointer[s] <= write_pointer[s] + 2'(rp_valid[s]);
        read_pointer[s] <= read_pointer[s] + 2'(grant[s]);
        fill[s] <= fill[s] + 3'(rp_valid[s]) - 3'(grant[s]);
      end
    end
  end

  // Round-robin arbiter, starting after the slice served last
  logic [1:0] last_served;
  logic [1:0] granted_slice;
  logic       any_waiting;

  assign any_waiting = |waiting;

  always_comb begin
    granted_slice = last_served;
    for (int step = 4; step >= 1; step--) begin
      if (waiting[2'(last_served + 2'(step))]) begin
        granted_slice = 2'(last_served + 2'(step));
      end
    end
    grant = any_waiting ? 4'b0001 << granted_slice : 4'b0000;
  end

  // Report output register
  logic         output_clock;
  logic [127:0] head_data;

  assign head_data = entry_data[granted_slice][read_pointer[granted_slice]];

  csb_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (any_waiting),
    .test_enable(scan_en),
    .gated_clk  (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rpt_data <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= 2'd0;
      rpt_valid <= 1'b0;
      rp_credit <= 4'd0;
    end else begin
      if (any_waiting) begin
        last_served <= granted_slice;
      end
      rpt_valid <= any_waiting;
      rp_credit <= grant;
    end
  end

  // Record counter and mismatch log
  logic              log_open;
  logic [LOG_DEPTH-1:0] log_clock;
  logic [127:0]      log_data [LOG_DEPTH];

  assign log_open = log_count != 4'(LOG_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= 32'd0;
      log_count <= 4'd0;
    end else if (clear) begin
      record_count <= 32'd0;
      log_count <= 4'd0;
    end else if (rpt_valid) begin
      record_count <= record_count + 32'd1;
      if (log_open) begin
        log_count <= log_count + 4'd1;
      end
    end
  end

  for (genvar n = 0; n < LOG_DEPTH; n++) begin : g_log
    csb_clock_gate u_gate (
      .clk        (clk),
      .enable     (rpt_valid && log_count == 4'(n)),
      .test_enable(scan_en),
      .gated_clk  (log_clock[n])
    );

    logic [127:0] record;

    always_ff @(posedge log_clock[n]) begin
      record <= rpt_data;
    end

    assign log_data[n] = record;
  end

  // Records beyond the count read as zero, so stale entries never reach the register port
  logic [127:0] log_selected;

  assign log_selected = log_data[log_record];

  always_comb begin
    log_read_data = 32'd0;
    if (log_record < log_count) begin
      log_read_data = log_selected[32*log_word +: 32];
    end
  end

endmodule
