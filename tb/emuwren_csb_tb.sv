// Self-checking top-level testbench of emuwren_csb
module emuwren_csb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Opcodes, record kinds, data kinds
  localparam int RD_SHARED = 1;
  localparam int RD_UNIQUE = 2;
  localparam int UPGRADE = 3;
  localparam int WRITEBACK = 4;
  localparam int EVICT = 5;
  localparam int SNP_SHARED = 8;
  localparam int SNP_INVAL = 9;
  localparam int SNP_RESP = 10;
  localparam int COMP = 11;

  localparam int UNEXPECTED_MESSAGE = 1;
  localparam int ILLEGAL_REQUEST = 2;
  localparam int REQUEST_WHILE_OPEN = 3;
  localparam int NO_ENTRY = 4;
  localparam int BAD_SNOOP = 5;
  localparam int BAD_RESPONSE = 6;
  localparam int EARLY_COMPLETION = 7;
  localparam int BAD_GRANT = 8;
  localparam int NO_COMPLETION = 9;
  localparam int DATA_MISMATCH = 10;
  localparam int UNEXPECTED_DATA = 11;

  localparam int READ_DATA = 1;
  localparam int WRITEBACK_DATA = 2;
  localparam int SNOOP_DATA = 3;
  localparam int CANCELLED_DATA = 4;

  localparam int STATE_I = 0;
  localparam int STATE_S = 1;
  localparam int STATE_M = 2;

  localparam int GRANT_NONE = 0;
  localparam int GRANT_S = 1;
  localparam int GRANT_M = 2;
  localparam int GRANT_CANCELLED = 3;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] WINDOW_BASE = 12'h00C;
  localparam logic [11:0] AGE_LIMIT = 12'h010;
  localparam logic [11:0] MSG_DISCARDED = 12'h014;
  localparam logic [11:0] DATA_DISCARDED = 12'h018;
  localparam logic [11:0] RECORD_COUNT = 12'h01C;
  localparam logic [11:0] LOG_COUNT = 12'h020;
  localparam logic [11:0] LOG = 12'h100;
  localparam logic [11:0] SLICE_BASE = 12'h400;
  localparam logic [11:0] SLICE_STATUS = 12'h00;
  localparam logic [11:0] MSG_COUNT = 12'h04;
  localparam logic [11:0] DATA_COUNT = 12'h08;
  localparam logic [11:0] RECORD_MADE = 12'h0C;
  localparam logic [11:0] RECORD_DROPPED = 12'h10;
  localparam logic [11:0] SLICE_CONTROL = 12'h14;
  localparam logic [11:0] SLICE_AGE_LIMIT = 12'h18;
  localparam logic [31:0] ID_VALUE = 32'h4353_4231;

  localparam int CREDITS = 5;
  localparam int PENDING_DEPTH = 24;
  localparam int MAX_OBSERVED = 1 << 17;
  localparam logic [15:0] TRACE_MARK = 16'hC5B0;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         m0_launch = 1'b0;
  logic         m1_launch = 1'b0;
  logic         d_launch = 1'b0;
  logic         tr_m0_valid;
  logic [127:0] tr_m0_data = '0;
  logic         tr_m0_credit;
  logic         tr_m1_valid;
  logic [127:0] tr_m1_data = '0;
  logic         tr_m1_credit;
  logic         tr_d_valid;
  logic [255:0] tr_d_data = '0;
  logic [31:0]  tr_d_tag = '0;
  logic         tr_d_credit;
  logic         tr_ready;
  logic         rpt_valid;
  logic [127:0] rpt_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:2]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_error;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  // The bench procedures set these and trigger drive_pins. Verilator does not re-evaluate the
  // design's combinational logic on a write made inside a class method, so module code applies them.
  logic         reg_req_set = 1'b0;
  logic         reg_write_set = 1'b0;
  logic [11:2]  reg_addr_set = '0;
  logic [31:0]  reg_wdata_set = '0;
  logic         rst_core_n_set = 1'b0;
  logic         rst_reg_n_set = 1'b0;
  event         drive_pins;

  always @(drive_pins) begin
    reg_req <= reg_req_set;
    reg_write <= reg_write_set;
    reg_addr <= reg_addr_set;
    reg_wdata <= reg_wdata_set;
    rst_core_n <= rst_core_n_set;
    rst_reg_n <= rst_reg_n_set;
  end

  // The sender drops valid as soon as the link goes down, without waiting for an edge
  assign tr_m0_valid = m0_launch & tr_ready;
  assign tr_m1_valid = m1_launch & tr_ready;
  assign tr_d_valid = d_launch & tr_ready;

  emuwren_csb dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .tr_m0_valid  (tr_m0_valid),
    .tr_m0_data   (tr_m0_data),
    .tr_m0_credit (tr_m0_credit),
    .tr_m1_valid  (tr_m1_valid),
    .tr_m1_data   (tr_m1_data),
    .tr_m1_credit (tr_m1_credit),
    .tr_d_valid   (tr_d_valid),
    .tr_d_data    (tr_d_data),
    .tr_d_tag     (tr_d_tag),
    .tr_d_credit  (tr_d_credit),
    .tr_ready     (tr_ready),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks
  real period_ns = 1.176;
  string test_name = "smoke";
  int seed = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The register clock starts at an odd phase so that its edges never line up with the core clock
  initial begin
    #1.37;
    forever begin
      #2.5;
      clk_reg = ~clk_reg;
    end
  end

  // Failures
  int failures = 0;
  bit checks_on = 1'b0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL: too many failures");
      $finish;
    end
  endfunction

  // Line hash
  function automatic int slice_of(int line);
    logic [9:0] l;
    l = line[9:0];
    return int'(l[1:0] ^ l[3:2] ^ l[5:4] ^ l[7:6] ^ l[9:8]);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Sender: queues in observation order, credits and the ordering contract
  // ---------------------------------------------------------------------------------------------

  typedef struct packed {
    logic [127:0] bits;
    int           seq;
    int           after;
  } queued_message_t;

  typedef struct packed {
    logic [31:0]  tag;
    logic [255:0] data;
  } beat_t;

  queued_message_t ch0_queue[$];
  queued_message_t ch1_queue[$];
  beat_t           beat_queue[$];
  beat_t           beat_expected[$];
  int              expected_order0[$];
  int              expected_order1[$];

  // Observation log, indexed by the sequence number carried in the trace metadata
  bit     observed_channel [MAX_OBSERVED];
  int     observed_serial  [MAX_OBSERVED];
  int     observed_depend  [MAX_OBSERVED];
  longint observed_sent    [MAX_OBSERVED];
  int     observed_count = 0;
  int     observed_on_channel [2] = '{0, 0};
  int     last_channel1_on_line [1024];

  longint cycle = 0;
  bit     sender_on = 1'b0;
  bit     link_up = 1'b0;
  int     credits [3] = '{0, 0, 0};
  int     sent_on_channel [2] = '{0, 0};
  int     idle_percent [3] = '{0, 0, 0};
  bit     hold_channel [3] = '{1'b0, 1'b0, 1'b0};
  longint ready_cycle = -1;

  // Monitor state
  int     monitor_credits [3] = '{0, 0, 0};
  longint launch_cycles0[$];
  longint launch_cycles1[$];
  longint launch_cycles2[$];
  bit     strict_loop = 1'b0;
  int     loop_histogram [2][16];
  int     loop_exact [3] = '{0, 0, 0};
  int     loop_late [3] = '{0, 0, 0};
  int     pins_sent [3] = '{0, 0, 0};
  int     pins_credits [3] = '{0, 0, 0};
  longint last_credit_cycle [3] = '{-1, -1, -1};

  // Credit loop causes
  // A loop is the checker's part, from a message's launch to its credit pulse, and the sender's part,
  // from that pulse to the channel's next launch. Credits pair with messages in launch order. Every
  // checker part over three cycles gets its cause from a model of the top's dispatch built from the
  // specification. A channel 1 message is taken as dispatched in the cycle before its credit pulse. The
  // model dispatches channel 0 itself, one cycle behind, because the throttle holds credits back after
  // dispatch, and then explains every cycle by which a credit trails its dispatch.
  localparam int LOOP_BINS = 16;
  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_THROTTLE = 1;
  localparam int CAUSE_QUEUE_FULL = 2;
  localparam int CAUSE_OLDER_OTHER = 6;
  localparam int CAUSE_UNEXPLAINED = 10;
  localparam int CAUSE_BEHIND = 11;
  localparam int CAUSE_SENDER = 22;
  localparam int CAUSES = 23;
  localparam int SLICE_QUEUE_DEPTH = 8;
  localparam int THROTTLE_HISTORY = 4096;

  typedef struct packed {
    longint launch;
    int     slice;
    bit     completion;
  } flight_t;

  typedef struct packed {
    longint launch;
    longint dispatch;
    longint stage_i;
    int     slice;
    bit     channel;
    bit     completion;
    int     cause;
  } dispatched_t;

  typedef struct packed {
    longint launch;
    longint pulse;
    int     cause;
  } returned_t;

  typedef struct packed {
    longint when;
    int     slice;
  } release_t;

  flight_t     flight [2][$];
  dispatched_t arrived[$];
  dispatched_t dispatched_recent[$];
  dispatched_t uncredited[$];
  returned_t   returned [2][$];
  release_t    releases[$];
  bit          throttle_possible [THROTTLE_HISTORY];
  bit          credit0_seen = 1'b0;
  longint      slice_last_stage_i [4];
  longint      previous_dispatch [2];
  longint      previous_pulse0 = -1;
  int          backlog_cause [2];
  int          head_cause = 0;
  int          reserved_in_slice [4];
  int          released_in_slice [4];
  int          table_estimate_peak = 0;
  int          checker_part_histogram [2][LOOP_BINS];
  int          sender_part_histogram [2][LOOP_BINS];
  int          loop_cause_histogram [2][LOOP_BINS][CAUSES];
  int          unexplained_shown = 0;

  function automatic string cause_name(int cause);
    string prefix;
    int    own;
    if (cause >= CAUSE_SENDER) return "sender";
    prefix = cause >= CAUSE_BEHIND ? "behind_" : "";
    own = cause >= CAUSE_BEHIND ? cause - CAUSE_BEHIND : cause;
    if (own >= CAUSE_UNEXPLAINED) return {prefix, "unexplained"};
    if (own >= CAUSE_OLDER_OTHER) return {prefix, $sformatf("older_other_channel_slice%0d", own - CAUSE_OLDER_OTHER)};
    if (own >= CAUSE_QUEUE_FULL) return {prefix, $sformatf("queue_full_slice%0d", own - CAUSE_QUEUE_FULL)};
    if (own == CAUSE_THROTTLE) return {prefix, "throttle"};
    return {prefix, "none"};
  endfunction

  function automatic void loop_clear();
    flight[0].delete();
    flight[1].delete();
    arrived.delete();
    dispatched_recent.delete();
    uncredited.delete();
    returned[0].delete();
    returned[1].delete();
    releases.delete();
    for (int u = 0; u < THROTTLE_HISTORY; u++) throttle_possible[u] = 1'b0;
    for (int s = 0; s < 4; s++) begin
      slice_last_stage_i[s] = -1;
      reserved_in_slice[s] = 0;
      released_in_slice[s] = 0;
    end
    credit0_seen = 1'b0;
    previous_dispatch = '{-1, -1};
    previous_pulse0 = -1;
    backlog_cause = '{CAUSE_NONE, CAUSE_NONE};
    head_cause = CAUSE_NONE;
  endfunction

  function automatic void loop_figures_clear();
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; n < LOOP_BINS; n++) begin
        checker_part_histogram[c][n] = 0;
        sender_part_histogram[c][n] = 0;
        for (int k = 0; k < CAUSES; k++) loop_cause_histogram[c][n][k] = 0;
      end
    end
    table_estimate_peak = 0;
  endfunction

  function automatic void loop_launch(int c, longint now, logic [127:0] bits);
    flight_t   entry;
    returned_t done;
    int        checker_part;
    int        sender_part;
    int        length;
    int        cause;

    // Loops whose credit came back before this launch end here
    while (returned[c].size() > 0 && returned[c][0].pulse < now) begin
      done = returned[c].pop_front();
      checker_part = int'(done.pulse - done.launch);
      sender_part = int'(now - done.pulse);
      length = checker_part + sender_part;
      cause = done.cause;
      if (length <= 4) cause = CAUSE_NONE;
      else if (cause == CAUSE_NONE) cause = CAUSE_SENDER;
      checker_part_histogram[c][checker_part >= LOOP_BINS ? LOOP_BINS - 1 : checker_part]++;
      sender_part_histogram[c][sender_part >= LOOP_BINS ? LOOP_BINS - 1 : sender_part]++;
      loop_cause_histogram[c][length >= LOOP_BINS ? LOOP_BINS - 1 : length][cause]++;
      if ((cause == CAUSE_UNEXPLAINED || cause == CAUSE_BEHIND + CAUSE_UNEXPLAINED) && unexplained_shown < 10) begin
        unexplained_shown++;
        $display("credit loop without a cause: channel %0d, launch in cycle %0d, credit in cycle %0d, next launch in cycle %0d",
                 c, done.launch, done.pulse, now);
      end
    end

    entry.launch = now;
    entry.slice = slice_of(int'(bits[47:38]));
    entry.completion = bits[3:0] == 4'(COMP);
    flight[c].push_back(entry);
  endfunction

  function automatic void loop_credit(int c, longint now);
    flight_t     entry;
    dispatched_t message;
    if (c == 0) begin
      credit0_seen = 1'b1;
      return;
    end
    if (flight[1].size() == 0) return;
    entry = flight[1].pop_front();
    message.launch = entry.launch;
    message.dispatch = now - 1;
    message.stage_i = -1;
    message.slice = entry.slice;
    message.channel = 1'b1;
    message.completion = entry.completion;
    message.cause = CAUSE_NONE;
    arrived.push_back(message);
  endfunction

  function automatic bit older_than(dispatched_t first, dispatched_t second);
    return first.channel != second.channel
           && (first.launch < second.launch || (first.launch == second.launch && first.channel == 1'b0));
  endfunction

  // Why a message at the head of its ingress buffer cannot be dispatched in cycle t, or none
  function automatic int wait_reason(dispatched_t message, longint t);
    dispatched_t other;
    int          room;
    bit          older_waits;
    bit          older_goes;
    room = SLICE_QUEUE_DEPTH;
    older_waits = 1'b0;
    older_goes = 1'b0;
    foreach (dispatched_recent[i]) begin
      other = dispatched_recent[i];
      if (other.slice != message.slice) continue;
      if (other.dispatch < t && other.stage_i + 2 > t) room--;
      if (older_than(other, message) && other.launch + 2 <= t) begin
        if (other.dispatch > t) older_waits = 1'b1;
        else if (other.dispatch == t) older_goes = 1'b1;
      end
    end
    foreach (arrived[i]) begin
      other = arrived[i];
      if (other.slice == message.slice && older_than(other, message) && other.launch + 2 <= t) begin
        if (other.dispatch > t) older_waits = 1'b1;
        else if (other.dispatch == t) older_goes = 1'b1;
      end
    end
    for (int i = 0; i < flight[message.channel ? 0 : 1].size(); i++) begin
      other.launch = flight[message.channel ? 0 : 1][i].launch;
      other.slice = flight[message.channel ? 0 : 1][i].slice;
      other.channel = !message.channel;
      if (other.slice == message.slice && older_than(other, message) && other.launch + 2 <= t) older_waits = 1'b1;
    end
    if (room <= 0) return CAUSE_QUEUE_FULL + message.slice;
    if (older_waits) return CAUSE_OLDER_OTHER + message.slice;
    if (older_goes && room < 2) return CAUSE_QUEUE_FULL + message.slice;
    return CAUSE_NONE;
  endfunction

  function automatic void loop_classify(longint now);
    dispatched_t message;
    dispatched_t ones[$];
    release_t    freed;
    returned_t   done;
    release_t    kept[$];
    longint      t;
    longint      head;
    int          estimate;
    int          cause;
    int          reason;
    bit          unexplained;
    bit          held;

    // Table estimate in cycle t, an upper bound of the top's count
    t = now - 1;
    foreach (releases[i]) begin
      if (releases[i].when <= t) released_in_slice[releases[i].slice]++;
      else kept.push_back(releases[i]);
    end
    releases = kept;
    estimate = 0;
    for (int s = 0; s < 4; s++) begin
      if (reserved_in_slice[s] - released_in_slice[s] > estimate) estimate = reserved_in_slice[s] - released_in_slice[s];
    end
    throttle_possible[t % THROTTLE_HISTORY] = estimate >= PENDING_DEPTH - CREDITS;
    if (estimate > table_estimate_peak) table_estimate_peak = estimate;

    // Channel 0 dispatch in cycle t
    if (flight[0].size() > 0 && flight[0][0].launch + 2 <= t) begin
      message.launch = flight[0][0].launch;
      message.dispatch = t;
      message.stage_i = -1;
      message.slice = flight[0][0].slice;
      message.channel = 1'b0;
      message.completion = 1'b0;
      message.cause = CAUSE_NONE;
      reason = wait_reason(message, t);
      if (reason == CAUSE_NONE) begin
        void'(flight[0].pop_front());
        message.cause = head_cause;
        head_cause = CAUSE_NONE;
        arrived.push_back(message);
      end else if (head_cause == CAUSE_NONE) begin
        head_cause = reason;
      end
    end

    // Stage I in the slices, older message first within a cycle
    if (arrived.size() == 2 && older_than(arrived[1], arrived[0])) begin
      message = arrived[0];
      arrived[0] = arrived[1];
      arrived[1] = message;
    end
    foreach (arrived[k]) begin
      message = arrived[k];
      message.stage_i = message.dispatch + 2;
      if (slice_last_stage_i[message.slice] + 1 > message.stage_i) message.stage_i = slice_last_stage_i[message.slice] + 1;
      slice_last_stage_i[message.slice] = message.stage_i;
      dispatched_recent.push_back(message);
      if (message.channel == 1'b0) begin
        reserved_in_slice[message.slice]++;
        uncredited.push_back(message);
      end else begin
        ones.push_back(message);
        if (message.completion) begin
          freed.when = message.stage_i + 5;
          freed.slice = message.slice;
          releases.push_back(freed);
        end
      end
    end
    arrived.delete();
    while (dispatched_recent.size() > 0 && dispatched_recent[0].stage_i + 40 < now) void'(dispatched_recent.pop_front());

    // Channel 1: its own wait at the head, else the wait behind older messages of its buffer
    foreach (ones[k]) begin
      message = ones[k];
      head = message.launch + 2;
      if (previous_dispatch[1] + 1 > head) head = previous_dispatch[1] + 1;
      cause = CAUSE_NONE;
      unexplained = 1'b0;
      for (longint u = head; u < message.dispatch; u++) begin
        reason = wait_reason(message, u);
        if (reason == CAUSE_NONE) unexplained = 1'b1;
        if (cause == CAUSE_NONE) cause = reason;
      end
      if (unexplained) cause = CAUSE_UNEXPLAINED;
      if (head < message.dispatch) backlog_cause[1] = cause;
      else if (head > message.launch + 2)
        cause = CAUSE_BEHIND + (backlog_cause[1] == CAUSE_NONE ? CAUSE_UNEXPLAINED : backlog_cause[1]);
      previous_dispatch[1] = message.dispatch;
      done.launch = message.launch;
      done.pulse = now;
      done.cause = cause;
      returned[1].push_back(done);
    end

    // Channel 0: its own wait at the head, a credit held after dispatch, or the wait behind older messages
    if (credit0_seen) begin
      credit0_seen = 1'b0;
      done.pulse = now;
      if (uncredited.size() == 0) begin
        if (flight[0].size() > 0) begin
          done.launch = flight[0][0].launch;
          done.cause = CAUSE_UNEXPLAINED;
          void'(flight[0].pop_front());
          head_cause = CAUSE_NONE;
          returned[0].push_back(done);
        end
      end else begin
        message = uncredited.pop_front();
        cause = message.cause;
        head = message.launch + 2;
        if (previous_dispatch[0] + 1 > head) head = previous_dispatch[0] + 1;
        if (cause == CAUSE_NONE && now - 1 > message.dispatch) begin
          held = 1'b0;
          for (longint u = message.dispatch; u < now - 1; u++) if (throttle_possible[u % THROTTLE_HISTORY]) held = 1'b1;
          if (held) cause = CAUSE_THROTTLE;
          else if (previous_pulse0 == now - 1) cause = CAUSE_BEHIND + backlog_cause[0];
          else cause = CAUSE_UNEXPLAINED;
        end
        if (cause != CAUSE_NONE && cause < CAUSE_BEHIND) backlog_cause[0] = cause;
        else if (cause == CAUSE_NONE && head > message.launch + 2) cause = CAUSE_BEHIND + backlog_cause[0];
        if (cause == CAUSE_BEHIND + CAUSE_NONE) cause = CAUSE_BEHIND + CAUSE_UNEXPLAINED;
        previous_dispatch[0] = message.dispatch;
        done.launch = message.launch;
        done.cause = cause;
        returned[0].push_back(done);
      end
      previous_pulse0 = now;
    end
  endfunction

  function automatic void loop_report(string phase);
    int    total;
    int    over;
    int    unexplained;
    int    count;
    string line;
    for (int c = 0; c < 2; c++) begin
      line = $sformatf("channel %0d %s checker part by cycles 3 to 15:", c, phase);
      for (int n = 3; n < LOOP_BINS; n++) line = {line, $sformatf(" %0d", checker_part_histogram[c][n])};
      $display("%s", line);
      line = $sformatf("channel %0d %s sender part by cycles 1 to 15:", c, phase);
      for (int n = 1; n < LOOP_BINS; n++) line = {line, $sformatf(" %0d", sender_part_histogram[c][n])};
      $display("%s", line);
      line = $sformatf("channel %0d %s loops by cycles 4 to 15:", c, phase);
      total = 0;
      over = 0;
      unexplained = 0;
      for (int n = 4; n < LOOP_BINS; n++) begin
        count = 0;
        for (int k = 0; k < CAUSES; k++) count += loop_cause_histogram[c][n][k];
        line = {line, $sformatf(" %0d", count)};
        total += count;
        if (n > 4) over += count;
      end
      $display("%s", line);
      for (int n = 5; n < LOOP_BINS; n++) begin
        line = "";
        count = 0;
        for (int k = 0; k < CAUSES; k++) begin
          if (loop_cause_histogram[c][n][k] == 0) continue;
          line = {line, line == "" ? " " : ", ", $sformatf("%s %0d", cause_name(k), loop_cause_histogram[c][n][k])};
          count += loop_cause_histogram[c][n][k];
          if (k == CAUSE_NONE || k == CAUSE_UNEXPLAINED || k == CAUSE_BEHIND + CAUSE_UNEXPLAINED) unexplained += loop_cause_histogram[c][n][k];
        end
        if (count > 0) $display("channel %0d %s loops of %0d cycles: %0d, causes:%s", c, phase, n, count, line);
      end
      $display("channel %0d %s loops over four cycles: %0d of %0d, %0d without a cause, table estimate at most %0d of %0d",
               c, phase, over, total, unexplained, table_estimate_peak, PENDING_DEPTH);
    end
  endfunction

  // Records
  typedef struct packed {
    logic [127:0] value;
    logic [127:0] mask;
    bit           droppable;
    int           group;
    int           stamp_seq;
    logic [31:0]  stamp_tag;
    bit           stamp_data;
  } expected_record_t;

  expected_record_t expected_records[$];
  logic [127:0]     log_copy[$];
  int               records_seen = 0;
  int               records_by_slice [4] = '{0, 0, 0, 0};
  int               group_seen [128];
  longint           group_cycle [128];
  longint           first_record_cycle = -1;
  longint           last_record_cycle = -1;
  int               record_cycles = 0;

  // Record stamps against launch cycles: a message or beat that meets an idle slice makes its record a
  // fixed number of cycles after its launch, the same in every slice
  bit               stamp_check = 1'b0;
  int               stamp_offset [2] = '{0, 0};
  bit               stamp_offset_known [2] = '{1'b0, 1'b0};
  int               stamp_checked = 0;
  int               last_injected_seq = -1;
  longint           beat_launch [logic [31:0]];
  int               record_slices[$];
  logic [127:0]     records_taken[$];

  function automatic string describe_record(logic [127:0] r);
    return $sformatf("kind %0d slice %0d line %0d agent %0d target %0d txn %0d opcode %0d state %0d owner %0d sharers %h snoops %h result %0d data %0d word %h observed %h",
                     r[3:0], r[5:4], r[15:6], r[18:16], r[21:19], r[27:22], r[31:28], r[33:32], r[36:34],
                     r[44:37], r[52:45], r[54:53], r[55], r[63:32], r[95:64]);
  endfunction

  function automatic void check_stamp(logic [127:0] r, expected_record_t entry);
    longint launch;
    int path;
    int offset;
    launch = -1;
    path = entry.stamp_data ? 1 : 0;
    if (entry.stamp_data) begin
      if (beat_launch.exists(entry.stamp_tag)) launch = beat_launch[entry.stamp_tag];
    end else if (entry.stamp_seq >= 0) begin
      launch = observed_sent[entry.stamp_seq];
    end
    if (launch < 0) return;
    offset = int'(r[127:96]) - int'(launch[31:0]);
    stamp_checked++;
    if (!stamp_offset_known[path]) begin
      stamp_offset[path] = offset;
      stamp_offset_known[path] = 1'b1;
    end else if (offset != stamp_offset[path]) begin
      fail($sformatf("record stamp %0d cycles after its %s was launched, earlier records %0d: %s", offset,
                     entry.stamp_data ? "beat" : "message", stamp_offset[path], describe_record(r)));
    end
  endfunction

  function automatic void take_record(logic [127:0] r, longint when);
    int found;
    records_seen++;
    records_by_slice[r[5:4]]++;
    record_slices.push_back(int'(r[5:4]));
    records_taken.push_back(r);
    if (log_copy.size() < 12) log_copy.push_back(r);
    if (first_record_cycle < 0) first_record_cycle = when;
    last_record_cycle = when;
    record_cycles++;
    found = -1;
    for (int i = 0; i < expected_records.size(); i++) begin
      if (((r ^ expected_records[i].value) & expected_records[i].mask) == '0) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected record: %s", describe_record(r)));
    end else begin
      if (expected_records[found].group >= 0) begin
        group_seen[expected_records[found].group]++;
        group_cycle[expected_records[found].group] = when;
      end
      check_stamp(r, expected_records[found]);
      expected_records.delete(found);
    end
  endfunction

  // Core-clock process: monitor of the pins, credit loops, then the sender's choice for this cycle
  always @(posedge clk_core) begin
    longint sampled;
    bit     ready_now;
    bit     credit_now [3];
    bit     valid_now [3];
    bit     send0;
    bit     send1;
    bit     send2;
    int     channel1_sent_before;
    int     seq;
    longint launch;
    int     delta;

    cycle = cycle + 1;
    sampled = cycle - 1;
    ready_now = tr_ready;
    credit_now[0] = tr_m0_credit;
    credit_now[1] = tr_m1_credit;
    credit_now[2] = tr_d_credit;
    valid_now[0] = tr_m0_valid;
    valid_now[1] = tr_m1_valid;
    valid_now[2] = tr_d_valid;

    if (checks_on) begin
      // Link state and credit loops
      if (!ready_now) begin
        if (link_up) begin
          launch_cycles0.delete();
          launch_cycles1.delete();
          launch_cycles2.delete();
        end
        link_up = 1'b0;
        for (int c = 0; c < 3; c++) begin
          credits[c] = 0;
          monitor_credits[c] = 0;
        end
      end else if (!link_up) begin
        link_up = 1'b1;
        ready_cycle = sampled;
        loop_clear();
        for (int c = 0; c < 3; c++) begin
          credits[c] = CREDITS;
          monitor_credits[c] = CREDITS;
          if (credit_now[c]) fail($sformatf("channel %0d: credit pulse in the first cycle of tr_ready", c));
        end
      end else begin
        for (int c = 0; c < 3; c++) begin
          if (credit_now[c]) begin
            pins_credits[c]++;
            last_credit_cycle[c] = sampled;
            if (c < 2) loop_credit(c, sampled);
            if (c == 0) launch = launch_cycles0.size() > 0 ? launch_cycles0.pop_front() : -1;
            else if (c == 1) launch = launch_cycles1.size() > 0 ? launch_cycles1.pop_front() : -1;
            else launch = launch_cycles2.size() > 0 ? launch_cycles2.pop_front() : -1;
            if (launch < 0) begin
              fail($sformatf("channel %0d: credit pulse with no beat outstanding", c));
            end else begin
              delta = int'(sampled - launch);
              if (c == 2) begin
                if (delta != 1) fail($sformatf("data channel: credit %0d cycles after its beat, expected 1", delta));
              end else begin
                if (delta < 3) fail($sformatf("channel %0d: credit %0d cycles after its message, earliest is 3", c, delta));
                loop_histogram[c][delta > 15 ? 15 : delta]++;
                if (delta == 3) loop_exact[c]++;
                else loop_late[c]++;
                if (strict_loop && delta != 3) fail($sformatf("channel %0d: credit %0d cycles after its message while unthrottled, expected 3", c, delta));
              end
            end
            monitor_credits[c]++;
            if (monitor_credits[c] > CREDITS) fail($sformatf("channel %0d: more than %0d credits returned", c, CREDITS));
            credits[c]++;
          end
        end
        loop_classify(sampled);
      end

      // Messages and beats on the pins, against the contract
      for (int c = 0; c < 3; c++) begin
        if (valid_now[c]) begin
          pins_sent[c]++;
          if (monitor_credits[c] <= 0) fail($sformatf("channel %0d: valid without a credit", c));
          monitor_credits[c]--;
          if (c == 0) launch_cycles0.push_back(sampled);
          else if (c == 1) launch_cycles1.push_back(sampled);
          else launch_cycles2.push_back(sampled);
          if (c < 2) loop_launch(c, sampled, c == 0 ? tr_m0_data : tr_m1_data);
        end
      end
      if (valid_now[0]) begin
        seq = int'(tr_m0_data[111:80]);
        if (tr_m0_data[127:112] != TRACE_MARK || expected_order0.size() == 0 || expected_order0[0] != seq) begin
          fail($sformatf("rule 1: channel 0 sent message %0d out of observation order", seq));
        end else begin
          void'(expected_order0.pop_front());
          if (observed_depend[seq] >= 0) begin
            if (observed_sent[observed_depend[seq]] < 0 || observed_sent[observed_depend[seq]] >= sampled)
              fail($sformatf("rule 3: channel 0 message %0d sent before channel 1 message %0d of its line", seq, observed_depend[seq]));
          end
          observed_sent[seq] = sampled;
        end
      end
      if (valid_now[1]) begin
        seq = int'(tr_m1_data[111:80]);
        if (tr_m1_data[127:112] != TRACE_MARK || expected_order1.size() == 0 || expected_order1[0] != seq) begin
          fail($sformatf("rule 1: channel 1 sent message %0d out of observation order", seq));
        end else begin
          void'(expected_order1.pop_front());
          if (observed_depend[seq] >= 0) begin
            if (observed_sent[observed_depend[seq]] < 0 || observed_sent[observed_depend[seq]] > sampled)
              fail($sformatf("rule 2: channel 1 message %0d sent before its request %0d", seq, observed_depend[seq]));
          end
          observed_sent[seq] = sampled;
        end
      end
      if (valid_now[2]) begin
        beat_launch[tr_d_tag] = sampled;
        if (beat_expected.size() == 0 || beat_expected[0].tag != tr_d_tag || beat_expected[0].data != tr_d_data)
          fail("rule 5: data beat out of observation order");
        else
          void'(beat_expected.pop_front());
      end

      // Records
      if (rpt_valid) take_record(rpt_data, sampled);
    end

    // Sender
    send0 = 1'b0;
    send1 = 1'b0;
    send2 = 1'b0;
    channel1_sent_before = sent_on_channel[1];
    if (sender_on && link_up) begin
      if (ch0_queue.size() > 0 && credits[0] > 0 && !hold_channel[0] && $urandom_range(99) >= idle_percent[0]
          && ch0_queue[0].after <= channel1_sent_before) begin
        send0 = 1'b1;
        tr_m0_data <= ch0_queue[0].bits;
        void'(ch0_queue.pop_front());
        credits[0]--;
        sent_on_channel[0]++;
      end
      if (ch1_queue.size() > 0 && credits[1] > 0 && !hold_channel[1] && $urandom_range(99) >= idle_percent[1]
          && ch1_queue[0].after <= sent_on_channel[0]) begin
        send1 = 1'b1;
        tr_m1_data <= ch1_queue[0].bits;
        void'(ch1_queue.pop_front());
        credits[1]--;
        sent_on_channel[1]++;
      end
      if (beat_queue.size() > 0 && credits[2] > 0 && !hold_channel[2] && $urandom_range(99) >= idle_percent[2]) begin
        send2 = 1'b1;
        tr_d_tag <= beat_queue[0].tag;
        tr_d_data <= beat_queue[0].data;
        void'(beat_queue.pop_front());
        credits[2]--;
      end
    end
    if (!send0) tr_m0_data <= {$urandom, $urandom, $urandom, $urandom};
    if (!send1) tr_m1_data <= {$urandom, $urandom, $urandom, $urandom};
    if (!send2) tr_d_tag <= $urandom;
    m0_launch <= send0;
    m1_launch <= send1;
    d_launch <= send2;
  end

  // ---------------------------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------------------------

  bit reg_checks_on = 1'b0;
  int reg_latency = 0;

  // Handshake monitor
  logic        reg_ack_seen = 1'b0;
  logic        reg_error_seen = 1'b0;
  logic [31:0] reg_rdata_seen = '0;
  logic        reg_req_seen = 1'b0;

  always @(posedge clk_reg) begin
    if (reg_checks_on && rst_reg_n) begin
      if (reg_ack && !reg_ack_seen && !reg_req_seen) fail("reg_ack rose without reg_req");
      if (reg_ack && reg_ack_seen && (reg_error != reg_error_seen || reg_rdata != reg_rdata_seen))
        fail("reg_error or reg_rdata changed while reg_ack was high");
      if (!reg_ack && reg_ack_seen && reg_req_seen) fail("reg_ack fell while reg_req was high");
      if (reg_error && !reg_ack) fail("reg_error high without reg_ack");
    end
    reg_ack_seen <= reg_ack;
    reg_error_seen <= reg_error;
    reg_rdata_seen <= reg_rdata;
    reg_req_seen <= reg_req;
  end

  // Acknowledge latency monitor
  // The core's answer is placed by the reg_ack edge: it came after clk_reg edge Ea-3 and by edge
  // Ea-2. It is counted in clk_core edges from the clk_reg edge after the one that first sampled
  // reg_req. The clock edges never coincide, so the count is exact in this simulation.
  longint core_edges = 0;
  longint last_capture_edge = -1000;
  longint reg_edge_history [5] = '{default: 0};
  longint request_edge = 0;
  int     reg_quiet = 0;
  int     reg_answer_expected = 0;
  bit     reg_answer_init = 1'b0;
  bit     reg_answer_timed = 1'b0;
  bit     answer_pending = 1'b0;
  bit     answer_judged = 1'b0;
  bit     enable_seen = 1'b0;

  always @(posedge clk_core) begin
    core_edges = core_edges + 1;
    if (tr_m0_valid || tr_m1_valid) last_capture_edge = core_edges;
  end

  always @(posedge clk_reg) begin
    longint answer_low;
    longint answer_high;
    longint expected;
    for (int k = 4; k > 0; k--) reg_edge_history[k] = reg_edge_history[k - 1];
    reg_edge_history[0] = core_edges;
    reg_quiet = (rst_reg_n && rst_core_n && tr_ready) ? reg_quiet + 1 : 0;
    if (!rst_core_n) enable_seen = 1'b0;
    if (reg_quiet == 0) answer_judged = 1'b0;
    if (answer_pending) begin
      request_edge = core_edges;
      answer_pending = 1'b0;
    end
    if (reg_req && !reg_req_seen) begin
      answer_pending = 1'b1;
      answer_judged = reg_checks_on && reg_quiet >= 5 && reg_answer_expected > 0;
    end
    if (reg_ack && !reg_ack_seen && answer_judged) begin
      answer_low = reg_edge_history[4] - request_edge;
      answer_high = reg_edge_history[3] - request_edge;
      expected = reg_answer_expected;

      // An init write waits for the checker to drain, which takes 12 edges after the last message
      // captured while active. Only a message that the test timed itself is judged that way.
      if (reg_answer_init) begin
        if (reg_answer_timed) begin
          if (last_capture_edge - request_edge + 12 > expected) expected = last_capture_edge - request_edge + 12;
        end else if (last_capture_edge > request_edge - 24) begin
          expected = 0;
        end
      end

      if (expected > 0) begin
        if (!(answer_low < expected && expected <= answer_high))
          fail($sformatf("reg_ack latency: the core answered between its clk_core edges %0d and %0d after the request, expected edge %0d",
                         answer_low + 1, answer_high, expected));
      end
      answer_judged = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Interconnect model: agents, home and the line state that the checker must hold
  // ---------------------------------------------------------------------------------------------

  logic [31:0]  window_base = 32'h0000_1234;
  bit           checker_active = 1'b0;

  logic [1:0]   home_state   [1024];
  logic [2:0]   home_owner   [1024];
  logic [7:0]   home_sharers [1024];
  logic [511:0] home_memory  [1024];
  logic [7:0]   home_snooping[1024];
  int           line_active  [1024];

  logic [7:0]   txn_open     [1024];
  logic [7:0]   txn_started  [1024];
  logic [5:0]   txn_number   [1024][8];
  logic [3:0]   txn_opcode   [1024][8];
  int           txn_request  [1024][8];
  logic [7:0]   txn_to_snoop [1024][8];
  logic [7:0]   txn_snoops   [1024][8];
  logic [5:0]   agent_txn_next [8];

  int           open_entries [4] = '{0, 0, 0, 0};
  int           messages_checked [4] = '{0, 0, 0, 0};
  int           beats_handled [4] = '{0, 0, 0, 0};
  int           messages_discarded = 0;
  int           beats_discarded = 0;

  int           completion_order_line[$];
  int           completion_order_agent[$];

  // Background traffic and link drops
  bit  traffic_stop = 1'b0;
  bit  traffic_running = 1'b0;
  int  link_drops = 0;

  always @(posedge clk_core) begin
    if (checks_on && link_up && !tr_ready) link_drops <= link_drops + 1;
  end

  // ---------------------------------------------------------------------------------------------
  // Procedures and runs
  // ---------------------------------------------------------------------------------------------

  // Bench procedures live in a class, because Verilator would otherwise inline every call
  // of every task into the test sequence and the build would not fit in memory.
  class bench_procedures;

    function automatic int slice_line(int slice, int n);
      int count;
      count = 0;
      for (int line = 0; line < 1024; line++) begin
        if (slice_of(line) == slice) begin
          if (count == n) return line;
          count++;
        end
      end
      return -1;
    endfunction

    function automatic logic [511:0] random_line_data();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom;
      return value;
    endfunction

    function automatic int send_message(bit channel, logic [127:0] bits, int line, int cause);
      queued_message_t entry;
      int seq;
      int depend;
      if (observed_count >= MAX_OBSERVED) begin
        fail("observation log full");
        return -1;
      end
      seq = observed_count;
      observed_count++;
      bits[127:112] = TRACE_MARK;
      bits[111:80] = seq;
      entry.bits = bits;
      entry.seq = seq;
      observed_channel[seq] = channel;
      observed_sent[seq] = -1;
      observed_serial[seq] = observed_on_channel[channel];
      observed_on_channel[channel]++;
      if (channel == 1'b0) begin
        depend = (line >= 0) ? last_channel1_on_line[line] : -1;
        entry.after = (depend >= 0) ? observed_serial[depend] + 1 : 0;
        ch0_queue.push_back(entry);
        expected_order0.push_back(seq);
      end else begin
        depend = cause;
        entry.after = (depend >= 0) ? observed_serial[depend] + 1 : 0;
        if (line >= 0) last_channel1_on_line[line] = seq;
        ch1_queue.push_back(entry);
        expected_order1.push_back(seq);
      end
      observed_depend[seq] = depend;
      return seq;
    endfunction

    function automatic void send_beat(logic [31:0] tag, logic [255:0] data);
      beat_t beat;
      beat.tag = tag;
      beat.data = data;
      beat_queue.push_back(beat);
      beat_expected.push_back(beat);
    endfunction

    function automatic void clear_sender();
      // Messages dropped here count as sent, so that later dependencies stay in step
      sent_on_channel[0] = observed_on_channel[0];
      sent_on_channel[1] = observed_on_channel[1];
      ch0_queue.delete();
      ch1_queue.delete();
      beat_queue.delete();
      beat_expected.delete();
      expected_order0.delete();
      expected_order1.delete();
      for (int line = 0; line < 1024; line++) last_channel1_on_line[line] = -1;
    endfunction

    function automatic bit sender_empty();
      return ch0_queue.size() == 0 && ch1_queue.size() == 0 && beat_queue.size() == 0;
    endfunction

    function automatic void expect_record(logic [127:0] value, logic [127:0] mask, bit droppable, int group);
      expected_record_t entry;
      entry.value = value;
      entry.mask = mask;
      entry.droppable = droppable;
      entry.group = group;
      entry.stamp_seq = stamp_check ? last_injected_seq : -1;
      entry.stamp_tag = '0;
      entry.stamp_data = 1'b0;
      expected_records.push_back(entry);
    endfunction

    function automatic void clear_record_tracking();
      log_copy.delete();
      records_seen = 0;
      for (int s = 0; s < 4; s++) records_by_slice[s] = 0;
      first_record_cycle = -1;
      last_record_cycle = -1;
      record_cycles = 0;
      record_slices.delete();
      records_taken.delete();
    endfunction

    task automatic core_cycles(int count);
      repeat (count) @(posedge clk_core);
    endtask

    // Core clock edges from the request to the core's answer, by the kind of access
    function automatic int core_answer_edges(bit write, logic [11:0] address, logic [31:0] wdata);
      logic [5:0] index;
      index = address[7:2];
      reg_answer_init = 1'b0;
      if (address[11:10] == 2'b01) begin
        if (index > 6 || (write && index != 5 && index != 6)) return 4;
        if (write && index == 5 && wdata[0]) begin
          reg_answer_init = 1'b1;
          return enable_seen ? 12 : 11;
        end
        return 9;
      end
      if (address[11:8] != 4'h0 || index > 8 || !write) return 4;
      if (index == 1 && wdata[0] && !enable_seen) begin
        reg_answer_init = 1'b1;
        return 11;
      end
      if (index == 1 && wdata[1]) return 9;
      if (index == 4 && !enable_seen) return 9;
      return 4;
    endfunction

    task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
      int waited;
      reg_answer_expected = core_answer_edges(write, address, wdata);
      @(posedge clk_reg);
      reg_req_set = 1'b1;
      -> drive_pins;
      reg_write_set = write;
      -> drive_pins;
      reg_addr_set = address[11:2];
      -> drive_pins;
      reg_wdata_set = wdata;
      -> drive_pins;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (!reg_ack && waited < 400);
      if (!reg_ack) fail($sformatf("register %s %h: no reg_ack", write ? "write" : "read", address));
      reg_latency = waited;
      rdata = reg_rdata;
      error = reg_error;
      reg_req_set = 1'b0;
      -> drive_pins;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack && waited < 400);
      if (reg_ack) fail($sformatf("register %h: reg_ack stays high", address));
      reg_answer_expected = 0;
      if (write && address == CONTROL && !error) enable_seen = wdata[0];
      reg_write_set = $urandom;
      -> drive_pins;
      reg_addr_set = $urandom;
      -> drive_pins;
      reg_wdata_set = $urandom;
      -> drive_pins;
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] rdata);
      bit error;
      reg_access(1'b0, address, $urandom, rdata, error);
      if (error) fail($sformatf("read of %h ended with reg_error", address));
    endtask

    task automatic reg_write_ok(input logic [11:0] address, input logic [31:0] wdata);
      bit error;
      logic [31:0] rdata;
      reg_access(1'b1, address, wdata, rdata, error);
      if (error) fail($sformatf("write of %h to %h ended with reg_error", wdata, address));
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("%s (%h) reads %h, expected %h under mask %h", what, address, value, expected, mask));
    endtask

    task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata, input string what);
      bit error;
      logic [31:0] rdata;
      reg_access(write, address, wdata, rdata, error);
      if (!error) fail($sformatf("%s (%s %h) ended without reg_error", what, write ? "write" : "read", address));
    endtask

    function automatic void reset_model();
      for (int line = 0; line < 1024; line++) begin
        home_state[line] = STATE_I;
        home_owner[line] = 0;
        home_sharers[line] = 0;
        home_memory[line] = random_line_data();
        home_snooping[line] = 0;
        line_active[line] = -1;
        txn_open[line] = 0;
        txn_started[line] = 0;
        for (int a = 0; a < 8; a++) begin
          txn_to_snoop[line][a] = 0;
          txn_snoops[line][a] = 0;
          txn_request[line][a] = -1;
          txn_number[line][a] = 0;
          txn_opcode[line][a] = 0;
        end
      end
      for (int s = 0; s < 4; s++) begin
        open_entries[s] = 0;
        messages_checked[s] = 0;
        beats_handled[s] = 0;
      end
      completion_order_line.delete();
      completion_order_agent.delete();
    endfunction

    function automatic logic [127:0] build_message(int opcode, int agent, int target, int txn, int result,
                                                   int data_flag, int line, logic [31:0] base);
      logic [127:0] m;
      m = {$urandom, $urandom, $urandom, $urandom};
      m[3:0] = opcode[3:0];
      m[6:4] = agent[2:0];
      m[10:8] = target[2:0];
      m[17:12] = txn[5:0];
      m[19:18] = result[1:0];
      m[20] = data_flag[0];
      m[79:48] = base;
      m[47:38] = line[9:0];
      return m;
    endfunction

    function automatic logic [31:0] build_tag(int kind, int beat, int agent, int txn, int line, logic [31:0] base);
      logic [31:0] tag;
      tag[2:0] = kind[2:0];
      tag[3] = beat[0];
      tag[6:4] = agent[2:0];
      tag[12:7] = txn[5:0];
      tag[31:13] = {base[8:0], line[9:0]};
      return tag;
    endfunction

    function automatic void count_message(int line);
      if (checker_active) messages_checked[slice_of(line)]++;
    endfunction

    function automatic void send_line_data(int kind, int agent, int txn, int line, logic [511:0] value);
      send_beat(build_tag(kind, 0, agent, txn, line, window_base), value[255:0]);
      send_beat(build_tag(kind, 1, agent, txn, line, window_base), value[511:256]);
      if (checker_active) beats_handled[slice_of(line)] += 2;
    endfunction

    function automatic bit agent_holds(int line, int agent);
      return (home_state[line] == STATE_M && home_owner[line] == agent) ||
             (home_state[line] == STATE_S && home_sharers[line][agent]);
    endfunction

    function automatic bit request_is_legal(int line, int agent, int opcode);
      if (txn_open[line][agent]) return 1'b0;
      case (opcode)
        RD_SHARED, RD_UNIQUE: return !agent_holds(line, agent);
        UPGRADE, EVICT: return home_state[line] == STATE_S && home_sharers[line][agent];
        WRITEBACK: return home_state[line] == STATE_M && home_owner[line] == agent;
        default: return 1'b0;
      endcase
    endfunction

    // A request of an agent that the home is snooping, or will snoop, on that line could be traced
    // after the snoop response that the rules let overtake it, so the agents wait for those snoops.
    function automatic bit agent_may_request(int line, int agent);
      return !txn_open[line][agent] && !home_snooping[line][agent];
    endfunction

    function automatic int issue_request(int line, int agent, int opcode);
      int seq;
      logic [5:0] txn;
      if (!request_is_legal(line, agent, opcode) || !agent_may_request(line, agent)) begin
        fail($sformatf("bench: illegal request %0d of agent %0d on line %0d", opcode, agent, line));
        return -1;
      end
      txn = agent_txn_next[agent];
      agent_txn_next[agent] = agent_txn_next[agent] + 1;
      seq = send_message(1'b0, build_message(opcode, agent, $urandom, txn, $urandom, $urandom, line, window_base), line, -1);
      count_message(line);
      txn_open[line][agent] = 1'b1;
      txn_started[line][agent] = 1'b0;
      txn_number[line][agent] = txn;
      txn_opcode[line][agent] = opcode[3:0];
      txn_request[line][agent] = seq;
      txn_to_snoop[line][agent] = 0;
      txn_snoops[line][agent] = 0;
      open_entries[slice_of(line)]++;
      completion_order_line.push_back(line);
      completion_order_agent.push_back(agent);
      return seq;
    endfunction

    function automatic logic [7:0] snoop_targets(int line, int agent);
      logic [7:0] holders;
      holders = (home_state[line] == STATE_M) ? (8'b1 << home_owner[line]) :
                (home_state[line] == STATE_S) ? home_sharers[line] : 8'b0;
      case (txn_opcode[line][agent])
        RD_SHARED: return (home_state[line] == STATE_M) ? holders : 8'b0;
        RD_UNIQUE, UPGRADE: return holders & ~(8'b1 << agent);
        default: return 8'b0;
      endcase
    endfunction

    // The home may start a transaction only if no agent that it snoops has a request on the line
    // that was observed after this one.
    function automatic bit may_start(int line, int agent);
      logic [7:0] targets;
      if (!txn_open[line][agent] || txn_started[line][agent]) return 1'b0;
      if (observed_sent[txn_request[line][agent]] < 0) return 1'b0;
      targets = snoop_targets(line, agent);
      for (int t = 0; t < 8; t++) begin
        if (targets[t] && txn_open[line][t] && txn_request[line][t] > txn_request[line][agent]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function automatic void start_transaction(int line, int agent);
      line_active[line] = agent;
      txn_started[line][agent] = 1'b1;
      txn_to_snoop[line][agent] = snoop_targets(line, agent);
      home_snooping[line] = home_snooping[line] | txn_to_snoop[line][agent];
    endfunction

    function automatic void send_snoop(int line, int agent, int target);
      int opcode;
      opcode = (txn_opcode[line][agent] == RD_SHARED) ? SNP_SHARED : SNP_INVAL;
      void'(send_message(1'b1, build_message(opcode, agent, target, txn_number[line][agent], $urandom, $urandom, line, window_base),
                         line, txn_request[line][agent]));
      count_message(line);
      txn_to_snoop[line][agent][target] = 1'b0;
      txn_snoops[line][agent][target] = 1'b1;
    endfunction

    function automatic void send_response(int line, int agent, int target);
      bit is_owner;
      int result;
      logic [511:0] value;
      is_owner = home_state[line] == STATE_M && home_owner[line] == target;
      result = STATE_I;
      if (txn_opcode[line][agent] == RD_SHARED && !(txn_open[line][target] && txn_opcode[line][target] == WRITEBACK))
        result = $urandom_range(1);
      void'(send_message(1'b1, build_message(SNP_RESP, agent, target, txn_number[line][agent], result, is_owner, line, window_base),
                         line, txn_request[line][agent]));
      count_message(line);
      if (is_owner) begin
        value = random_line_data();
        home_memory[line] = value;
        send_line_data(SNOOP_DATA, target, txn_number[line][agent], line, value);
        if (result == STATE_S) begin
          home_state[line] = STATE_S;
          home_sharers[line] = 8'b1 << target;
        end else begin
          home_state[line] = STATE_I;
          home_sharers[line] = 0;
        end
      end else if (home_state[line] == STATE_S && result == STATE_I) begin
        // A sharer that keeps S stays, and an agent without the line changes nothing
        home_sharers[line][target] = 1'b0;
        if (home_sharers[line] == 0) home_state[line] = STATE_I;
      end
      txn_snoops[line][agent][target] = 1'b0;
      home_snooping[line][target] = 1'b0;
    endfunction

    function automatic void close_transaction(int line, int agent);
      txn_open[line][agent] = 1'b0;
      txn_started[line][agent] = 1'b0;
      txn_request[line][agent] = -1;
      if (line_active[line] == agent) line_active[line] = -1;
      open_entries[slice_of(line)]--;
    endfunction

    function automatic void send_completion(int line, int agent);
      int grant;
      int data_flag;
      bit holds;
      int txn;
      logic [511:0] value;
      holds = agent_holds(line, agent);
      txn = txn_number[line][agent];
      data_flag = 0;
      case (txn_opcode[line][agent])
        RD_SHARED: begin
          grant = GRANT_S;
          data_flag = 1;
        end
        RD_UNIQUE: begin
          grant = GRANT_M;
          data_flag = 1;
        end
        UPGRADE: begin
          grant = GRANT_M;
          data_flag = !holds;
        end
        WRITEBACK: grant = (home_state[line] == STATE_M && home_owner[line] == agent) ? GRANT_NONE : GRANT_CANCELLED;
        default: grant = GRANT_NONE;
      endcase
      if (txn_opcode[line][agent] == WRITEBACK) begin
        if (grant == GRANT_NONE) begin
          value = random_line_data();
          home_memory[line] = value;
          send_line_data(WRITEBACK_DATA, agent, txn, line, value);
        end else begin
          send_line_data(CANCELLED_DATA, agent, txn, line, random_line_data());
        end
      end
      void'(send_message(1'b1, build_message(COMP, agent, $urandom, txn, grant, data_flag, line, window_base),
                         line, txn_request[line][agent]));
      count_message(line);
      if (data_flag) send_line_data(READ_DATA, agent, txn, line, home_memory[line]);
      case (txn_opcode[line][agent])
        RD_SHARED: begin
          if (home_state[line] == STATE_M) fail("bench: shared grant on a line in M");
          home_state[line] = STATE_S;
          home_sharers[line][agent] = 1'b1;
        end
        RD_UNIQUE, UPGRADE: begin
          home_state[line] = STATE_M;
          home_owner[line] = agent;
          home_sharers[line] = 0;
        end
        WRITEBACK: begin
          if (grant == GRANT_NONE) begin
            home_state[line] = STATE_I;
            home_sharers[line] = 0;
          end
        end
        EVICT: begin
          if (home_state[line] == STATE_S && home_sharers[line][agent]) begin
            home_sharers[line][agent] = 1'b0;
            if (home_sharers[line] == 0) home_state[line] = STATE_I;
          end
        end
        default: ;
      endcase
      close_transaction(line, agent);
    endfunction

    // One step of the home on a line: start a transaction, a snoop, a response or the completion
    function automatic bit home_step(int line, bit oldest_first);
      int agent;
      int choices [$];
      int target;
      logic [7:0] waiting;
      agent = line_active[line];
      if (agent < 0) begin
        for (int a = 0; a < 8; a++) if (may_start(line, a)) choices.push_back(a);
        if (choices.size() == 0) return 1'b0;
        agent = choices[0];
        if (oldest_first) begin
          foreach (choices[i]) if (txn_request[line][choices[i]] < txn_request[line][agent]) agent = choices[i];
        end else begin
          agent = choices[$urandom_range(choices.size() - 1)];
        end
        start_transaction(line, agent);
      end
      waiting = txn_to_snoop[line][agent];
      if (waiting != 0 && (txn_snoops[line][agent] == 0 || $urandom_range(1) == 0)) begin
        do target = $urandom_range(7); while (!waiting[target]);
        send_snoop(line, agent, target);
      end else if (txn_snoops[line][agent] != 0) begin
        do target = $urandom_range(7); while (!txn_snoops[line][agent][target]);
        send_response(line, agent, target);
      end else begin
        send_completion(line, agent);
      end
      return 1'b1;
    endfunction

    function automatic bit line_has_work(int line);
      return txn_open[line] != 0;
    endfunction

    task automatic complete_line(int line);
      int steps;
      steps = 0;
      while (line_has_work(line) && steps < 2000) begin
        if (!home_step(line, 1'b1)) @(posedge clk_core);
        steps++;
      end
      if (line_has_work(line)) fail($sformatf("bench: line %0d did not complete", line));
    endtask

    // The home acts on a request only once it has been traced
    task automatic wait_traced(int line, int agent);
      int waited;
      waited = 0;
      while (observed_sent[txn_request[line][agent]] < 0 && waited < 4000) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 4000) fail("bench: request not traced");
    endtask

    task automatic step_line(int line);
      int waited;
      waited = 0;
      while (!home_step(line, 1'b1) && waited < 4000) begin
        @(posedge clk_core);
        waited++;
      end
    endtask

    // Random legal request on one of the lines; returns 0 when none was found
    function automatic bit random_request(int lines[$], bit snoop_free);
      int line;
      int agent;
      int opcode;
      for (int attempt = 0; attempt < 24; attempt++) begin
        line = lines[$urandom_range(lines.size() - 1)];
        agent = $urandom_range(7);
        if (!agent_may_request(line, agent)) continue;
        if (snoop_free && txn_open[line] != 0) continue;
        if (home_state[line] == STATE_M && home_owner[line] == agent) opcode = WRITEBACK;
        else if (home_state[line] == STATE_S && home_sharers[line][agent]) opcode = $urandom_range(1) ? UPGRADE : EVICT;
        else opcode = $urandom_range(1) ? RD_SHARED : RD_UNIQUE;
        if (snoop_free) begin
          if (opcode == RD_SHARED && home_state[line] == STATE_M) continue;
          if (opcode == RD_UNIQUE && home_state[line] != STATE_I) continue;
          if (opcode == UPGRADE && home_sharers[line] != (8'b1 << agent)) opcode = EVICT;
        end
        void'(issue_request(line, agent, opcode));
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Legal traffic on a set of lines, with crossings, until the requests are done and every
    // transaction is complete
    task automatic random_traffic(int lines[$], int requests, int timeout_cycles);
      int issued;
      int waited;
      int line;
      bit any;
      issued = 0;
      waited = 0;
      while ((issued < requests || open_on(lines) > 0) && waited < timeout_cycles) begin
        @(posedge clk_core);
        waited++;
        if (ch0_queue.size() < 3 && issued < requests && $urandom_range(3) != 0) begin
          if (random_request(lines, 1'b0)) issued++;
        end
        if (ch1_queue.size() < 3) begin
          for (int attempt = 0; attempt < 4; attempt++) begin
            line = lines[$urandom_range(lines.size() - 1)];
            if (line_has_work(line) && (issued >= requests || $urandom_range(2) != 0)) begin
              any = home_step(line, 1'b0);
              if (any) break;
            end
          end
        end
      end
      if (waited >= timeout_cycles) fail("random traffic did not finish");
    endtask

    function automatic int open_on(int lines[$]);
      int count;
      count = 0;
      foreach (lines[i]) for (int a = 0; a < 8; a++) if (txn_open[lines[i]][a]) count++;
      return count;
    endfunction

    function automatic int open_total();
      return open_entries[0] + open_entries[1] + open_entries[2] + open_entries[3];
    endfunction

    // Expected records
    function automatic void expect_message_record(int kind, logic [127:0] message, int line, int snoops, bit with_state);
      logic [127:0] value;
      logic [127:0] mask;
      value = '0;
      mask = '0;
      value[3:0] = kind[3:0];
      value[5:4] = slice_of(line);
      value[15:6] = line[9:0];
      value[18:16] = message[6:4];
      value[21:19] = message[10:8];
      value[27:22] = message[17:12];
      value[31:28] = message[3:0];
      mask[31:0] = '1;
      if (with_state) begin
        value[33:32] = home_state[line];
        mask[33:32] = '1;
        if (home_state[line] == STATE_M) begin
          value[36:34] = home_owner[line];
          mask[36:34] = '1;
        end
        if (home_state[line] == STATE_S) begin
          value[44:37] = home_sharers[line];
          mask[44:37] = '1;
        end
      end
      if (snoops >= 0) begin
        value[52:45] = snoops[7:0];
        mask[52:45] = '1;
      end
      value[54:53] = message[19:18];
      value[55] = message[20];
      mask[95:53] = '1;
      expect_record(value, mask, 1'b0, -1);
    endfunction

    function automatic void expect_data_record(int kind, logic [31:0] tag, int word, logic [31:0] expected_word,
                                               logic [31:0] observed_word, bit droppable, int group);
      logic [127:0] value;
      logic [127:0] mask;
      value = '0;
      mask = '0;
      value[3:0] = kind[3:0];
      value[5:4] = slice_of(int'(tag[22:13]));
      value[15:6] = tag[22:13];
      value[18:16] = tag[6:4];
      value[21:19] = word[2:0];
      value[27:22] = tag[12:7];
      value[31:28] = {tag[3], tag[2:0]};
      value[63:32] = expected_word;
      value[95:64] = observed_word;
      mask[95:0] = '1;
      expect_record(value, mask, droppable, group);
      expected_records[expected_records.size() - 1].stamp_data = stamp_check;
      expected_records[expected_records.size() - 1].stamp_tag = tag;
    endfunction

    function automatic void expect_age_record(int line, int agent, int txn, int group);
      logic [127:0] value;
      logic [127:0] mask;
      value = '0;
      mask = '0;
      value[3:0] = NO_COMPLETION;
      value[5:4] = slice_of(line);
      value[15:6] = line[9:0];
      value[18:16] = agent[2:0];
      value[27:22] = txn[5:0];
      value[31:28] = 0;
      mask[95:0] = '1;
      expect_record(value, mask, group >= 0, group);
    endfunction

    // A message made by hand, outside the agents' model
    function automatic logic [127:0] inject(bit channel, int opcode, int agent, int target, int txn, int result,
                                            int data_flag, int line, int cause);
      logic [127:0] m;
      m = build_message(opcode, agent, target, txn, result, data_flag, line, window_base);
      m[111:80] = observed_count;
      m[127:112] = TRACE_MARK;
      last_injected_seq = observed_count;
      void'(send_message(channel, m, line, cause));
      count_message(line);
      return m;
    endfunction

    task automatic wait_link(int limit);
      int waited;
      waited = 0;
      while (!(link_up && tr_ready) && waited < limit) begin
        @(posedge clk_core);
        waited++;
      end
      if (!link_up) fail("tr_ready did not rise");
    endtask

    // Waits until the sender is empty, every credit is back and no record is on its way
    task automatic drain(int limit);
      int waited;
      int quiet;
      waited = 0;
      quiet = 0;
      limit = limit + beat_queue.size() + ch0_queue.size() + ch1_queue.size();
      while (quiet < 60 && waited < limit) begin
        @(posedge clk_core);
        waited++;
        if (sender_empty() && credits[0] == CREDITS && credits[1] == CREDITS && credits[2] == CREDITS && !rpt_valid)
          quiet++;
        else
          quiet = 0;
      end
      if (quiet < 60)
        fail($sformatf("traffic did not drain: %0d %0d %0d queued, credits %0d %0d %0d, link %0d sender %0d ready %0d, heads wait for %0d %0d, sent %0d %0d",
                       ch0_queue.size(), ch1_queue.size(), beat_queue.size(), credits[0], credits[1], credits[2], link_up, sender_on, tr_ready,
                       ch0_queue.size() > 0 ? ch0_queue[0].after : -1, ch1_queue.size() > 0 ? ch1_queue[0].after : -1,
                       sent_on_channel[0], sent_on_channel[1]));
    endtask

    task automatic expect_no_pending_records(string where);
      int required;
      required = 0;
      foreach (expected_records[i]) if (!expected_records[i].droppable) required++;
      if (required > 0) begin
        fail($sformatf("%s: %0d expected records did not appear", where, required));
        foreach (expected_records[i]) $display("  missing: %s", describe_record(expected_records[i].value));
      end
      expected_records.delete();
    endtask

    task automatic startup();
      rst_core_n_set = 1'b0;
      -> drive_pins;
      rst_reg_n_set = 1'b0;
      -> drive_pins;
      clear_sender();
      reset_model();
      for (int a = 0; a < 8; a++) agent_txn_next[a] = $urandom;
      core_cycles(12);
      #(0.31);
      rst_core_n_set = 1'b1;
      -> drive_pins;
      @(posedge clk_reg);
      @(posedge clk_reg);
      #(1.13);
      rst_reg_n_set = 1'b1;
      -> drive_pins;
      checks_on = 1'b1;
      reg_checks_on = 1'b1;
      sender_on = 1'b1;
      wait_link(2000);
    endtask

    task automatic wait_status(int bit_index, bit value, int limit);
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        reg_read(STATUS, status);
        polls++;
      end while (status[bit_index] != value && polls < limit);
      if (status[bit_index] != value) fail($sformatf("STATUS bit %0d did not become %0d", bit_index, value));
    endtask

    task automatic enable_checker(logic [31:0] base);
      logic [31:0] status;
      reg_write_ok(WINDOW_BASE, base);
      window_base = base;
      reset_model();
      reg_write_ok(CONTROL, 32'h1);
      wait_status(2, 1'b1, 40);
      reg_read(STATUS, status);
      if (status[1]) fail("STATUS init_busy with active set");
      checker_active = 1'b1;
    endtask

    task automatic disable_checker();
      reg_write_ok(CONTROL, 32'h0);
      checker_active = 1'b0;
    endtask

    task automatic clear_counters();
      reg_write_ok(CONTROL, checker_active ? 32'h3 : 32'h2);
      clear_record_tracking();
      for (int s = 0; s < 4; s++) begin
        messages_checked[s] = 0;
        beats_handled[s] = 0;
      end
      messages_discarded = 0;
      beats_discarded = 0;
    endtask

    task automatic check_tables(string where);
      logic [31:0] value;
      bit empty;
      empty = 1'b1;
      for (int s = 0; s < 4; s++) begin
        reg_read(SLICE_BASE + 12'h100 * s + SLICE_STATUS, value);
        if (!value[0]) fail($sformatf("%s: slice %0d not ready", where, s));
        if (int'(value[12:8]) != open_entries[s])
          fail($sformatf("%s: slice %0d has %0d entries in use, expected %0d", where, s, value[12:8], open_entries[s]));
        if (open_entries[s] != 0) empty = 1'b0;
      end
      reg_read(STATUS, value);
      if (value[3] != empty) fail($sformatf("%s: STATUS tables_empty is %0d, expected %0d", where, value[3], empty));
    endtask

    task automatic check_counts(string where);
      logic [31:0] value;
      for (int s = 0; s < 4; s++) begin
        reg_read(SLICE_BASE + 12'h100 * s + MSG_COUNT, value);
        if (value != messages_checked[s])
          fail($sformatf("%s: slice %0d MSG_COUNT %0d, expected %0d", where, s, value, messages_checked[s]));
        reg_read(SLICE_BASE + 12'h100 * s + DATA_COUNT, value);
        if (value != beats_handled[s])
          fail($sformatf("%s: slice %0d DATA_COUNT %0d, expected %0d", where, s, value, beats_handled[s]));
      end
      reg_read(MSG_DISCARDED, value);
      if (value != messages_discarded) fail($sformatf("%s: MSG_DISCARDED %0d, expected %0d", where, value, messages_discarded));
      reg_read(DATA_DISCARDED, value);
      if (value != beats_discarded) fail($sformatf("%s: DATA_DISCARDED %0d, expected %0d", where, value, beats_discarded));
    endtask

    // Reads the log and compares it with the records seen on rpt_*
    task automatic check_log(string where);
      logic [31:0] value;
      logic [31:0] count;
      reg_read(RECORD_COUNT, value);
      if (value != records_seen) fail($sformatf("%s: RECORD_COUNT %0d, expected %0d", where, value, records_seen));
      reg_read(LOG_COUNT, count);
      if (count != log_copy.size()) fail($sformatf("%s: LOG_COUNT %0d, expected %0d", where, count, log_copy.size()));
      for (int n = 0; n < log_copy.size() && n < 12; n++) begin
        for (int k = 0; k < 4; k++) begin
          reg_read(LOG + 16 * n + 4 * k, value);
          if (value != log_copy[n][32*k +: 32])
            fail($sformatf("%s: LOG record %0d word %0d reads %h, expected %h", where, n, k, value, log_copy[n][32*k +: 32]));
        end
      end
    endtask

    // One injected fault: clear, inject, wait, and the record must be on rpt_* and in the log
    task automatic settle(string where);
      drain(3000);
      expect_no_pending_records(where);
    endtask

    task automatic fault_done(string where, int records);
      settle(where);
      if (records_seen != records) fail($sformatf("%s: %0d records, expected %0d", where, records_seen, records));
      check_log(where);
      clear_counters();
    endtask

    // Sets a line up in a known state with completed transactions
    task automatic make_state(int line, int state, int agent_or_mask);
      if (state == STATE_M) begin
        void'(issue_request(line, agent_or_mask, RD_UNIQUE));
        complete_line(line);
      end else if (state == STATE_S) begin
        for (int a = 0; a < 8; a++) begin
          if (agent_or_mask[a]) begin
            void'(issue_request(line, a, RD_SHARED));
            complete_line(line);
          end
        end
      end
    endtask

    function automatic logic [31:0] random_base();
      logic [31:0] base;
      base = $urandom;
      return base;
    endfunction

    task automatic test_smoke();
      int lines[$];
      int line;
      logic [31:0] value;
      reg_expect(ID, ID_VALUE, '1, "ID");
      reg_expect(STATUS, 32'h9, 32'hF, "STATUS after reset");
      reg_expect(CONTROL, 32'h0, '1, "CONTROL after reset");
      reg_expect(AGE_LIMIT, 32'h40, 32'hFF, "AGE_LIMIT after reset");
      enable_checker(random_base());
      reg_expect(WINDOW_BASE, window_base, '1, "WINDOW_BASE");
      reg_expect(STATUS, 32'hD, 32'hF, "STATUS when active");

      // Line 5 from shared to modified and back
      line = 5;
      make_state(line, STATE_S, 8'b0010_0110);
      void'(issue_request(line, 3, RD_UNIQUE));
      complete_line(line);
      void'(issue_request(line, 3, WRITEBACK));
      complete_line(line);
      void'(issue_request(line, 6, RD_SHARED));
      complete_line(line);
      settle("smoke directed");

      for (int s = 0; s < 4; s++) lines.push_back(slice_line(s, 3 + s));
      random_traffic(lines, 60, 20000);
      settle("smoke");
      if (records_seen != 0) fail("smoke: legal traffic made records");
      check_tables("smoke");
      check_counts("smoke");
      check_log("smoke");
    endtask

    task automatic test_errors();
      logic [127:0] m;
      int line;
      int agent;
      int target;
      int seq;
      logic [511:0] value;
      logic [255:0] beat;
      logic [31:0] tag;
      enable_checker(random_base());
      clear_counters();
      stamp_check = 1'b1;

      // Kind 1: unknown opcodes and opcodes on the wrong channel
      line = slice_line(0, 10);
      m = inject(1'b0, 6, 2, $urandom, $urandom, $urandom, $urandom, line, -1);
      expect_message_record(UNEXPECTED_MESSAGE, m, line, -1, 1'b1);
      fault_done("unknown opcode on channel 0", 1);
      m = inject(1'b0, COMP, 4, $urandom, $urandom, $urandom, $urandom, line, -1);
      expect_message_record(UNEXPECTED_MESSAGE, m, line, -1, 1'b1);
      fault_done("completion on channel 0", 1);
      line = slice_line(1, 10);
      m = inject(1'b1, RD_SHARED, 1, $urandom, $urandom, $urandom, $urandom, line, -1);
      expect_message_record(UNEXPECTED_MESSAGE, m, line, -1, 1'b1);
      fault_done("request on channel 1", 1);
      m = inject(1'b1, 15, 7, $urandom, $urandom, $urandom, $urandom, line, -1);
      expect_message_record(UNEXPECTED_MESSAGE, m, line, -1, 1'b1);
      fault_done("unknown opcode on channel 1", 1);

      // Kind 2: requests that the line state forbids
      line = slice_line(2, 10);
      make_state(line, STATE_S, 8'b0001_0010);
      settle("setup kind 2");
      m = inject(1'b0, RD_SHARED, 4, $urandom, $urandom, $urandom, $urandom, line, -1);
      expect_message_record(ILLEGAL_REQUEST, m, line, 0, 1'b1);
      fault_done("read by a sharer", 1);
      m = inject(1'b0, WRITEBACK, 1, $urandom, $urandom, $urandom, $urandom, line, -1);
      expect_message_record(ILLEGAL_REQUEST, m, line, 0, 1'b1);
      fault_done("writeback of a shared line", 1);
      m = inject(1'b0, UPGRADE, 6, $urandom, $urandom, $urandom, $urandom, line, -1);
      expect_message_record(ILLEGAL_REQUEST, m, line, 0, 1'b1);
      fault_done("upgrade by a non-sharer", 1);
      line = slice_line(3, 10);
      m = inject(1'b0, EVICT, 5, $urandom, $urandom, $urandom, $urandom, line, -1);
      expect_message_record(ILLEGAL_REQUEST, m, line, 0, 1'b1);
      fault_done("evict of a line in I", 1);
      make_state(line, STATE_M, 2);
      settle("setup kind 2 in M");
      m = inject(1'b0, RD_UNIQUE, 2, $urandom, $urandom, $urandom, $urandom, line, -1);
      expect_message_record(ILLEGAL_REQUEST, m, line, 0, 1'b1);
      fault_done("read by the owner", 1);

      // Kind 3: a second request while the agent's transaction is open
      line = slice_line(0, 11);
      void'(issue_request(line, 5, RD_SHARED));
      m = inject(1'b0, RD_UNIQUE, 5, $urandom, $urandom, $urandom, $urandom, line, -1);
      expect_message_record(REQUEST_WHILE_OPEN, m, line, -1, 1'b1);
      fault_done("request while open", 1);
      complete_line(line);
      fault_done("completion after request while open", 0);

      // Kind 4: channel 1 messages without an entry
      line = slice_line(1, 11);
      void'(issue_request(line, 6, RD_SHARED));
      settle("setup kind 4");
      m = inject(1'b1, COMP, 6, $urandom, txn_number[line][6] + 1, GRANT_S, 1, line, txn_request[line][6]);
      expect_message_record(NO_ENTRY, m, line, 0, 1'b1);
      fault_done("completion with a wrong transaction number", 1);
      m = inject(1'b1, SNP_RESP, 7, 6, txn_number[line][6], 0, 0, line, -1);
      expect_message_record(NO_ENTRY, m, line, 0, 1'b1);
      fault_done("snoop response without a transaction", 1);
      complete_line(line);
      fault_done("completion after kind 4", 0);

      // Kind 5: snoops that the entry or the line state forbid
      line = slice_line(2, 11);
      make_state(line, STATE_M, 2);
      void'(issue_request(line, 6, RD_SHARED));
      settle("setup kind 5");
      m = inject(1'b1, SNP_SHARED, 6, 3, txn_number[line][6], 0, 0, line, txn_request[line][6]);
      expect_message_record(BAD_SNOOP, m, line, 0, 1'b1);
      fault_done("shared snoop to an agent that is not the owner", 1);
      m = inject(1'b1, SNP_INVAL, 6, 2, txn_number[line][6], 0, 0, line, txn_request[line][6]);
      expect_message_record(BAD_SNOOP, m, line, 0, 1'b1);
      fault_done("invalidating snoop for a shared read", 1);
      step_line(line);
      settle("first snoop of kind 5");
      m = inject(1'b1, SNP_SHARED, 6, 2, txn_number[line][6], 0, 0, line, txn_request[line][6]);
      expect_message_record(BAD_SNOOP, m, line, 8'b0000_0100, 1'b1);
      fault_done("second snoop to the same agent", 1);
      complete_line(line);
      fault_done("completion after kind 5", 0);

      // Kind 6: responses that do not answer the snoop
      line = slice_line(3, 11);
      make_state(line, STATE_S, 8'b0000_1001);
      void'(issue_request(line, 5, RD_UNIQUE));
      step_line(line);
      settle("setup kind 6");
      target = txn_snoops[line][5][0] ? 0 : 3;
      m = inject(1'b1, SNP_RESP, 5, (target == 0) ? 3 : 0, txn_number[line][5], 0, 0, line, txn_request[line][5]);
      expect_message_record(BAD_RESPONSE, m, line, 8'b1 << target, 1'b1);
      fault_done("response from an agent that was not snooped", 1);
      m = inject(1'b1, SNP_RESP, 5, target, txn_number[line][5], STATE_S, 0, line, txn_request[line][5]);
      expect_message_record(BAD_RESPONSE, m, line, 8'b1 << target, 1'b1);
      fault_done("response keeping S after an invalidating snoop", 1);
      m = inject(1'b1, SNP_RESP, 5, target, txn_number[line][5], STATE_I, 1, line, txn_request[line][5]);
      expect_message_record(BAD_RESPONSE, m, line, 8'b1 << target, 1'b1);
      fault_done("response with data from a sharer", 1);
      complete_line(line);
      fault_done("completion after kind 6", 0);

      // Kind 7: completions before the snoops are answered, or against the line state
      line = slice_line(0, 12);
      make_state(line, STATE_M, 4);
      void'(issue_request(line, 1, RD_UNIQUE));
      step_line(line);
      settle("setup kind 7");
      m = inject(1'b1, COMP, 1, $urandom, txn_number[line][1], GRANT_M, 1, line, txn_request[line][1]);
      expect_message_record(EARLY_COMPLETION, m, line, 8'b0001_0000, 1'b1);
      fault_done("completion with a snoop outstanding", 1);
      complete_line(line);
      fault_done("completion after kind 7", 0);
      line = slice_line(1, 12);
      make_state(line, STATE_M, 3);
      void'(issue_request(line, 2, RD_SHARED));
      settle("setup kind 7 grant S");
      m = inject(1'b1, COMP, 2, $urandom, txn_number[line][2], GRANT_S, 1, line, txn_request[line][2]);
      expect_message_record(EARLY_COMPLETION, m, line, 0, 1'b1);
      fault_done("shared grant on a line in M", 1);
      complete_line(line);
      fault_done("completion after kind 7 grant S", 0);

      // Kind 8: completions with the wrong grant or data flag
      line = slice_line(2, 12);
      void'(issue_request(line, 3, RD_SHARED));
      settle("setup kind 8");
      m = inject(1'b1, COMP, 3, $urandom, txn_number[line][3], GRANT_M, 1, line, txn_request[line][3]);
      expect_message_record(BAD_GRANT, m, line, 0, 1'b1);
      fault_done("grant M for a shared read", 1);
      m = inject(1'b1, COMP, 3, $urandom, txn_number[line][3], GRANT_S, 0, line, txn_request[line][3]);
      expect_message_record(BAD_GRANT, m, line, 0, 1'b1);
      fault_done("shared grant without data", 1);
      complete_line(line);
      fault_done("completion after kind 8", 0);

      // Kind 10: read data that differs from a known shadow
      line = slice_line(3, 12);
      void'(issue_request(line, 2, RD_SHARED));
      complete_line(line);
      settle("setup kind 10");
      value = home_memory[line];
      beat = value[511:256];
      beat[32*5 +: 32] = ~beat[32*5 +: 32];
      beat[32*7 +: 32] = beat[32*7 +: 32] ^ 32'h0000_0100;
      tag = build_tag(READ_DATA, 1, 6, 9, line, window_base);
      send_beat(tag, beat);
      beats_handled[slice_of(line)]++;
      expect_data_record(DATA_MISMATCH, tag, 5, value[256 + 32*5 +: 32], beat[32*5 +: 32], 1'b0, -1);
      fault_done("read data differs in word 5 of beat 1", 1);
      beat = value[255:0];
      beat[32*2 +: 32] = beat[32*2 +: 32] ^ 32'h8000_0000;
      beat[32*6 +: 32] = ~beat[32*6 +: 32];
      tag = build_tag(READ_DATA, 0, 1, 33, line, window_base);
      send_beat(tag, beat);
      beats_handled[slice_of(line)]++;
      expect_data_record(DATA_MISMATCH, tag, 2, value[32*2 +: 32], beat[32*2 +: 32], 1'b0, -1);
      fault_done("read data differs in word 2 of beat 0", 1);

      // Kind 11: unexpected data kinds
      for (int n = 0; n < 4; n++) begin
        int kind;
        kind = (n == 0) ? 0 : 4 + n;
        line = slice_line(n, 13);
        tag = build_tag(kind, n & 1, n + 2, 40 + n, line, window_base);
        send_beat(tag, {8{$urandom}});
        beats_handled[slice_of(line)]++;
        expect_data_record(UNEXPECTED_DATA, tag, 0, 0, 0, 1'b0, -1);
        fault_done($sformatf("data kind %0d", kind), 1);
      end

      // Shadow of every slice: single beats leave the other beat alone, cancelled data writes nothing
      for (int s = 0; s < 4; s++) begin
        logic [511:0] first;
        logic [511:0] second;
        int word;
        line = slice_line(s, 15 + s);
        first = random_line_data();
        second = random_line_data();
        word = (2 * s + 1) % 8;
        send_beat(build_tag(WRITEBACK_DATA, 0, s, 50 + s, line, window_base), first[255:0]);
        send_beat(build_tag(WRITEBACK_DATA, 1, s, 50 + s, line, window_base), first[511:256]);
        send_beat(build_tag(SNOOP_DATA, 1, s + 1, 51 + s, line, window_base), second[511:256]);
        send_beat(build_tag(READ_DATA, 0, s + 2, 52 + s, line, window_base), first[255:0]);
        send_beat(build_tag(WRITEBACK_DATA, 0, s + 3, 53 + s, line, window_base), second[255:0]);
        send_beat(build_tag(READ_DATA, 1, s + 4, 54 + s, line, window_base), second[511:256]);
        send_beat(build_tag(CANCELLED_DATA, 0, s + 5, 55 + s, line, window_base), random_line_data());
        send_beat(build_tag(CANCELLED_DATA, 1, s + 5, 55 + s, line, window_base), random_line_data());
        send_beat(build_tag(READ_DATA, 0, s + 6, 56 + s, line, window_base), second[255:0]);
        beats_handled[s] += 9;
        fault_done($sformatf("single beats in slice %0d", s), 0);
        beat = second[255:0];
        beat[32*word +: 32] = beat[32*word +: 32] ^ (32'h1 << (4 * s + 3));
        tag = build_tag(READ_DATA, 0, 7 - s, 60 + s, line, window_base);
        send_beat(tag, beat);
        expect_data_record(DATA_MISMATCH, tag, word, second[32*word +: 32], beat[32*word +: 32], 1'b0, -1);
        beat = second[511:256];
        beat[32*(7 - word) +: 32] = ~beat[32*(7 - word) +: 32];
        beat[32*7 +: 32] = ~beat[32*7 +: 32];
        tag = build_tag(READ_DATA, 1, s, 61 + s, line, window_base);
        send_beat(tag, beat);
        expect_data_record(DATA_MISMATCH, tag, 7 - word, second[256 + 32*(7 - word) +: 32], beat[32*(7 - word) +: 32], 1'b0, -1);
        beats_handled[s] += 2;
        fault_done($sformatf("read data differs in slice %0d", s), 2);

        // A read of a beat that is not known becomes the shadow
        line = slice_line(s, 23);
        first = random_line_data();
        send_beat(build_tag(READ_DATA, 1, s, 62, line, window_base), first[511:256]);
        beat = first[511:256];
        beat[32*word +: 32] = beat[32*word +: 32] ^ 32'h0001_0000;
        tag = build_tag(READ_DATA, 1, s + 1, 63, line, window_base);
        send_beat(tag, beat);
        expect_data_record(DATA_MISMATCH, tag, word, first[256 + 32*word +: 32], beat[32*word +: 32], 1'b0, -1);
        beats_handled[s] += 2;
        fault_done($sformatf("read data against an earlier read in slice %0d", s), 1);
      end
      if (stamp_checked < 20) fail($sformatf("errors: only %0d record stamps checked", stamp_checked));
      stamp_check = 1'b0;

      // The shadow must still hold the line after the mismatching reads
      line = slice_line(3, 12);
      void'(issue_request(line, 5, RD_SHARED));
      complete_line(line);
      fault_done("read after the mismatches", 0);
      check_tables("errors");
    endtask

    task automatic test_crossed();
      int line;
      int lines[$];
      logic [127:0] m;
      enable_checker(random_base());
      clear_counters();

      // Writeback crossed by a shared read, a third agent waiting on the line
      line = 5;
      make_state(line, STATE_M, 2);
      void'(issue_request(line, 2, WRITEBACK));
      void'(issue_request(line, 1, RD_SHARED));
      void'(issue_request(line, 6, RD_SHARED));
      wait_traced(line, 1);
      if (!may_start(line, 1)) fail("bench: crossed read cannot start");
      start_transaction(line, 1);
      while (line_active[line] == 1) void'(home_step(line, 1'b1));
      if (home_state[line] != STATE_S) fail("bench: crossed read left the wrong state");
      complete_line(line);
      settle("crossed writeback, cancelled");
      if (records_seen != 0) fail("crossed writeback made a record");

      // Same crossing, completed first with grant none
      line = slice_line(2, 20);
      make_state(line, STATE_M, 2);
      void'(issue_request(line, 2, WRITEBACK));
      void'(issue_request(line, 1, RD_SHARED));
      void'(issue_request(line, 4, RD_SHARED));
      wait_traced(line, 1);
      start_transaction(line, 1);
      while (line_active[line] == 1) void'(home_step(line, 1'b1));
      settle("crossed writeback, setup of the wrong grant");
      m = inject(1'b1, COMP, 2, $urandom, txn_number[line][2], GRANT_NONE, 0, line, txn_request[line][2]);
      expect_message_record(BAD_GRANT, m, line, 0, 1'b1);
      fault_done("crossed writeback completed with grant none", 1);
      complete_line(line);
      fault_done("crossed writeback after the wrong grant", 0);

      // Evict crossed by an invalidating read
      line = slice_line(1, 20);
      make_state(line, STATE_S, 8'b0001_1000);
      void'(issue_request(line, 3, EVICT));
      void'(issue_request(line, 5, RD_UNIQUE));
      wait_traced(line, 5);
      start_transaction(line, 5);
      while (line_active[line] == 5) void'(home_step(line, 1'b1));
      complete_line(line);
      void'(issue_request(line, 0, RD_SHARED));
      complete_line(line);
      settle("crossed evict");

      // Upgrade that lost its line to another upgrade
      line = slice_line(3, 20);
      make_state(line, STATE_S, 8'b1000_0100);
      void'(issue_request(line, 2, UPGRADE));
      void'(issue_request(line, 7, UPGRADE));
      wait_traced(line, 7);
      start_transaction(line, 7);
      while (line_active[line] == 7) void'(home_step(line, 1'b1));
      complete_line(line);
      void'(issue_request(line, 4, RD_SHARED));
      complete_line(line);
      settle("crossed upgrade");
      if (records_seen != 0) fail("crossed cases made a record");

      // Transactions back to back in the pipeline, with other entries open in the slice so that the
      // table forward must carry the entry's place
      for (int s = 0; s < 4; s++) begin
        int holders[$];
        int burst_lines[$];
        for (int n = 0; n <= s; n++) begin
          holders.push_back(slice_line(s, 60 + n));
          void'(issue_request(holders[n], n, RD_SHARED));
        end
        for (int n = 0; n < 3; n++) burst_lines.push_back(slice_line(s, 70 + n));
        make_state(burst_lines[1], STATE_S, 8'b0110_0001);
        make_state(burst_lines[2], STATE_M, 3);
        drain(2000);
        for (int rep = 0; rep < 16; rep++) burst_transaction(burst_lines[rep % 3], $urandom_range(7));
        foreach (holders[i]) complete_line(holders[i]);
        settle($sformatf("back-to-back transactions in slice %0d", s));
        if (records_seen != 0) fail("back-to-back transactions made records");
      end
      check_tables("back-to-back transactions");

      // Random crossings on a few lines of every slice
      for (int s = 0; s < 4; s++) begin
        lines.push_back(slice_line(s, 30));
        lines.push_back(slice_line(s, 31));
      end
      random_traffic(lines, 400, 60000);
      settle("random crossings");
      if (records_seen != 0) fail("random crossings made records");
      check_tables("crossed");
      check_counts("crossed");

      // Owner snooped for two shared reads, so its second response comes from a sharer that keeps S
      clear_counters();
      lines.delete();
      lines.push_back(slice_line(1, 90));
      lines.push_back(slice_line(3, 90));
      shared_response_kept(lines[0], 1'b0, 1'b1);
      shared_response_kept(lines[1], 1'b0, 1'b0);
      settle("sharer kept S, then evicted");
      if (records_seen != 0) fail("a sharer that kept S in its snoop response lost the line");
      lines.push_back(slice_line(2, 90));
      shared_response_kept(lines[2], 1'b1, 1'b1);
      fault_done("read by a sharer that kept S", 1);
      random_traffic(lines, 80, 20000);
      settle("traffic after the kept responses");
      if (records_seen != 0) fail("traffic after the kept responses made records");
      check_tables("sharer kept S");
      check_counts("sharer kept S");
    endtask

    // One message of a directed trace, sent about four cycles after the one before when spaced
    task automatic trace_message(input bit channel, input int opcode, input int agent, input int target, input int txn,
                                 input int result, input int data_flag, input int line, input int cause, input bit spaced,
                                 output int seq);
      int waited;
      void'(inject(channel, opcode, agent, target, txn, result, data_flag, line, cause));
      seq = last_injected_seq;
      if (!spaced) return;
      waited = 0;
      while (observed_sent[seq] < 0 && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (observed_sent[seq] < 0) fail("bench: trace message not sent");
      while (cycle < observed_sent[seq] + 4) @(posedge clk_core);
    endtask

    // Agents 1 and 2 read a line that agent 0 owns, and the home snoops agent 0 for each. The first
    // response leaves agent 0 the only sharer, and the second, with S kept and no data, keeps it there.
    // The line ends with an evict by agent 0, or with a read by agent 0 that must be refused.
    task automatic shared_response_kept(int line, bit read_again, bit spaced);
      int unique_seq;
      int first_seq;
      int second_seq;
      int evict_seq;
      int seq;
      logic [127:0] m;
      trace_message(1'b0, RD_UNIQUE, 0, 0, 1, 0, 0, line, -1, spaced, unique_seq);
      trace_message(1'b1, COMP, 0, 0, 1, GRANT_M, 1, line, unique_seq, spaced, seq);
      trace_message(1'b0, RD_SHARED, 1, 0, 2, 0, 0, line, -1, spaced, first_seq);
      trace_message(1'b0, RD_SHARED, 2, 0, 3, 0, 0, line, -1, spaced, second_seq);
      trace_message(1'b1, SNP_SHARED, 1, 0, 2, 0, 0, line, first_seq, spaced, seq);
      trace_message(1'b1, SNP_SHARED, 2, 0, 3, 0, 0, line, second_seq, spaced, seq);
      trace_message(1'b1, SNP_RESP, 1, 0, 2, STATE_S, 1, line, first_seq, spaced, seq);
      trace_message(1'b1, SNP_RESP, 2, 0, 3, STATE_S, 0, line, second_seq, spaced, seq);
      trace_message(1'b1, COMP, 1, 0, 2, GRANT_S, 1, line, first_seq, spaced, seq);
      trace_message(1'b1, COMP, 2, 0, 3, GRANT_S, 1, line, second_seq, spaced, seq);
      home_state[line] = STATE_S;
      home_owner[line] = 0;
      home_sharers[line] = 8'b0000_0111;
      if (read_again) begin
        m = inject(1'b0, RD_SHARED, 0, 0, 5, 0, 0, line, -1);
        expect_message_record(ILLEGAL_REQUEST, m, line, 0, 1'b1);
      end else begin
        trace_message(1'b0, EVICT, 0, 0, 4, 0, 0, line, -1, spaced, evict_seq);
        trace_message(1'b1, COMP, 0, 0, 4, GRANT_NONE, 0, line, evict_seq, spaced, seq);
        home_sharers[line] = 8'b0000_0110;
      end
    endtask

    // A request and all that the home does for it, queued at once, so that the messages of one
    // transaction follow each other through the slice
    task automatic burst_transaction(int line, int agent);
      int opcode;
      if (home_state[line] == STATE_M && home_owner[line] == agent) opcode = WRITEBACK;
      else if (home_state[line] == STATE_S && home_sharers[line][agent])
        opcode = (home_sharers[line] == (8'b1 << agent) || $urandom_range(1)) ? UPGRADE : EVICT;
      else opcode = $urandom_range(1) ? RD_SHARED : RD_UNIQUE;
      burst_request(line, agent, opcode);
    endtask

    task automatic burst_request(int line, int agent, int opcode);
      void'(issue_request(line, agent, opcode));
      start_transaction(line, agent);
      while (line_active[line] == agent) void'(home_step(line, 1'b1));
    endtask

    // Opens requests from all agents on a few lines of slice 0 with the home held back
    task automatic fill_slice0(int lines[$]);
      foreach (lines[i]) begin
        for (int a = 0; a < 8; a++) void'(issue_request(lines[i], a, RD_SHARED));
      end
    endtask

    task automatic snoop_without_completion(int line, int agent);
      wait_traced(line, agent);
      if (line_active[line] < 0) start_transaction(line, agent);
      while (txn_to_snoop[line][agent] != 0 || txn_snoops[line][agent] != 0) void'(home_step(line, 1'b1));
    endtask

    task automatic test_table_fill();
      int lines0[$];
      int lines1[$];
      int credits_before;
      int sent_before;
      int ch1_before;
      logic [31:0] value;
      enable_checker(random_base());
      clear_counters();
      for (int n = 0; n < 4; n++) lines0.push_back(slice_line(0, 40 + n));
      for (int n = 0; n < 2; n++) lines1.push_back(slice_line(1, 40 + n));
      foreach (lines1[i]) make_state(lines1[i], STATE_S, 8'hFE);
      foreach (lines1[i]) void'(issue_request(lines1[i], 0, RD_UNIQUE));
      drain(2000);

      credits_before = pins_credits[0];
      sent_before = pins_sent[0];
      fill_slice0(lines0);
      core_cycles(200);
      if (pins_sent[0] - sent_before != PENDING_DEPTH)
        fail($sformatf("table fill: %0d requests accepted on channel 0, expected %0d", pins_sent[0] - sent_before, PENDING_DEPTH));
      if (pins_credits[0] - credits_before != PENDING_DEPTH - CREDITS)
        fail($sformatf("table fill: %0d channel 0 credits returned, expected %0d", pins_credits[0] - credits_before,
                       PENDING_DEPTH - CREDITS));
      reg_read(SLICE_BASE + SLICE_STATUS, value);
      if (value[12:8] != PENDING_DEPTH) fail($sformatf("table fill: slice 0 has %0d entries in use", value[12:8]));
      reg_read(STATUS, value);
      if (value[3]) fail("table fill: STATUS tables_empty while the table is full");

      // Channel 1 keeps flowing while channel 0 is throttled
      credits_before = pins_credits[0];
      ch1_before = pins_credits[1];
      strict_loop = 1'b1;
      foreach (lines1[i]) snoop_without_completion(lines1[i], 0);
      core_cycles(60);
      strict_loop = 1'b0;
      if (credits[1] != CREDITS) fail("table fill: channel 1 credits did not return while channel 0 was throttled");
      if (pins_credits[1] - ch1_before != 28) fail($sformatf("table fill: %0d channel 1 credits, expected 28", pins_credits[1] - ch1_before));
      if (pins_credits[0] != credits_before) fail("table fill: channel 0 credit returned with the table full");

      // Drain everything
      foreach (lines1[i]) complete_line(lines1[i]);
      for (int round = 0; round < 40 && open_total() > 0; round++) begin
        foreach (lines0[i]) complete_line(lines0[i]);
        core_cycles(10);
      end
      settle("table fill");
      if (records_seen != 0) fail("table fill made records");
      check_tables("table fill");
      check_counts("table fill");

      disable_with_full_table();
    endtask

    // With ageing off, a full table in slice 0 holds every channel 0 credit for as long as the checker
    // is enabled, through an init of another slice too. Clearing enable must hand the credits back.
    task automatic disable_with_full_table();
      int lines0[$];
      int lines2[$];
      int credits_before;
      int sent_before;
      int polls;
      int waited;
      longint disable_start;
      longint disabled_cycle;
      logic [31:0] value;
      disable_checker();
      reg_write_ok(AGE_LIMIT, 0);
      enable_checker(window_base);
      clear_counters();
      for (int n = 0; n < 2; n++) begin
        lines2.push_back(slice_line(2, 80 + n));
        void'(issue_request(lines2[n], n, RD_SHARED));
      end
      drain(2000);

      // Slice 0 full
      for (int n = 0; n < 3; n++) lines0.push_back(slice_line(0, 80 + n));
      sent_before = pins_sent[0];
      credits_before = pins_credits[0];
      fill_slice0(lines0);
      core_cycles(200);
      if (pins_sent[0] - sent_before != PENDING_DEPTH || credits[0] != 0)
        fail($sformatf("full table: %0d requests sent, %0d channel 0 credits left, expected %0d and 0", pins_sent[0] - sent_before,
                       credits[0], PENDING_DEPTH));
      if (pins_credits[0] - credits_before != PENDING_DEPTH - CREDITS)
        fail($sformatf("full table: %0d channel 0 credits returned, expected %0d", pins_credits[0] - credits_before,
                       PENDING_DEPTH - CREDITS));
      check_tables("slice 0 full");

      // Init of slice 1 while enabled
      credits_before = pins_credits[0];
      reg_write_ok(SLICE_BASE + 12'h100 + SLICE_CONTROL, 32'h1);
      polls = 0;
      do begin
        reg_read(SLICE_BASE + 12'h100 + SLICE_STATUS, value);
        polls++;
      end while (!value[0] && polls < 40);
      if (!value[0]) fail("slice 1 did not come back from init");
      messages_checked[1] = 0;
      beats_handled[1] = 0;
      wait_status(2, 1'b1, 40);
      core_cycles(100);
      if (pins_credits[0] != credits_before)
        fail($sformatf("%0d channel 0 credits returned through an init of slice 1 with slice 0 full", pins_credits[0] - credits_before));
      check_tables("slice 1 init with slice 0 full");

      // Disable
      credits_before = pins_credits[0];
      disable_start = cycle;
      disable_checker();
      disabled_cycle = cycle;
      waited = 0;
      while (credits[0] < CREDITS && waited < 3000) begin
        @(posedge clk_core);
        waited++;
      end
      if (credits[0] < CREDITS) begin
        fail($sformatf("disabled with slice 0 full: %0d of %0d held channel 0 credits returned in 3000 cycles", pins_credits[0] - credits_before,
                       CREDITS));
      end else begin
        $display("disabled with slice 0 full: the last held channel 0 credit came %0d cycles after the write began, which took %0d cycles",
                 last_credit_cycle[0] - disable_start, disabled_cycle - disable_start);
        if (last_credit_cycle[0] > disabled_cycle + 20)
          fail($sformatf("disabled with slice 0 full: the last held channel 0 credit came %0d cycles after the write was acknowledged",
                         last_credit_cycle[0] - disabled_cycle));
      end

      // Messages while disabled are discarded, each with its credit in cycle 3
      if (credits[0] == CREDITS) begin
        strict_loop = 1'b1;
        for (int i = 0; i < 32; i++) begin
          void'(inject(1'b0, RD_SHARED, i % 8, 0, i, 0, 0, slice_line(i % 4, 100 + i), -1));
          if (i % 2 == 0) void'(inject(1'b1, COMP, i % 8, 0, i, GRANT_S, 1, slice_line(i % 4, 140 + i), -1));
        end
        drain(2000);
        strict_loop = 1'b0;
      end
      if (records_seen != 0) fail("messages while disabled made records");

      // Enable clears every table
      enable_checker(window_base);
      check_tables("enabled after slice 0 was full");
      random_traffic(lines0, 60, 20000);
      settle("traffic after slice 0 was full");
      if (records_seen != 0) fail("traffic after slice 0 was full made records");
      check_tables("disabled with slice 0 full");
      check_counts("disabled with slice 0 full");
    endtask

    task automatic test_ch0_throttle();
      int lines0[$];
      int lines_other[$];
      int line;
      int comp_seq;
      int wb_seq;
      int lines3[$];
      enable_checker(random_base());
      clear_counters();

      // Transactions with snoops open on slices 1 to 3
      for (int s = 1; s < 4; s++) begin
        for (int n = 0; n < 3; n++) begin
          line = slice_line(s, 50 + n);
          lines_other.push_back(line);
          make_state(line, STATE_S, 8'hF0 >> n);
        end
      end
      drain(4000);
      foreach (lines_other[i]) void'(issue_request(lines_other[i], 0, RD_UNIQUE));
      drain(2000);

      // Throttle channel 0 with slice 0, then run every snoop and completion on channel 1
      for (int n = 0; n < 4; n++) lines0.push_back(slice_line(0, 50 + n));
      fill_slice0(lines0);
      core_cycles(120);
      foreach (lines_other[i]) complete_line(lines_other[i]);
      foreach (lines_other[i]) if (home_state[lines_other[i]] == STATE_M) void'(issue_request(lines_other[i], 0, WRITEBACK));
      core_cycles(200);
      for (int round = 0; round < 40 && open_total() > 0; round++) begin
        foreach (lines0[i]) complete_line(lines0[i]);
        foreach (lines_other[i]) complete_line(lines_other[i]);
        core_cycles(10);
      end
      settle("channel 0 throttled");

      // Writeback after its own completion with channel 1 backed up
      for (int rep = 0; rep < 3; rep++) begin
        line = slice_line(2, 60 + rep);
        void'(issue_request(line, 3, RD_UNIQUE));
        lines3.delete();
        for (int n = 0; n < 2; n++) begin
          lines3.push_back(slice_line(3, 60 + 2 * rep + n));
          make_state(lines3[n], STATE_S, 8'hFE);
        end
        drain(4000);
        foreach (lines3[i]) void'(issue_request(lines3[i], 0, RD_UNIQUE));
        idle_percent[1] = 30 * rep;
        foreach (lines3[i]) snoop_without_completion(lines3[i], 0);
        wait_traced(line, 3);
        start_transaction(line, 3);
        comp_seq = observed_count;
        send_completion(line, 3);
        wb_seq = issue_request(line, 3, WRITEBACK);
        foreach (lines3[i]) complete_line(lines3[i]);
        complete_line(line);
        drain(4000);
        idle_percent[1] = 0;
        if (observed_sent[wb_seq] <= observed_sent[comp_seq])
          fail("writeback sent before the completion that gave the line");
        else
          $display("writeback %0d cycles after its completion", observed_sent[wb_seq] - observed_sent[comp_seq]);
        settle("writeback after its completion");
      end

      // Random traffic with each channel slowed in turn
      lines_other.delete();
      for (int s = 0; s < 4; s++) for (int n = 0; n < 3; n++) lines_other.push_back(slice_line(s, 70 + n));
      idle_percent[0] = 60;
      random_traffic(lines_other, 150, 40000);
      idle_percent[0] = 0;
      idle_percent[1] = 60;
      random_traffic(lines_other, 150, 40000);
      idle_percent[1] = 0;
      settle("channel 0 throttle");
      if (records_seen != 0) fail("channel 0 throttle run made records");
      check_tables("channel 0 throttle");
      check_counts("channel 0 throttle");
    endtask

    task automatic test_report_storm();
      int count;
      int line;
      int dropped;
      int made;
      logic [127:0] m;
      logic [31:0] tag;
      logic [31:0] value;
      enable_checker(random_base());
      clear_counters();
      count = 200;
      for (int i = 0; i < count; i++) begin
        line = slice_line(0, i % 64);
        m = inject(1'b0, EVICT, i % 8, $urandom, $urandom, $urandom, $urandom, line, -1);
        expect_message_record(ILLEGAL_REQUEST, m, line, 0, 1'b1);
        m = inject(1'b1, COMP, (i + 3) % 8, $urandom, $urandom, GRANT_S, 1, slice_line(0, 64 + i % 64), -1);
        expect_message_record(NO_ENTRY, m, slice_line(0, 64 + i % 64), 0, 1'b1);
        tag = build_tag(0, i & 1, i % 8, i, slice_line(0, 128 + i % 64), window_base);
        send_beat(tag, {8{$urandom}});
        beats_handled[0]++;
        expect_data_record(UNEXPECTED_DATA, tag, 0, 0, 0, 1'b1, -1);
      end
      made = 3 * count;
      drain(8000);
      dropped = 0;
      foreach (expected_records[i]) if (expected_records[i].droppable) dropped++;
      expect_no_pending_records("report storm");
      $display("report storm: %0d records made, %0d on rpt_*, %0d dropped, over %0d cycles from the first",
               made, records_seen, dropped, last_record_cycle - first_record_cycle + 1);
      if (records_by_slice[0] != records_seen) fail("report storm: records from other slices");
      if (last_record_cycle - first_record_cycle + 1 != record_cycles)
        fail($sformatf("report storm: %0d records over %0d cycles, expected one every cycle", record_cycles,
                       last_record_cycle - first_record_cycle + 1));
      reg_read(SLICE_BASE + RECORD_MADE, value);
      if (value != made) fail($sformatf("report storm: RECORD_MADE %0d, expected %0d", value, made));
      reg_read(SLICE_BASE + RECORD_DROPPED, value);
      if (value != dropped) fail($sformatf("report storm: RECORD_DROPPED %0d, expected %0d", value, dropped));
      if (made - dropped != records_seen) fail("report storm: records made, dropped and seen do not add up");
      check_log("report storm");
      check_counts("report storm");
      check_tables("report storm");

      // Every slice reports faster than the channel drains, so all four always wait and are served in turn
      clear_counters();
      count = 160;
      for (int i = 0; i < count; i++) begin
        line = slice_line(i % 4, 100 + i % 50);
        m = inject(1'b0, EVICT, i % 8, $urandom, $urandom, $urandom, $urandom, line, -1);
        expect_message_record(ILLEGAL_REQUEST, m, line, 0, 1'b1);
        expected_records[expected_records.size() - 1].droppable = 1'b1;
        line = slice_line((i + 1) % 4, 150 + i % 50);
        m = inject(1'b1, COMP, (i + 5) % 8, $urandom, $urandom, GRANT_M, 1, line, -1);
        expect_message_record(NO_ENTRY, m, line, 0, 1'b1);
        expected_records[expected_records.size() - 1].droppable = 1'b1;
        line = slice_line((i + 2) % 4, 200 + i % 50);
        tag = build_tag(5 + i % 3, i & 1, i % 8, i, line, window_base);
        send_beat(tag, {8{$urandom}});
        beats_handled[(i + 2) % 4]++;
        expect_data_record(UNEXPECTED_DATA, tag, 0, 0, 0, 1'b1, -1);
      end
      drain(8000);
      begin
        int left [4];
        int out_of_turn;
        for (int s = 0; s < 4; s++) left[s] = 0;
        foreach (expected_records[i]) left[expected_records[i].value[5:4]]++;
        expected_records.delete();
        out_of_turn = 0;
        for (int n = 24; n + 1 < record_slices.size() - 40; n++)
          if (record_slices[n + 1] != (record_slices[n] + 1) % 4) out_of_turn++;
        $display("report storm over four slices: %0d records on rpt_*, %0d out of turn, dropped %0d %0d %0d %0d",
                 records_seen, out_of_turn, left[0], left[1], left[2], left[3]);
        if (record_slices.size() < 150) fail("report storm over four slices: too few records");
        if (out_of_turn != 0) fail($sformatf("report storm over four slices: %0d records out of round-robin turn", out_of_turn));
        for (int s = 0; s < 4; s++) begin
          reg_read(SLICE_BASE + 12'h100 * s + RECORD_MADE, value);
          if (value != 3 * count / 4) fail($sformatf("report storm: slice %0d RECORD_MADE %0d, expected %0d", s, value, 3 * count / 4));
          reg_read(SLICE_BASE + 12'h100 * s + RECORD_DROPPED, value);
          if (value != left[s]) fail($sformatf("report storm: slice %0d RECORD_DROPPED %0d, expected %0d", s, value, left[s]));
          if (records_by_slice[s] != 3 * count / 4 - left[s]) fail($sformatf("report storm: slice %0d records seen do not add up", s));
        end
      end
      check_log("report storm over four slices");
      check_counts("report storm over four slices");

      // Each slice alone: state and data records together fill its FIFO, then data records alone follow.
      // The FIFO then frees a place every cycle, so no data record made after the last state record
      // may be dropped.
      for (int s = 0; s < 4; s++) begin
        longint last_state;
        clear_counters();
        for (int i = 0; i < 160; i++) begin
          if (i < 40) begin
            line = slice_line(s, 40 + i);
            m = inject(1'b0, EVICT, i % 8, $urandom, $urandom, $urandom, $urandom, line, -1);
            expect_message_record(ILLEGAL_REQUEST, m, line, 0, 1'b1);
            line = slice_line(s, 100 + i);
            m = inject(1'b1, COMP, (i + 5) % 8, $urandom, $urandom, GRANT_S, 1, line, -1);
            expect_message_record(NO_ENTRY, m, line, 0, 1'b1);
          end
          tag = build_tag(5 + i % 3, i & 1, i % 8, i / 128, slice_line(s, 128 + i % 128), window_base);
          send_beat(tag, {8{$urandom}});
          beats_handled[s]++;
          stamp_check = 1'b1;
          expect_data_record(UNEXPECTED_DATA, tag, 0, 0, 0, 1'b1, -1);
          stamp_check = 1'b0;
        end
        drain(4000);
        last_state = -1;
        foreach (records_taken[i]) if (records_taken[i][3:0] < 10 && longint'(records_taken[i][127:96]) > last_state)
          last_state = records_taken[i][127:96];
        dropped = 0;
        foreach (expected_records[i]) begin
          if (!expected_records[i].stamp_data) fail($sformatf("storm in slice %0d: a state record was dropped", s));
          else if (beat_launch[expected_records[i].stamp_tag] + stamp_offset[1] > last_state)
            fail($sformatf("storm in slice %0d: data record made after the last state record was dropped", s));
          dropped++;
        end
        expected_records.delete();
        $display("storm in slice %0d: %0d records on rpt_*, %0d dropped", s, records_seen, dropped);
        reg_read(SLICE_BASE + 12'h100 * s + RECORD_DROPPED, value);
        if (value != dropped) fail($sformatf("storm in slice %0d: RECORD_DROPPED %0d, expected %0d", s, value, dropped));
        if (records_seen + dropped != 240) fail($sformatf("storm in slice %0d: records do not add up", s));
      end
    endtask

    task automatic background_traffic(int lines[$]);
      int line;
      while (!traffic_stop) begin
        @(posedge clk_core);
        if (traffic_stop) break;
        if (ch0_queue.size() < 3 && open_total() < 12 && $urandom_range(1) == 0) void'(random_request(lines, 1'b0));
        if (ch1_queue.size() < 3) begin
          line = lines[$urandom_range(lines.size() - 1)];
          if (line_has_work(line)) void'(home_step(line, 1'b0));
        end
      end
      traffic_running = 1'b0;
    endtask

    // The running flag is set here rather than in the forked task, where Verilator loses the write
    task automatic start_traffic(int lines[$]);
      traffic_running = 1'b1;
      fork
        background_traffic(lines);
      join_none
    endtask

    task automatic stop_traffic();
      traffic_stop = 1'b1;
      while (traffic_running) @(posedge clk_core);
      traffic_stop = 1'b0;
    endtask

    // Core reset: the link and every table go, so the model starts again
    task automatic core_reset_begin();
      rst_core_n_set = 1'b0;
      -> drive_pins;
      #0.01;
      if (tr_ready !== 1'b0) fail("tr_ready did not fall with rst_core_n");
      sender_on = 1'b0;
      clear_sender();
      reset_model();
      checker_active = 1'b0;
      expected_records.delete();
      stamp_offset_known = '{1'b0, 1'b0};
    endtask

    task automatic core_reset_end();
      rst_core_n_set = 1'b1;
      -> drive_pins;
      sender_on = 1'b1;
    endtask

    // After a core reset the first access falls into initialization; then the link and registers come back
    task automatic after_core_reset(string where);
      bit error;
      logic [31:0] value;
      int polls;
      reg_access(1'b0, ID, 0, value, error);
      if (!error) fail($sformatf("%s: access right after rst_core_n was served", where));
      // Writes while the slices initialize end with reg_error and must not be performed; each goes to
      // another slice, so one performed by mistake is still there after the first served write
      polls = 0;
      do begin
        reg_access(1'b1, SLICE_BASE + 12'h100 * (polls % 4) + SLICE_AGE_LIMIT, 32'h10 + polls, value, error);
        polls++;
      end while (error && polls < 20);
      if (error) fail($sformatf("%s: register port did not come back", where));
      if (!tr_ready) fail($sformatf("%s: register port served before tr_ready", where));
      for (int s = 0; s < 4; s++) begin
        reg_read(SLICE_BASE + 12'h100 * s + SLICE_AGE_LIMIT, value);
        if (s == (polls - 1) % 4) begin
          if (value != 32'h10 + polls - 1) fail($sformatf("%s: served write to slice %0d not performed", where, s));
          reg_write_ok(SLICE_BASE + 12'h100 * s + SLICE_AGE_LIMIT, 32'h40);
        end else if (value != 32'h40) begin
          fail($sformatf("%s: slice %0d SLICE_AGE_LIMIT %h, written by an access that ended with reg_error", where, s, value));
        end
      end
      reg_expect(ID, ID_VALUE, '1, {where, ": ID after rst_core_n"});
      reg_expect(WINDOW_BASE, 0, '1, {where, ": WINDOW_BASE after rst_core_n"});
      reg_expect(CONTROL, 0, '1, {where, ": CONTROL after rst_core_n"});
      reg_expect(AGE_LIMIT, 32'h40, 32'hFF, {where, ": AGE_LIMIT after rst_core_n"});
      reg_expect(STATUS, 32'h9, 32'hF, {where, ": STATUS after rst_core_n"});
      reg_expect(RECORD_COUNT, 0, '1, {where, ": RECORD_COUNT after rst_core_n"});
      clear_record_tracking();
    endtask

    task automatic test_resets();
      int lines[$];
      int length;
      bit error;
      bit acked_before;
      bit wrote;
      logic [31:0] value;
      int drops;
      for (int s = 0; s < 4; s++) for (int n = 0; n < 2; n++) lines.push_back(slice_line(s, 80 + n));
      reg_read(ID, value);
      length = reg_latency;
      $display("register access: reg_ack %0d clk_reg cycles after reg_req", length);

      // Core reset alone in mid-traffic, then an access and a message in the first cycle after it
      enable_checker(random_base());
      start_traffic(lines);
      core_cycles(300);
      stop_traffic();
      #(0.37 * period_ns);
      core_reset_begin();
      #(8 * period_ns - 0.02);
      for (int i = 0; i < 4; i++) void'(inject(1'b0, RD_SHARED, i, 0, i, 0, 0, lines[i], -1));
      for (int i = 0; i < 4; i++) void'(inject(1'b1, COMP, i, 0, i, 1, 1, lines[i], -1));
      send_beat(build_tag(READ_DATA, 0, 1, 2, lines[0], window_base), '0);
      core_reset_end();
      after_core_reset("rst_core_n in mid-traffic");
      wait_link(2000);
      drain(2000);
      if (ready_cycle < 0) fail("link did not come up");
      enable_checker(random_base());
      start_traffic(lines);
      core_cycles(400);
      stop_traffic();
      for (int round = 0; round < 20 && open_total() > 0; round++) begin
        foreach (lines[i]) complete_line(lines[i]);
        core_cycles(20);
      end
      settle("after rst_core_n");
      if (records_seen != 0) fail("traffic after rst_core_n made records");
      check_tables("after rst_core_n");

      // Core reset at each cycle of a register transfer
      disable_checker();
      for (int k = 0; k <= length + 1; k++) begin
        value = 0;
        acked_before = 1'b0;
        wrote = (k % 2) == 0;
        fork
          reg_access(wrote, wrote ? WINDOW_BASE : ID, 32'hABCD_0000 + k, value, error);
          begin
            @(posedge clk_reg);
            repeat (k) @(posedge clk_reg);
            #(1.1 + 0.13 * k);
            acked_before = reg_ack;
            core_reset_begin();
            #(8 * period_ns);
            core_reset_end();
          end
        join
        if (!acked_before && k < length - 2 && !error)
          fail($sformatf("access cut by rst_core_n at clk_reg cycle %0d ended without reg_error", k));
        if (!error && !wrote && value != ID_VALUE)
          fail($sformatf("read cut by rst_core_n at clk_reg cycle %0d returned %h without reg_error", k, value));
        after_core_reset($sformatf("rst_core_n at clk_reg cycle %0d", k));
      end

      // Register reset alone, at each cycle of a transfer, while traffic runs
      enable_checker(random_base());
      start_traffic(lines);
      drops = link_drops;
      for (int k = 0; k <= length + 1; k++) begin
        reg_checks_on = 1'b0;
        @(posedge clk_reg);
        reg_req_set = 1'b1;
        -> drive_pins;
        reg_write_set = k % 2;
        -> drive_pins;
        reg_addr_set = (k % 2) ? 10'((SLICE_BASE + 12'h100 * (k % 4) + SLICE_AGE_LIMIT) >> 2) : 10'(ID >> 2);
        -> drive_pins;
        reg_wdata_set = 32'h40;
        -> drive_pins;
        repeat (k) @(posedge clk_reg);
        #(0.9 + 0.17 * k);
        rst_reg_n_set = 1'b0;
        -> drive_pins;
        reg_req_set = 1'b0;
        -> drive_pins;
        for (int e = 0; e < 4; e++) begin
          @(posedge clk_reg);
          #0.2;
          if (reg_ack !== 1'b0 || reg_error !== 1'b0) fail($sformatf("reg_ack or reg_error high in rst_reg_n (cut at cycle %0d)", k));
        end
        #(0.4);
        rst_reg_n_set = 1'b1;
        -> drive_pins;
        reg_checks_on = 1'b1;
        reg_access(1'b0, ID, 0, value, error);
        if (error || value != ID_VALUE) fail($sformatf("first access after rst_reg_n (cut at cycle %0d) not served", k));
        reg_expect(CONTROL, 1, '1, "CONTROL after rst_reg_n");
        if (!tr_ready) fail("tr_ready fell in rst_reg_n");
      end
      core_cycles(200);
      stop_traffic();
      for (int round = 0; round < 20 && open_total() > 0; round++) begin
        foreach (lines[i]) complete_line(lines[i]);
        core_cycles(20);
      end
      settle("rst_reg_n in mid-traffic");
      if (link_drops != drops) fail("the trace link went down in rst_reg_n");
      if (records_seen != 0) fail("traffic across rst_reg_n made records");
      check_tables("after rst_reg_n");

      // Both resets together at each cycle of a transfer, at their minimum lengths
      for (int k = 0; k <= length + 1; k++) begin
        reg_checks_on = 1'b0;
        if (k == 2) begin
          enable_checker(random_base());
          start_traffic(lines);
          core_cycles(100);
        end
        @(posedge clk_reg);
        reg_req_set = 1'b1;
        -> drive_pins;
        reg_write_set = 1'b1;
        -> drive_pins;
        reg_addr_set = 10'(WINDOW_BASE >> 2);
        -> drive_pins;
        reg_wdata_set = 32'h5555_0000 + k;
        -> drive_pins;
        repeat (k) @(posedge clk_reg);
        #(0.7 + 0.19 * k);
        if (traffic_running) stop_traffic();
        core_reset_begin();
        rst_reg_n_set = 1'b0;
        -> drive_pins;
        reg_req_set = 1'b0;
        -> drive_pins;
        fork
          begin
            #(8 * period_ns);
            core_reset_end();
          end
          begin
            for (int e = 0; e < 4; e++) begin
              @(posedge clk_reg);
              #0.2;
              if (reg_ack !== 1'b0 || reg_error !== 1'b0) fail($sformatf("reg_ack or reg_error high in both resets (cycle %0d)", k));
            end
            #(0.3);
            rst_reg_n_set = 1'b1;
            -> drive_pins;
          end
        join
        reg_checks_on = 1'b1;
        after_core_reset($sformatf("both resets at clk_reg cycle %0d", k));
      end

      // Legal traffic once more after all of it
      wait_link(2000);
      enable_checker(random_base());
      random_traffic(lines, 60, 20000);
      settle("resets");
      if (records_seen != 0) fail("traffic after the resets made records");
      check_tables("resets");

      core_reset_seen_by_port();
    endtask

    // The port sees rst_core_n through one clk_reg flop, so a reset asserted before edge 0 refuses
    // the access on edge 1, one between edges 0 and 1 on edge 2, and one while the port waits for the
    // core on the second edge after it. Each initialization keeps the core busy past edge 3.
    task automatic core_reset_seen_by_port();
      real lead;
      disable_checker();
      for (int i = 0; i < 2; i++) begin
        lead = (i == 0) ? 0.1 : 2.5;
        access_cut_at(1'b0, ID, 0, -2, lead, 1);
        access_cut_at(1'b1, WINDOW_BASE, 32'h1357_0000 + i, 0, lead, 1);
        access_cut_at(1'b0, ID, 0, 0, lead, 1);
        access_cut_at(1'b1, WINDOW_BASE, 32'h2468_0000 + i, 1, lead, 2);
        access_cut_at(1'b0, ID, 0, 1, lead, 2);
        access_cut_at(1'b1, CONTROL, 32'h1, 2, lead, 3);
        access_cut_at(1'b1, CONTROL, 32'h1, 3, lead, 4);
        access_cut_at(1'b1, SLICE_BASE + 12'h300 + SLICE_CONTROL, 32'h1, 3, lead, 4);
      end
    endtask

    // One access with rst_core_n asserted lead ns before clk_reg edge assert_edge, counting from edge 0,
    // the first edge that samples reg_req high. The access must end with reg_error on edge ack_edge.
    task automatic access_cut_at(input bit write, input logic [11:0] address, input logic [31:0] wdata, input int assert_edge,
                                 input real lead, input int ack_edge);
      string where;
      int acked_on;
      int waited;
      bit error;
      logic [31:0] rdata;
      where = $sformatf("%s of %h with rst_core_n %.1f ns before clk_reg edge %0d", write ? "write" : "read", address, lead, assert_edge);
      reg_answer_expected = 0;
      acked_on = -1;
      error = 1'b0;
      rdata = '0;

      // clk_reg period 5 ns
      @(posedge clk_reg);
      if (assert_edge < 0) begin
        #(5.0 - lead);
        core_reset_begin();
        repeat (-assert_edge) @(posedge clk_reg);
      end

      // Edge -1
      reg_req_set = 1'b1;
      -> drive_pins;
      reg_write_set = write;
      -> drive_pins;
      reg_addr_set = address[11:2];
      -> drive_pins;
      reg_wdata_set = wdata;
      -> drive_pins;
      fork
        begin
          if (assert_edge >= 0) begin
            repeat (assert_edge) @(posedge clk_reg);
            #(5.0 - lead);
            core_reset_begin();
          end
          #(10 * period_ns);
          core_reset_end();
        end
        begin
          for (int e = 0; e < 10 && acked_on < 0; e++) begin
            @(posedge clk_reg);
            #0.2;
            if (reg_ack) begin
              acked_on = e;
              error = reg_error;
              rdata = reg_rdata;
            end else if (reg_error) begin
              fail($sformatf("%s: reg_error without reg_ack on edge %0d", where, e));
            end
          end
        end
      join

      reg_req_set = 1'b0;
      -> drive_pins;
      waited = 0;
      do begin
        @(posedge clk_reg);
        #0.2;
        waited++;
      end while (reg_ack && waited < 20);
      if (reg_ack) fail($sformatf("%s: reg_ack stays high", where));
      $display("%s: reg_ack on edge %0d, reg_error %0d, reg_rdata %h", where, acked_on, error, rdata);
      if (acked_on != ack_edge) fail($sformatf("%s: reg_ack on edge %0d, expected edge %0d", where, acked_on, ack_edge));
      if (acked_on >= 0 && !error) fail($sformatf("%s: ended without reg_error", where));
      if (acked_on >= 0 && rdata != 0) fail($sformatf("%s: reg_rdata %h with reg_error", where, rdata));
      reg_write_set = $urandom;
      -> drive_pins;
      reg_addr_set = $urandom;
      -> drive_pins;
      reg_wdata_set = $urandom;
      -> drive_pins;
      after_core_reset(where);
    endtask

    task automatic test_leaks();
      int lines[$];
      int agents[$];
      int requests[$];
      int line;
      int agent;
      int group;
      int limit;
      longint opened;
      logic [31:0] value;
      logic [127:0] m;
      enable_checker(random_base());
      disable_checker();
      limit = 2;
      reg_write_ok(AGE_LIMIT, limit);
      for (int s = 0; s < 4; s++) reg_expect(SLICE_BASE + 12'h100 * s + SLICE_AGE_LIMIT, limit, 32'hFF, "SLICE_AGE_LIMIT after AGE_LIMIT");
      enable_checker(window_base);
      reg_expect(AGE_LIMIT, limit, 32'hFF, "AGE_LIMIT after enable");
      clear_counters();
      for (int g = 0; g < 64; g++) begin
        group_seen[g] = 0;
        group_cycle[g] = -1;
      end

      // Completions outside the window, and completions with a wrong transaction number
      group = 0;
      for (int n = 0; n < 9; n++) begin
        line = slice_line(n % 4, 90 + n);
        agent = (n * 3) % 8;
        lines.push_back(line);
        agents.push_back(agent);
        requests.push_back(issue_request(line, agent, RD_SHARED));
        expect_age_record(line, agent, txn_number[line][agent], group);
        expected_records[expected_records.size() - 1].droppable = 1'b0;
        group++;
      end
      drain(2000);
      opened = cycle;
      for (int n = 0; n < 6; n++) begin
        m = build_message(COMP, agents[n], $urandom, txn_number[lines[n]][agents[n]], GRANT_S, 1, lines[n], window_base ^ (32'h1 << n));
        void'(send_message(1'b1, m, -1, requests[n]));
        messages_discarded++;
      end
      for (int n = 6; n < 9; n++) begin
        m = inject(1'b1, COMP, agents[n], $urandom, txn_number[lines[n]][agents[n]] ^ 6'h21, GRANT_S, 1, lines[n], requests[n]);
        expect_message_record(NO_ENTRY, m, lines[n], 0, 1'b1);
      end

      // Unexpected channel 0 opcodes and illegal requests, far more than a table holds
      for (int n = 0; n < 3 * PENDING_DEPTH; n++) begin
        line = slice_line(2, 100 + n % 16);
        m = inject(1'b0, (n % 3 == 0) ? 0 : (n % 3 == 1) ? 6 + n % 2 : 8 + n % 4, n % 8, $urandom, $urandom, $urandom, $urandom, line, -1);
        expect_message_record(UNEXPECTED_MESSAGE, m, line, -1, 1'b1);
        m = inject(1'b0, UPGRADE, n % 8, $urandom, $urandom, $urandom, $urandom, line, -1);
        expect_message_record(ILLEGAL_REQUEST, m, line, 0, 1'b1);
      end
      drain(4000);

      // Age-out of every leaked entry
      for (int waited = 0; waited < 2000 && expected_records.size() > 0; waited += 50) core_cycles(50);
      expect_no_pending_records("age-out");
      for (int n = 0; n < 9; n++) begin
        if (group_cycle[n] >= 0 && (group_cycle[n] - opened < (limit - 1) * 256 || group_cycle[n] - opened > (limit + 1) * 256 + 100))
          fail($sformatf("entry %0d aged out %0d cycles after it opened, limit %0d x 256", n, group_cycle[n] - opened, limit));
        close_transaction(lines[n], agents[n]);
      end
      check_tables("after age-out");
      check_counts("after age-out");

      // The lines work again
      random_traffic(lines, 60, 20000);
      settle("after leaks");
      check_tables("after leaks");

      // Completions that meet the age limit: each entry ends either completed or aged out
      // with its completion then finding no entry, never both and never neither
      lines.delete();
      agents.delete();
      requests.delete();
      for (int n = 0; n < 12; n++) begin
        line = slice_line(n % 4, 120 + n);
        lines.push_back(line);
        agents.push_back(n % 8);
        requests.push_back(issue_request(line, n % 8, RD_SHARED));
      end
      drain(2000);
      opened = cycle;
      for (int n = 0; n < 12; n++) begin
        group_seen[20 + n] = 0;
        expect_age_record(lines[n], agents[n], txn_number[lines[n]][agents[n]], 20 + n);
      end
      for (int n = 0; n < 12; n++) begin
        while (cycle - opened < (limit - 1) * 256 + 40 * n) @(posedge clk_core);
        m = build_message(COMP, agents[n], $urandom, txn_number[lines[n]][agents[n]], GRANT_S, 1, lines[n], window_base);
        void'(send_message(1'b1, m, lines[n], requests[n]));
        count_message(lines[n]);
        begin
          logic [127:0] value128;
          logic [127:0] mask128;
          value128 = '0;
          mask128 = '0;
          value128[3:0] = NO_ENTRY;
          value128[15:4] = {lines[n][9:0], 2'(slice_of(lines[n]))};
          value128[18:16] = agents[n];
          value128[27:22] = txn_number[lines[n]][agents[n]];
          value128[31:28] = COMP;
          mask128[31:0] = 32'hFFC7_FFFF;
          expect_record(value128, mask128, 1'b1, 20 + n);
        end
        send_line_data(READ_DATA, agents[n], txn_number[lines[n]][agents[n]], lines[n], home_memory[lines[n]]);
        close_transaction(lines[n], agents[n]);
      end
      drain(3000);
      core_cycles(3 * 256);
      for (int n = 0; n < 12; n++) begin
        if (group_seen[20 + n] == 1) fail($sformatf("entry %0d: completion and age limit gave one record", n));
        if (group_seen[20 + n] == 2) $display("entry %0d aged out before its completion", n);
        if (group_seen[20 + n] == 0) begin
          home_state[lines[n]] = STATE_S;
          home_sharers[lines[n]][agents[n]] = 1'b1;
        end
      end
      expected_records.delete();
      check_tables("completion against the age limit");

      // Every table place of every slice ages out, with lines, agents and transactions that set and
      // clear each bit of the stored fields
      for (int round = 0; round < 3; round++) begin
        for (int s = 0; s < 4; s++) age_every_place(s, round, limit);
      end
      for (int round = 0; round < 2; round++) begin
        for (int s = 0; s < 4; s++) age_snooped_places(s, round, limit);
      end
      check_tables("after every place aged out");
      check_counts("after every place aged out");

      // Age-outs in the middle of traffic, in every slice
      disable_checker();
      limit = 4;
      reg_write_ok(AGE_LIMIT, limit);
      enable_checker(window_base);
      clear_counters();
      age_under_traffic(limit);
      age_under_full_load(limit);
      age_limit_in_force();
      age_long_limit(8'h81);
      age_held_at_top();
    endtask

    // Entries left open for the age limit, one record group each
    int aged_lines[$];
    int aged_agents[$];
    int aged_requests[$];

    function automatic void open_aged_entry(int line, int agent, int group);
      group_seen[group] = 0;
      group_cycle[group] = -1;
      expect_age_record(line, agent, agent_txn_next[agent], group);
      expected_records[expected_records.size() - 1].droppable = 1'b0;
      aged_lines.push_back(line);
      aged_agents.push_back(agent);
      aged_requests.push_back(issue_request(line, agent, RD_SHARED));
    endfunction

    task automatic wait_aged(int count, int limit);
      int waited;
      bit all_seen;
      waited = 0;
      do begin
        core_cycles(8);
        waited += 8;
        all_seen = 1'b1;
        for (int k = 0; k < count; k++) if (group_seen[k] == 0) all_seen = 1'b0;
      end while (!all_seen && waited < limit);
    endtask

    function automatic longint last_aged_request();
      longint sent;
      sent = -1;
      foreach (aged_requests[k]) if (observed_sent[aged_requests[k]] > sent) sent = observed_sent[aged_requests[k]];
      return sent;
    endfunction

    // Ends a case: closes the entries in the model and drops the records that did not come
    function automatic void close_aged_entries();
      foreach (aged_lines[k]) close_transaction(aged_lines[k], aged_agents[k]);
      aged_lines.delete();
      aged_agents.delete();
      aged_requests.delete();
      expected_records.delete();
    endfunction

    // The age limit in force applies to entries that are already open, so a limit written later
    // retires the entries that are older than it and holds back the younger ones
    task automatic age_limit_in_force();
      longint opened;
      longint write_start [4];
      longint write_end [4];
      longint sent;
      longint earliest;
      longint latest;
      int limits [4];
      int missing;
      int outside;
      int slice;
      int age;

      // Ageing off or at 3 when the entries open, then SLICE_AGE_LIMIT 1 in every slice
      for (int round = 0; round < 2; round++) begin
        disable_checker();
        reg_write_ok(AGE_LIMIT, round == 0 ? 0 : 3);
        enable_checker(window_base);
        clear_counters();
        for (int k = 0; k < 8; k++) open_aged_entry(slice_line(k % 4, 130 + k), k, k);
        drain(2000);
        opened = last_aged_request();
        while (cycle < opened + $urandom_range(300, round == 0 ? 500 : 400)) @(posedge clk_core);
        for (int s = 0; s < 4; s++) begin
          write_start[s] = cycle;
          reg_write_ok(SLICE_BASE + 12'h100 * s + SLICE_AGE_LIMIT, 1);
          write_end[s] = cycle;
        end
        wait_aged(8, 400);
        missing = 0;
        outside = 0;
        earliest = -1;
        latest = -1;
        for (int k = 0; k < 8; k++) begin
          slice = k % 4;
          if (group_seen[k] == 1) begin
            if (earliest < 0 || group_cycle[k] - write_start[slice] < earliest) earliest = group_cycle[k] - write_start[slice];
            if (group_cycle[k] - write_start[slice] > latest) latest = group_cycle[k] - write_start[slice];
          end
          if (group_seen[k] != 1) begin
            missing++;
          end else if (group_cycle[k] < write_start[slice] || group_cycle[k] > write_end[slice] + 40) begin
            outside++;
            $display("entry %0d retired %0d cycles after its request; its slice's limit was written from %0d to %0d cycles after it",
                     k, group_cycle[k] - observed_sent[aged_requests[k]], write_start[slice] - observed_sent[aged_requests[k]],
                     write_end[slice] - observed_sent[aged_requests[k]]);
          end
        end
        if (earliest >= 0)
          $display("AGE_LIMIT %0d, then SLICE_AGE_LIMIT 1 over entries at least %0d cycles old: retired %0d to %0d cycles after their slice's write began",
                   round == 0 ? 0 : 3, write_start[0] - opened, earliest, latest);
        if (missing + outside > 0)
          fail($sformatf("AGE_LIMIT %0d, then SLICE_AGE_LIMIT 1 over older entries: %0d of 8 entries not retired, %0d not retired right after the write",
                         round == 0 ? 0 : 3, missing, outside));
        close_aged_entries();
        check_tables($sformatf("SLICE_AGE_LIMIT 1 over older entries, round %0d", round));
      end

      // Entries open while disabled age out under the limit written then
      disable_checker();
      reg_write_ok(AGE_LIMIT, 0);
      enable_checker(window_base);
      clear_counters();
      for (int k = 0; k < 6; k++) open_aged_entry(slice_line(k % 4, 150 + k), 7 - k, k);
      drain(2000);
      disable_checker();
      write_start[0] = cycle;
      reg_write_ok(AGE_LIMIT, 1);
      write_end[0] = cycle;
      wait_aged(6, 600);
      missing = 0;
      outside = 0;
      for (int k = 0; k < 6; k++) begin
        sent = observed_sent[aged_requests[k]];
        earliest = sent + 256 > write_start[0] ? sent + 256 : write_start[0];
        latest = (sent + 256 > write_end[0] ? sent + 256 : write_end[0]) + 40;
        if (group_seen[k] == 1)
          $display("entry %0d opened before the disable retired %0d cycles after its request; AGE_LIMIT 1 was written from %0d to %0d cycles after it",
                   k, group_cycle[k] - sent, write_start[0] - sent, write_end[0] - sent);
        if (group_seen[k] != 1) begin
          missing++;
        end else if (group_cycle[k] < earliest || group_cycle[k] > latest) begin
          outside++;
        end
      end
      if (missing + outside > 0)
        fail($sformatf("AGE_LIMIT 1 written while disabled: %0d of 6 open entries not retired, %0d retired at the wrong time", missing, outside));
      close_aged_entries();

      // A longer limit written to each slice 60 to 120 cycles after its entries opened
      reg_write_ok(AGE_LIMIT, 1);
      enable_checker(window_base);
      clear_counters();
      for (int s = 0; s < 4; s++) begin
        limits[s] = 2 + s % 3;
        for (int n = 0; n < 2; n++) open_aged_entry(slice_line(s, 170 + n), 2 * s + n, 2 * s + n);
        wait_traced(aged_lines[2 * s + 1], aged_agents[2 * s + 1]);
        sent = observed_sent[aged_requests[2 * s]];
        while (cycle < sent + $urandom_range(60, 120)) @(posedge clk_core);
        reg_write_ok(SLICE_BASE + 12'h100 * s + SLICE_AGE_LIMIT, limits[s]);
        if (cycle > sent + 230) fail($sformatf("bench: SLICE_AGE_LIMIT of slice %0d written %0d cycles after its entries opened", s, cycle - sent));
      end
      wait_aged(8, 5 * 256);
      missing = 0;
      outside = 0;
      for (int k = 0; k < 8; k++) begin
        slice = k / 2;
        age = int'(group_cycle[k] - observed_sent[aged_requests[k]]);
        if (group_seen[k] == 1)
          $display("entry %0d in slice %0d retired %0d cycles after its request, limit %0d x 256 written after it opened", k, slice,
                   age, limits[slice]);
        if (group_seen[k] != 1) begin
          missing++;
        end else if (age < limits[slice] * 256 || age > limits[slice] * 256 + 40) begin
          outside++;
        end
      end
      if (missing + outside > 0)
        fail($sformatf("SLICE_AGE_LIMIT raised from 1 over younger entries: %0d of 8 entries not retired, %0d retired outside the new limit",
                       missing, outside));
      close_aged_entries();
      check_tables("age limit in force");
      check_counts("age limit in force");
    endtask

    // A limit above 128 needs the top bit of each entry's age. Every slice holds 20 entries at once,
    // as many as the channel 0 throttle lets all four slices hold, so that the wait is paid once.
    task automatic age_long_limit(int limit);
      localparam int HELD = 20;
      int line;
      int agent;
      int age;
      int missing;
      int outside;
      int youngest;
      int oldest;
      disable_checker();
      reg_write_ok(AGE_LIMIT, limit);
      for (int s = 0; s < 4; s++) reg_expect(SLICE_BASE + 12'h100 * s + SLICE_AGE_LIMIT, limit, 32'hFF, "SLICE_AGE_LIMIT after AGE_LIMIT");
      enable_checker(window_base);
      clear_counters();

      // Slices in turn, so that none runs ahead of the throttle
      for (int n = 0; n < HELD; n++) begin
        for (int s = 0; s < 4; s++) begin
          line = slice_line(s, (29 * n + 7 * s + 19) % 256);
          agent = (n + 3 * s) % 8;
          for (int tries = 0; tries < 8 && !(request_is_legal(line, agent, RD_SHARED) && agent_may_request(line, agent)); tries++)
            agent = (agent + 1) % 8;
          open_aged_entry(line, agent, 4 * n + s);
        end
      end
      foreach (aged_lines[k]) wait_traced(aged_lines[k], aged_agents[k]);
      core_cycles(20);
      check_tables($sformatf("%0d entries open in every slice, AGE_LIMIT %0d", HELD, limit));

      wait_aged(4 * HELD, limit * 256 + 400);
      missing = 0;
      outside = 0;
      youngest = -1;
      oldest = -1;
      for (int k = 0; k < 4 * HELD; k++) begin
        age = int'(group_cycle[k] - observed_sent[aged_requests[k]]);
        if (group_seen[k] != 1) begin
          missing++;
          $display("slice %0d place %0d: no NO_COMPLETION record %0d cycles after it, AGE_LIMIT %0d",
                   k % 4, k / 4, cycle - observed_sent[aged_requests[k]], limit);
        end else begin
          if (youngest < 0 || age < youngest) youngest = age;
          if (age > oldest) oldest = age;
          if (age < limit * 256 || age > limit * 256 + 40) begin
            outside++;
            $display("slice %0d place %0d aged out %0d cycles after its request, AGE_LIMIT %0d x 256", k % 4, k / 4, age, limit);
          end
        end
      end
      $display("AGE_LIMIT %0d with %0d entries open in every slice: aged out %0d to %0d cycles after their requests",
               limit, HELD, youngest, oldest);
      if (missing + outside > 0)
        fail($sformatf("AGE_LIMIT %0d: %0d of %0d entries not retired, %0d retired outside %0d to %0d cycles", limit, missing,
                       4 * HELD, outside, limit * 256, limit * 256 + 40));
      close_aged_entries();
      check_tables($sformatf("AGE_LIMIT %0d", limit));
      check_counts($sformatf("AGE_LIMIT %0d", limit));
    endtask

    // An entry's age holds at 255 rather than wrapping, so entries left open with ageing off for more
    // than 256 x 256 cycles are all retired at once when SLICE_AGE_LIMIT 255 is written over them.
    task automatic age_held_at_top();
      localparam int HELD = 20;
      localparam int OPEN_CYCLES = 70000;
      longint write_start [4];
      longint write_end [4];
      longint opened;
      int line;
      int agent;
      int slice;
      int missing;
      int outside;
      int earliest;
      int latest;
      disable_checker();
      reg_write_ok(AGE_LIMIT, 0);
      for (int s = 0; s < 4; s++) reg_expect(SLICE_BASE + 12'h100 * s + SLICE_AGE_LIMIT, 0, 32'hFF, "SLICE_AGE_LIMIT after AGE_LIMIT 0");
      enable_checker(window_base);
      clear_counters();

      for (int n = 0; n < HELD; n++) begin
        for (int s = 0; s < 4; s++) begin
          line = slice_line(s, (37 * n + 11 * s + 5) % 256);
          agent = (n + 5 * s) % 8;
          for (int tries = 0; tries < 8 && !(request_is_legal(line, agent, RD_SHARED) && agent_may_request(line, agent)); tries++)
            agent = (agent + 1) % 8;
          open_aged_entry(line, agent, 4 * n + s);
        end
      end
      foreach (aged_lines[k]) wait_traced(aged_lines[k], aged_agents[k]);
      core_cycles(20);
      check_tables($sformatf("%0d entries open in every slice, ageing off", HELD));

      // Past 256 x 256 cycles, where an age that wrapped would be small again
      opened = last_aged_request();
      while (cycle < opened + OPEN_CYCLES) @(posedge clk_core);
      for (int k = 0; k < 4 * HELD; k++)
        if (group_seen[k] != 0) fail($sformatf("slice %0d place %0d retired with ageing off", k % 4, k / 4));
      for (int s = 0; s < 4; s++) begin
        write_start[s] = cycle;
        reg_write_ok(SLICE_BASE + 12'h100 * s + SLICE_AGE_LIMIT, 8'hFF);
        write_end[s] = cycle;
      end
      wait_aged(4 * HELD, 400);

      missing = 0;
      outside = 0;
      earliest = -1;
      latest = -1;
      for (int k = 0; k < 4 * HELD; k++) begin
        slice = k % 4;
        if (group_seen[k] != 1) begin
          missing++;
          $display("slice %0d place %0d: no NO_COMPLETION record after SLICE_AGE_LIMIT 255, open %0d cycles",
                   slice, k / 4, cycle - observed_sent[aged_requests[k]]);
        end else begin
          if (earliest < 0 || group_cycle[k] - write_start[slice] < earliest) earliest = int'(group_cycle[k] - write_start[slice]);
          if (group_cycle[k] - write_start[slice] > latest) latest = int'(group_cycle[k] - write_start[slice]);
          if (group_cycle[k] < write_start[slice] || group_cycle[k] > write_end[slice] + 40) begin
            outside++;
            $display("slice %0d place %0d retired %0d cycles after its slice's write of SLICE_AGE_LIMIT 255 began", slice, k / 4,
                     group_cycle[k] - write_start[slice]);
          end
        end
      end
      $display("SLICE_AGE_LIMIT 255 over %0d entries open %0d cycles in every slice: retired %0d to %0d cycles after their slice's write began",
               HELD, write_start[0] - opened, earliest, latest);
      if (missing + outside > 0)
        fail($sformatf("SLICE_AGE_LIMIT 255 over entries open %0d cycles: %0d of %0d entries not retired, %0d not retired right after the write",
                       write_start[0] - opened, missing, 4 * HELD, outside));
      close_aged_entries();
      check_tables("SLICE_AGE_LIMIT 255 over entries past the top age");
      check_counts("SLICE_AGE_LIMIT 255 over entries past the top age");
    endtask

    function automatic void judge_place_ages(int slice, int round, int limit, int place_lines[$], int place_agents[$],
                                             int place_requests[$]);
      int age;
      int ages[$];
      int youngest[$];
      int oldest[$];
      for (int k = 0; k < PENDING_DEPTH; k++) begin
        age = int'(group_cycle[32 + k] - observed_sent[place_requests[k]]);
        ages.push_back(age);
        if (group_seen[32 + k] != 1) begin
          fail($sformatf("slice %0d place %0d (round %0d): no NO_COMPLETION record", slice, k, round));
        end else if (age < limit * 256 || age > limit * 256 + 40) begin
          fail($sformatf("slice %0d place %0d (round %0d): aged out %0d cycles after its request, limit %0d x 256",
                         slice, k, round, age, limit));
        end
        close_transaction(place_lines[k], place_agents[k]);
      end
      youngest = ages.min();
      oldest = ages.max();
      $display("slice %0d round %0d: %0d entries aged out %0d to %0d cycles after their requests", slice, round,
               ages.size(), youngest[0], oldest[0]);
      if (round < 3 && youngest[0] != oldest[0]) fail($sformatf("slice %0d round %0d: entries of an idle slice aged out at different ages", slice, round));
    endfunction

    task automatic age_every_place(int slice, int round, int limit);
      int place_lines[$];
      int place_agents[$];
      int place_requests[$];
      int line;
      int agent;
      int opcode;
      int waited;
      bit all_seen;
      logic [5:0] txn;
      for (int k = 0; k < PENDING_DEPTH; k++) begin
        line = slice_line(slice, (37 * k + 11 * slice + 5) % 256);
        txn = 6'((11 * k + 7 * slice + 1) % 64);
        agent = (k + 3 * slice) % 8;
        if (round == 1) begin
          line = line ^ 10'h3FC;
          txn = ~txn;
          agent = 7 - agent;
        end else if (round == 2) begin
          line = line ^ 10'h00F;
          txn = txn ^ 6'h15;
          agent = (agent + 2) % 8;
        end
        if (slice_of(line) != slice) fail("bench: age line left its slice");
        if (home_state[line] == STATE_M && home_owner[line] == agent) opcode = WRITEBACK;
        else if (home_state[line] == STATE_S && home_sharers[line][agent]) opcode = EVICT;
        else opcode = RD_SHARED;
        agent_txn_next[agent] = txn;
        place_lines.push_back(line);
        place_agents.push_back(agent);
        place_requests.push_back(issue_request(line, agent, opcode));
        group_seen[32 + k] = 0;
        group_cycle[32 + k] = -1;
        expect_age_record(line, agent, txn, 32 + k);
        expected_records[expected_records.size() - 1].droppable = 1'b0;
      end
      waited = 0;
      do begin
        core_cycles(16);
        waited += 16;
        all_seen = 1'b1;
        for (int k = 0; k < PENDING_DEPTH; k++) if (group_seen[32 + k] == 0) all_seen = 1'b0;
      end while (!all_seen && waited < limit * 256 + 1000);
      judge_place_ages(slice, round, limit, place_lines, place_agents, place_requests);
      expect_no_pending_records($sformatf("age-out of every place in slice %0d", slice));
    endtask

    // Every place ages out with invalidating snoops outstanding, each agent's bit set in some round
    task automatic age_snooped_places(int slice, int round, int limit);
      int place_lines[$];
      int place_agents[$];
      int place_requests[$];
      int line;
      int agent;
      int waited;
      bit all_seen;
      for (int k = 0; k < PENDING_DEPTH; k++) begin
        line = slice_line(slice, (53 * k + 13 * slice + 3 + 64 * round) % 256);
        agent = (k + 4 * round) % 8;
        if (home_state[line] == STATE_M) burst_request(line, home_owner[line], WRITEBACK);
        if (agent_holds(line, agent)) burst_request(line, agent, EVICT);
        for (int b = 0; b < 8; b++) if (b != agent && !agent_holds(line, b)) burst_request(line, b, RD_SHARED);
        place_lines.push_back(line);
        place_agents.push_back(agent);
      end
      drain(6000);
      for (int k = 0; k < PENDING_DEPTH; k++) begin
        line = place_lines[k];
        agent = place_agents[k];
        group_seen[32 + k] = 0;
        group_cycle[32 + k] = -1;
        expect_age_record(line, agent, agent_txn_next[agent], 32 + k);
        expected_records[expected_records.size() - 1].droppable = 1'b0;
        expected_records[expected_records.size() - 1].value[52:45] = 8'hFF ^ (8'h1 << agent);
        place_requests.push_back(issue_request(line, agent, RD_UNIQUE));
        start_transaction(line, agent);
        for (int t = 0; t < 8; t++) if (txn_to_snoop[line][agent][t]) send_snoop(line, agent, t);
      end
      waited = 0;
      do begin
        core_cycles(16);
        waited += 16;
        all_seen = 1'b1;
        for (int k = 0; k < PENDING_DEPTH; k++) if (group_seen[32 + k] == 0) all_seen = 1'b0;
      end while (!all_seen && waited < limit * 256 + 1000);
      judge_place_ages(slice, round + 3, limit, place_lines, place_agents, place_requests);
      foreach (place_lines[k]) begin
        txn_snoops[place_lines[k]][place_agents[k]] = 0;
        home_snooping[place_lines[k]] = 0;
      end
      expect_no_pending_records($sformatf("age-out with snoops in slice %0d", slice));
    endtask

    task automatic age_under_traffic(int limit);
      int traffic_lines[$];
      int leak_lines[$];
      int leak_agents[$];
      int leak_requests[$];
      int line;
      int agent;
      int age;
      longint start;
      bit all_seen;
      for (int s = 0; s < 4; s++) for (int n = 0; n < 3; n++) traffic_lines.push_back(slice_line(s, 240 + n));
      for (int g = 0; g < 64; g++) begin
        group_seen[g] = 0;
        group_cycle[g] = -1;
      end
      start = cycle;
      all_seen = 1'b0;
      while (!all_seen || open_on(traffic_lines) > 0) begin
        @(posedge clk_core);
        if (leak_lines.size() < 40 && (cycle - start) % 5 == 0 && ch0_queue.size() < 3) begin
          line = slice_line(leak_lines.size() % 4, 200 + leak_lines.size() / 4);
          agent = leak_lines.size() % 8;
          expect_age_record(line, agent, agent_txn_next[agent], leak_lines.size());
          expected_records[expected_records.size() - 1].droppable = 1'b0;
          leak_requests.push_back(issue_request(line, agent, RD_SHARED));
          leak_lines.push_back(line);
          leak_agents.push_back(agent);
        end
        if (ch0_queue.size() < 3 && open_on(traffic_lines) < 16 && cycle - start < limit * 256 + 400 && $urandom_range(3) != 0)
          void'(random_request(traffic_lines, 1'b0));
        if (ch1_queue.size() < 3) begin
          for (int attempt = 0; attempt < 4; attempt++) begin
            line = traffic_lines[$urandom_range(traffic_lines.size() - 1)];
            if (line_has_work(line) && home_step(line, 1'b0)) break;
          end
        end
        all_seen = leak_lines.size() == 40;
        for (int n = 0; n < leak_lines.size(); n++) if (group_seen[n] == 0) all_seen = 1'b0;
        if (cycle - start > limit * 256 + 3000) begin
          fail("age-outs under traffic did not finish");
          break;
        end
      end
      for (int n = 0; n < leak_lines.size(); n++) begin
        age = int'(group_cycle[n] - observed_sent[leak_requests[n]]);
        if (group_seen[n] != 1) fail($sformatf("entry %0d aged out under traffic %0d times", n, group_seen[n]));
        else if (age < limit * 256 || age > limit * 256 + 40)
          fail($sformatf("entry %0d aged out under traffic %0d cycles after its request, limit %0d x 256", n, age, limit));
        close_transaction(leak_lines[n], leak_agents[n]);
      end
      settle("age-outs under traffic");
      check_tables("age-outs under traffic");
      check_counts("age-outs under traffic");
    endtask

    // An entry comes due while slice 0 checks a message in every cycle, so its record needs the
    // queue to give way; the age limit holds as on an idle slice
    task automatic age_under_full_load(int limit);
      int line;
      int agent;
      int opcode;
      int request;
      int age;
      int start_messages;
      longint start;
      longint due;
      completion_order_line.delete();
      completion_order_agent.delete();
      line = slice_line(0, 250);
      agent = 5;
      if (home_state[line] == STATE_M && home_owner[line] == agent) opcode = WRITEBACK;
      else if (home_state[line] == STATE_S && home_sharers[line][agent]) opcode = EVICT;
      else opcode = RD_SHARED;
      group_seen[60] = 0;
      group_cycle[60] = -1;
      expect_age_record(line, agent, agent_txn_next[agent], 60);
      expected_records[expected_records.size() - 1].droppable = 1'b0;
      request = issue_request(line, agent, opcode);
      void'(completion_order_line.pop_back());
      void'(completion_order_agent.pop_back());
      wait_traced(line, agent);
      start = observed_sent[request];
      due = start + limit * 256;

      // Both message channels into slice 0 from before the entry is due until well after it
      while (cycle < due - 100) @(posedge clk_core);
      start_messages = pins_sent[0] + pins_sent[1];
      while (cycle < due + 200) begin
        @(posedge clk_core);
        for (int k = 0; k < 4 && ch0_queue.size() < 3; k++) workload_request(1'b1, 0);
        for (int k = 0; k < 4 && ch1_queue.size() < 3 && completion_order_line.size() > 6; k++) workload_completion();
      end
      $display("full load on slice 0: %0d messages in 300 cycles", pins_sent[0] + pins_sent[1] - start_messages);
      if (pins_sent[0] + pins_sent[1] - start_messages < 300) fail("slice 0 was not loaded in every cycle around the age-out");
      while (completion_order_line.size() > 0) begin
        @(posedge clk_core);
        for (int k = 0; k < 4 && ch1_queue.size() < 3 && completion_order_line.size() > 0; k++) workload_completion();
      end
      settle("age-out under full load");

      age = int'(group_cycle[60] - start);
      if (group_seen[60] != 1) fail($sformatf("entry under full load aged out %0d times", group_seen[60]));
      else if (age < limit * 256 || age > limit * 256 + 40)
        fail($sformatf("entry aged out %0d cycles after its request with slice 0 loaded in every cycle, limit %0d x 256", age, limit));
      close_transaction(line, agent);
      check_tables("age-out under full load");
      check_counts("age-out under full load");
    endtask

    // Sustained workload over the whole window
    task automatic workload_request(bit round_robin, int slice);
      int line;
      int agent;
      int opcode;
      bit want_no_data;
      want_no_data = beat_queue.size() > 24;
      for (int attempt = 0; attempt < 40; attempt++) begin
        line = round_robin ? slice_line(slice, $urandom_range(255)) : $urandom_range(1023);
        agent = $urandom_range(7);
        if (txn_open[line] != 0) continue;
        if (last_channel1_on_line[line] >= 0 && observed_sent[last_channel1_on_line[line]] < 0) continue;
        if (home_state[line] == STATE_M) begin
          if (home_owner[line] != agent) continue;
          opcode = WRITEBACK;
        end else if (home_state[line] == STATE_S && home_sharers[line][agent]) begin
          opcode = (home_sharers[line] == (8'b1 << agent) && $urandom_range(1)) ? UPGRADE : EVICT;
        end else begin
          if (want_no_data && attempt < 30) continue;
          opcode = (home_state[line] == STATE_I && $urandom_range(1)) ? RD_UNIQUE : RD_SHARED;
        end
        if (want_no_data && opcode == WRITEBACK && attempt < 30) continue;
        void'(issue_request(line, agent, opcode));
        return;
      end
    endtask

    task automatic workload_completion();
      int line;
      int agent;
      line = completion_order_line[0];
      agent = completion_order_agent[0];
      if (txn_open[line][agent] && observed_sent[txn_request[line][agent]] < 0) return;
      void'(completion_order_line.pop_front());
      void'(completion_order_agent.pop_front());
      if (!txn_open[line][agent]) return;
      if (snoop_targets(line, agent) != 0) fail("bench: workload transaction needs a snoop");
      start_transaction(line, agent);
      send_completion(line, agent);
    endtask

    task automatic test_workload();
      longint start_cycle;
      int start_messages;
      int start_beats;
      int requests;
      int messages;
      int beats;
      int figure;
      int window_cycles;
      enable_checker(random_base());
      clear_counters();
      window_cycles = 10000;

      // Credit loops with every slice below its rate
      requests = 0;
      loop_figures_clear();
      for (int c = 0; c < 3; c++) begin
        loop_exact[c] = 0;
        loop_late[c] = 0;
      end
      repeat (400) begin
        @(posedge clk_core);
        strict_loop = cycle > 0 && pins_sent[0] > 20;
        for (int k = 0; k < 4 && ch0_queue.size() < 3; k++) begin
          workload_request(1'b1, requests % 4);
          requests++;
        end
        for (int k = 0; k < 4 && ch1_queue.size() < 3 && completion_order_line.size() > 6; k++) workload_completion();
      end
      strict_loop = 1'b0;
      $display("credit loops in cycles of 3: channel 0 %0d, channel 1 %0d", loop_exact[0], loop_exact[1]);
      for (int c = 0; c < 2; c++)
        $display("channel %0d full-rate credit loops by cycles 3 to 15: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", c,
                 loop_histogram[c][3], loop_histogram[c][4], loop_histogram[c][5], loop_histogram[c][6], loop_histogram[c][7],
                 loop_histogram[c][8], loop_histogram[c][9], loop_histogram[c][10], loop_histogram[c][11], loop_histogram[c][12],
                 loop_histogram[c][13], loop_histogram[c][14], loop_histogram[c][15]);
      if (loop_exact[0] < 300 || loop_exact[1] < 300) fail("credit loop phase did not run at full rate");
      loop_report("full-rate");

      // Lines at random over the window, both message channels and the data channel at full rate
      for (int c = 0; c < 3; c++) begin
        loop_exact[c] = 0;
        loop_late[c] = 0;
      end
      for (int c = 0; c < 2; c++) for (int d = 0; d < 16; d++) loop_histogram[c][d] = 0;
      loop_figures_clear();
      start_cycle = cycle;
      start_messages = pins_sent[0] + pins_sent[1];
      start_beats = pins_sent[2];
      while (cycle - start_cycle < window_cycles) begin
        @(posedge clk_core);
        for (int k = 0; k < 4 && ch0_queue.size() < 3; k++) workload_request(1'b0, 0);
        for (int k = 0; k < 4 && ch1_queue.size() < 3 && completion_order_line.size() > 6; k++) workload_completion();
      end
      messages = pins_sent[0] + pins_sent[1] - start_messages;
      beats = pins_sent[2] - start_beats;
      figure = int'((longint'(messages) * 1000) / (cycle - start_cycle));
      $display("workload: %0d messages and %0d beats in %0d cycles; credit loops of 3 cycles: %0d and %0d, longer: %0d and %0d",
               messages, beats, cycle - start_cycle, loop_exact[0], loop_exact[1], loop_late[0], loop_late[1]);
      for (int c = 0; c < 2; c++)
        $display("channel %0d credit loops by cycles 3 to 8: %0d %0d %0d %0d %0d %0d", c, loop_histogram[c][3], loop_histogram[c][4],
                 loop_histogram[c][5], loop_histogram[c][6], loop_histogram[c][7], loop_histogram[c][8]);
      loop_report("random-line");
      $display("FIGURE msgs_per_kcycle %0d", figure);
      $display("FIGURE beats_per_kcycle %0d", int'((longint'(beats) * 1000) / (cycle - start_cycle)));
      if (figure < 1990) fail($sformatf("workload: %0d messages per 1000 cycles, at least 1990 required", figure));

      while (completion_order_line.size() > 0) begin
        @(posedge clk_core);
        for (int k = 0; k < 4 && ch1_queue.size() < 3 && completion_order_line.size() > 0; k++) workload_completion();
      end
      settle("workload");
      if (records_seen != 0) fail("workload made records");
      check_tables("workload");
      check_counts("workload");
    endtask

    task automatic test_window();
      int line1;
      int line2;
      int line3;
      logic [31:0] base1;
      logic [31:0] base2;
      logic [31:0] value;
      logic [127:0] m;
      base1 = random_base();
      base2 = base1 ^ 32'h8000_0155;
      enable_checker(base1);
      clear_counters();

      // Leave a modified shadow, a line in M and an open transaction behind
      line1 = slice_line(0, 140);
      line2 = slice_line(1, 140);
      line3 = slice_line(2, 140);
      void'(issue_request(line1, 0, RD_UNIQUE));
      complete_line(line1);
      void'(issue_request(line1, 0, WRITEBACK));
      complete_line(line1);
      make_state(line2, STATE_M, 1);
      void'(issue_request(line3, 2, RD_SHARED));
      settle("window setup");
      if (records_seen != 0) fail("window setup made records");

      reg_expect_error(1'b1, WINDOW_BASE, base2, "WINDOW_BASE write while enabled");
      reg_expect_error(1'b1, AGE_LIMIT, 1, "AGE_LIMIT write while enabled");
      reg_expect(WINDOW_BASE, base1, '1, "WINDOW_BASE after a refused write");
      reg_expect(AGE_LIMIT, 32'h40, 32'hFF, "AGE_LIMIT after a refused write");

      // Traffic while disabled is discarded and not counted
      disable_checker();
      reg_expect(STATUS, 32'h0, 32'h4, "STATUS active after disable");
      for (int i = 0; i < 4; i++) begin
        void'(inject(1'b0, EVICT, i, 0, i, 0, 0, line1, -1));
        void'(inject(1'b1, COMP, i, 0, i, 1, 1, line2, -1));
        send_beat(build_tag(READ_DATA, i & 1, i, i, line1, window_base), '0);
      end
      drain(2000);
      reg_expect(MSG_DISCARDED, 0, '1, "MSG_DISCARDED for traffic while disabled");
      reg_expect(DATA_DISCARDED, 0, '1, "DATA_DISCARDED for traffic while disabled");
      if (records_seen != 0) fail("traffic while disabled made records");

      // The entry left open in slice 2 is older than the new limit, so it ages out at once
      reg_write_ok(WINDOW_BASE, base2);
      expect_age_record(line3, 2, txn_number[line3][2], -1);
      reg_write_ok(AGE_LIMIT, 1);
      settle("entry older than the new limit");
      close_transaction(line3, 2);
      clear_counters();
      enable_checker(base2);
      check_tables("after the window moved");

      // Old shadow, state and entry are gone
      void'(issue_request(line1, 3, RD_SHARED));
      complete_line(line1);
      void'(issue_request(line2, 1, RD_SHARED));
      void'(issue_request(line2, 4, RD_SHARED));
      complete_line(line2);
      void'(issue_request(line3, 2, RD_SHARED));
      complete_line(line3);

      // Messages and beats for the old window are discarded and counted
      window_base = base1;
      for (int i = 0; i < 5; i++) begin
        m = build_message(EVICT, i, 0, i, 0, 0, line1, base1);
        void'(send_message(1'b0, m, -1, -1));
        messages_discarded++;
        send_beat(build_tag(WRITEBACK_DATA, i & 1, i, i, line1, base1), '1);
        beats_discarded++;
      end
      window_base = base2;
      settle("new window");
      core_cycles(700);
      if (records_seen != 0) fail("the old window left state behind");
      check_counts("window");
      check_tables("window");
    endtask

    task automatic test_order();
      int line0;
      int lines_x[$];
      int lines_fill[$];
      int b_seq;
      int a_seq;
      int base_index;
      enable_checker(random_base());
      clear_counters();
      for (int rep = 0; rep < 4; rep++) begin
        lines_x.delete();
        lines_fill.delete();
        base_index = 150 + 12 * rep;
        line0 = slice_line(0, 150 + rep);
        for (int n = 0; n < 2; n++) begin
          lines_x.push_back(slice_line(2, base_index + n));
          make_state(lines_x[n], STATE_S, 8'hFE);
        end
        for (int n = 0; n < 8; n++) lines_fill.push_back(slice_line(2, base_index + 2 + n));
        void'(issue_request(line0, 3, RD_UNIQUE));
        drain(4000);

        // Slice 2 gets two messages a cycle, so its queue fills behind the snoops
        foreach (lines_x[i]) void'(issue_request(lines_x[i], 0, RD_UNIQUE));
        foreach (lines_fill[i]) void'(issue_request(lines_fill[i], 1 + i % 7, RD_SHARED));
        foreach (lines_x[i]) snoop_without_completion(lines_x[i], 0);
        for (int n = 0; n < rep; n++) begin
          logic [127:0] m;
          m = inject(1'b1, SNP_RESP, 7, 7, n, 0, 0, slice_line(2, 250), -1);
          expect_message_record(NO_ENTRY, m, slice_line(2, 250), 0, 1'b1);
        end

        // B gives line0 to agent 3, A is the writeback that needs it
        wait_traced(line0, 3);
        start_transaction(line0, 3);
        b_seq = observed_count;
        send_completion(line0, 3);
        a_seq = issue_request(line0, 3, WRITEBACK);
        drain(4000);
        $display("order %0d: completion sent in cycle %0d, writeback in cycle %0d", rep, observed_sent[b_seq], observed_sent[a_seq]);
        if (observed_sent[a_seq] != observed_sent[b_seq] + 1) $display("order %0d: writeback did not follow in the next cycle", rep);
        foreach (lines_x[i]) complete_line(lines_x[i]);
        foreach (lines_fill[i]) complete_line(lines_fill[i]);
        complete_line(line0);
        settle($sformatf("order %0d", rep));
      end
      if (records_seen != 3 + 2 + 1) fail($sformatf("order: %0d records, expected only the %0d injected", records_seen, 6));
      check_tables("order");
      check_counts("order");

      // Slice 1 is flooded from both channels, so channel 0 holds a message for slice 2 behind its head
      // while the younger head of channel 1 for slice 2 waits for it
      fault_done("order", 6);
      begin
        int seq_b;
        int line;
        logic [127:0] m;
        for (int i = 0; i < 15; i++) begin
          line = slice_line(1, 100 + i);
          m = inject(1'b0, EVICT, i % 8, 0, i, 0, 0, line, -1);
          expect_message_record(ILLEGAL_REQUEST, m, line, 0, 1'b1);
          if (i < 12) begin
            line = slice_line(1, 130 + i);
            m = inject(1'b1, COMP, i % 8, 0, i, GRANT_S, 1, line, -1);
            expect_message_record(NO_ENTRY, m, line, 0, 1'b1);
          end
        end
        line = slice_line(2, 100);
        seq_b = observed_count;
        m = inject(1'b0, EVICT, 1, 0, 1, 0, 0, line, -1);
        expect_message_record(ILLEGAL_REQUEST, m, line, 0, 1'b1);
        line = slice_line(2, 101);
        m = inject(1'b1, COMP, 2, 0, 2, GRANT_S, 1, line, seq_b);
        expect_message_record(NO_ENTRY, m, line, 0, 1'b1);
        fault_done("channel 1 behind an older message of channel 0", 29);
      end
    endtask

    task automatic test_registers();
      logic [31:0] value;
      int lines[$];
      int line;
      logic [127:0] m;
      logic [11:0] unmapped [12] = '{12'h024, 12'h028, 12'h0FC, 12'h1C0, 12'h1FC, 12'h200, 12'h3FC, 12'h41C, 12'h4FC,
                                     12'h71C, 12'h800, 12'hFFC};

      // Reset values and access rights, disabled
      reg_expect(ID, ID_VALUE, '1, "ID");
      reg_expect_error(1'b1, ID, 32'h0, "write to ID");
      reg_expect(ID, ID_VALUE, '1, "ID after a write");
      reg_expect(CONTROL, 0, '1, "CONTROL");
      reg_expect(STATUS, 32'h9, 32'hF, "STATUS");
      reg_expect_error(1'b1, STATUS, 32'hF, "write to STATUS");
      reg_expect(WINDOW_BASE, 0, '1, "WINDOW_BASE");
      reg_write_ok(WINDOW_BASE, 32'hA5A5_5A5A);
      reg_expect(WINDOW_BASE, 32'hA5A5_5A5A, '1, "WINDOW_BASE pattern");
      reg_write_ok(WINDOW_BASE, 32'h5A5A_A5A5);
      reg_expect(WINDOW_BASE, 32'h5A5A_A5A5, '1, "WINDOW_BASE inverse pattern");
      reg_expect(AGE_LIMIT, 32'h40, 32'hFF, "AGE_LIMIT");
      reg_write_ok(AGE_LIMIT, 32'h0000_01A5);
      reg_expect(AGE_LIMIT, 32'hA5, 32'hFF, "AGE_LIMIT pattern");
      for (int s = 0; s < 4; s++) reg_expect(SLICE_BASE + 12'h100 * s + SLICE_AGE_LIMIT, 32'hA5, 32'hFF, "SLICE_AGE_LIMIT from AGE_LIMIT");
      reg_write_ok(AGE_LIMIT, 32'h40);
      reg_expect(MSG_DISCARDED, 0, '1, "MSG_DISCARDED");
      reg_expect(DATA_DISCARDED, 0, '1, "DATA_DISCARDED");
      reg_expect(RECORD_COUNT, 0, '1, "RECORD_COUNT");
      reg_expect(LOG_COUNT, 0, '1, "LOG_COUNT");
      reg_expect_error(1'b1, MSG_DISCARDED, 5, "write to MSG_DISCARDED");
      reg_expect_error(1'b1, DATA_DISCARDED, 5, "write to DATA_DISCARDED");
      reg_expect_error(1'b1, RECORD_COUNT, 5, "write to RECORD_COUNT");
      reg_expect_error(1'b1, LOG_COUNT, 5, "write to LOG_COUNT");
      reg_expect_error(1'b1, LOG, 5, "write to LOG");
      reg_expect_error(1'b1, LOG + 12'hBC, 5, "write to the last LOG word");
      reg_read(LOG + 12'hBC, value);
      for (int i = 0; i < 12; i++) begin
        reg_expect_error(1'b0, unmapped[i], 0, $sformatf("read of unmapped %h", unmapped[i]));
        reg_expect_error(1'b1, unmapped[i], 0, $sformatf("write of unmapped %h", unmapped[i]));
      end
      for (int s = 0; s < 4; s++) begin
        logic [11:0] base;
        base = SLICE_BASE + 12'h100 * s;
        reg_expect(base + SLICE_STATUS, 32'h1, 32'h1F01, $sformatf("slice %0d SLICE_STATUS", s));
        reg_expect_error(1'b1, base + SLICE_STATUS, 0, "write to SLICE_STATUS");
        reg_expect(base + MSG_COUNT, 0, '1, "MSG_COUNT");
        reg_expect(base + DATA_COUNT, 0, '1, "DATA_COUNT");
        reg_expect(base + RECORD_MADE, 0, '1, "RECORD_MADE");
        reg_expect(base + RECORD_DROPPED, 0, '1, "RECORD_DROPPED");
        reg_expect_error(1'b1, base + MSG_COUNT, 1, "write to MSG_COUNT");
        reg_expect_error(1'b1, base + DATA_COUNT, 1, "write to DATA_COUNT");
        reg_expect_error(1'b1, base + RECORD_MADE, 1, "write to RECORD_MADE");
        reg_expect_error(1'b1, base + RECORD_DROPPED, 1, "write to RECORD_DROPPED");
        reg_expect(base + SLICE_CONTROL, 0, '1, "SLICE_CONTROL reads 0");
        reg_write_ok(base + SLICE_AGE_LIMIT, 32'h30 + s);
      end
      for (int s = 0; s < 4; s++) reg_expect(SLICE_BASE + 12'h100 * s + SLICE_AGE_LIMIT, 32'h30 + s, 32'hFF, "SLICE_AGE_LIMIT own value");
      reg_expect(AGE_LIMIT, 32'h40, 32'hFF, "AGE_LIMIT after slice writes");

      // Enable and the refused writes
      enable_checker(random_base());
      reg_expect(CONTROL, 1, '1, "CONTROL when enabled");
      reg_expect_error(1'b1, WINDOW_BASE, 32'h1, "WINDOW_BASE write while enabled");
      reg_expect_error(1'b1, AGE_LIMIT, 32'h1, "AGE_LIMIT write while enabled");
      reg_expect(WINDOW_BASE, window_base, '1, "WINDOW_BASE after refused write");
      for (int s = 0; s < 4; s++) reg_expect(SLICE_BASE + 12'h100 * s + SLICE_AGE_LIMIT, 32'h30 + s, 32'hFF, "SLICE_AGE_LIMIT after enable");

      // Counters, records and the log
      for (int s = 0; s < 4; s++) lines.push_back(slice_line(s, 200));
      random_traffic(lines, 40, 20000);
      for (int i = 0; i < 14; i++) begin
        line = slice_line(i % 4, 201);
        m = inject(1'b0, EVICT, i % 8, $urandom, $urandom, $urandom, $urandom, line, -1);
        expect_message_record(ILLEGAL_REQUEST, m, line, 0, 1'b1);
        settle("register records");
      end
      for (int i = 0; i < 3; i++) begin
        m = build_message(RD_SHARED, i, 0, i, 0, 0, 300, window_base ^ 32'h0001_0000);
        void'(send_message(1'b0, m, -1, -1));
        messages_discarded++;
        send_beat(build_tag(READ_DATA, 0, i, i, 300, window_base ^ 32'h0000_0100), '0);
        beats_discarded++;
      end
      settle("registers traffic");
      check_counts("registers");
      check_log("registers");
      for (int s = 0; s < 4; s++) begin
        reg_expect(SLICE_BASE + 12'h100 * s + RECORD_MADE, (s < 2) ? 4 : 3, '1, "RECORD_MADE");
        reg_expect(SLICE_BASE + 12'h100 * s + RECORD_DROPPED, 0, '1, "RECORD_DROPPED");
      end

      // Slice clear
      reg_write_ok(SLICE_BASE + 12'h100 + SLICE_CONTROL, 32'h2);
      reg_expect(SLICE_BASE + 12'h100 + MSG_COUNT, 0, '1, "slice 1 MSG_COUNT after clear");
      reg_expect(SLICE_BASE + 12'h100 + RECORD_MADE, 0, '1, "slice 1 RECORD_MADE after clear");
      messages_checked[1] = 0;
      beats_handled[1] = 0;
      check_counts("slice clear");

      // Slice init with an open transaction and a line in M
      line = slice_line(2, 210);
      make_state(line, STATE_M, 5);
      void'(issue_request(slice_line(2, 211), 6, RD_SHARED));
      settle("before slice init");
      reg_expect(STATUS, 32'h0, 32'h8, "STATUS tables_empty with an open entry");
      reg_write_ok(SLICE_BASE + 12'h200 + SLICE_CONTROL, 32'h1);
      begin
        int polls;
        polls = 0;
        do begin
          reg_read(SLICE_BASE + 12'h200 + SLICE_STATUS, value);
          polls++;
        end while (!value[0] && polls < 40);
        if (!value[0]) fail("slice 2 did not come back from init");
        if (value[12:8] != 0) fail("slice 2 entries in use after init");
      end
      for (int l = 0; l < 1024; l++) begin
        if (slice_of(l) == 2) begin
          for (int a = 0; a < 8; a++) if (txn_open[l][a]) close_transaction(l, a);
          home_state[l] = STATE_I;
          home_sharers[l] = 0;
        end
      end
      messages_checked[2] = 0;
      beats_handled[2] = 0;
      reg_expect(SLICE_BASE + 12'h200 + RECORD_MADE, 0, '1, "slice 2 RECORD_MADE after init");
      void'(issue_request(line, 7, RD_SHARED));
      complete_line(line);
      settle("after slice init");
      check_tables("after slice init");
      check_counts("after slice init");

      // Slice 0 init with a request captured two clk_core edges behind it, so the write waits for
      // the drain. Each round starts one clk_reg edge later, which moves the phase of the two clocks.
      for (int round = 0; round < 6; round++) begin
        repeat (round) @(posedge clk_reg);
        reg_answer_timed = 1'b1;
        fork
          reg_write_ok(SLICE_BASE + SLICE_CONTROL, 32'h1);
          begin
            repeat (3) @(posedge clk_reg);
            void'(issue_request(slice_line(0, 220 + round), round, RD_SHARED));
          end
        join
        reg_answer_timed = 1'b0;
        begin
          int polls;
          polls = 0;
          do begin
            reg_read(SLICE_BASE + SLICE_STATUS, value);
            polls++;
          end while (!value[0] && polls < 40);
          if (!value[0]) fail("slice 0 did not come back from init");
          if (value[12:8] != 0) fail("slice 0 entries in use after init");
        end
        for (int l = 0; l < 1024; l++) begin
          if (slice_of(l) == 0) begin
            for (int a = 0; a < 8; a++) if (txn_open[l][a]) close_transaction(l, a);
            home_state[l] = STATE_I;
            home_sharers[l] = 0;
          end
        end
        messages_checked[0] = 0;
        beats_handled[0] = 0;
      end
      settle("after slice 0 init");
      check_tables("after slice 0 init");
      check_counts("after slice 0 init");

      // Clear everything
      reg_write_ok(CONTROL, 32'h3);
      reg_expect(CONTROL, 32'h1, '1, "CONTROL clear reads 0");
      clear_record_tracking();
      for (int s = 0; s < 4; s++) begin
        messages_checked[s] = 0;
        beats_handled[s] = 0;
        reg_expect(SLICE_BASE + 12'h100 * s + RECORD_MADE, 0, '1, "RECORD_MADE after clear");
      end
      messages_discarded = 0;
      beats_discarded = 0;
      check_counts("after clear");
      check_log("after clear");

      // Disable
      disable_checker();
      reg_expect(CONTROL, 0, '1, "CONTROL after disable");
      reg_expect(STATUS, 32'h1, 32'h7, "STATUS after disable");
    endtask

    task automatic run_test(string name);
      startup();
      case (name)
        "smoke": test_smoke();
        "errors": test_errors();
        "crossed": test_crossed();
        "table_fill": test_table_fill();
        "ch0_throttle": test_ch0_throttle();
        "report_storm": test_report_storm();
        "resets": test_resets();
        "leaks": test_leaks();
        "workload": test_workload();
        "window": test_window();
        "order": test_order();
        "registers": test_registers();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  bench_procedures procedures = new;

  // Watchdog and run selection
  initial begin
    longint limit_ns;
    limit_ns = 400000;
    if ($test$plusargs("test=workload")) limit_ns = 200000;
    #(limit_ns * 1ns);
    fail($sformatf("watchdog: still running after %0d ns", limit_ns));
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    procedures.run_test(test_name);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
