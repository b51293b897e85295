// Register block in the clk_core domain, with the configuration masters of the four slices.
// An access is taken on a rising edge of the synchronized request while the core is ready, decoded,
// performed here or forwarded to one slice or to all four, and answered by raising the acknowledge
// until the request falls. Setting enable sends init to every slice once the ingress buffers are empty
// and every queue credit is back; the checker is active only when enabled and every slice is ready.
module csb_core_regs (
  input  logic                clk,
  input  logic                rst_n,

  // Register port crossing
  input  logic                core_req,
  input  logic                core_write,
  input  logic [11:2]         core_addr,
  input  logic [31:0]         core_wdata,
  output logic                core_ack,
  output logic                core_error,
  output logic [31:0]         core_rdata,
  output logic                core_ready,

  // Checker control
  output logic [31:0]         window_base,
  output logic                active,
  output logic                enabled,
  input  logic                buffers_empty,
  input  logic                queues_full,
  input  logic                tables_empty,
  output logic [3:0]          init_ack,

  // Counters and log
  input  logic [1:0]          message_discarded,
  input  logic                data_discarded,
  output logic                clear,
  input  logic [31:0]         record_count,
  input  logic [3:0]          log_count,
  output logic [3:0]          log_record,
  output logic [1:0]          log_word,
  input  logic [31:0]         log_read_data,

  // Slice configuration buses
  input  logic [3:0]          slice_ready,
  output logic [3:0]          cfg_req,
  output logic                cfg_write,
  output logic [5:0]          cfg_addr,
  output logic [31:0]         cfg_wdata,
  input  logic [3:0]          cfg_ack,
  input  logic [3:0][31:0]    cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4353_4231;
  localparam logic [7:0]  AGE_LIMIT_RESET = 8'h40;
  localparam logic [5:0]  SLICE_CONTROL = 6'h05;
  localparam logic [5:0]  SLICE_AGE_LIMIT = 6'h06;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SEND,
    WAIT,
    RESPOND
  } state_t;

  state_t state;

  // Request edge detector
  // The synchronizer and its history reset high, so a request left up across a core reset is not
  // taken as new when the reset ends.
  logic request_seen;
  logic request_history;
  logic accept;

  csb_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(core_req),
    .sync_out(request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_history <= 1'b1;
    end else begin
      request_history <= request_seen;
    end
  end

  assign accept = state == IDLE && request_seen && !request_history && core_ready;

  // Slice readiness
  logic [3:0] ready_seen;
  logic       all_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 4'd0;
      core_ready <= 1'b0;
    end else begin
      ready_seen <= slice_ready;
      if (all_ready) begin
        core_ready <= 1'b1;
      end
    end
  end

  assign all_ready = &ready_seen;

  // Access capture
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= core_write;
      access_addr <= core_addr;
      access_wdata <= core_wdata;
    end
  end

  assign log_record = access_addr[7:4];
  assign log_word = access_addr[3:2];

  // Address decode
  logic [5:0] index;
  logic       top_space;
  logic       log_space;
  logic       slice_space;
  logic       top_mapped;
  logic       top_writable;
  logic       slice_mapped;
  logic       slice_writable;
  logic       refused;
  logic       enable;

  assign index = access_addr[7:2];
  assign top_space = access_addr[11:8] == 4'h0;
  assign log_space = access_addr[11:8] == 4'h1 && access_addr[7:4] < 4'd12;
  assign slice_space = access_addr[11:10] == 2'b01;
  assign top_mapped = index <= 6'd8;
  assign top_writable = index == 6'd1 || ((index == 6'd3 || index == 6'd4) && !enable);
  assign slice_mapped = index <= SLICE_AGE_LIMIT;
  assign slice_writable = index == SLICE_CONTROL || index == SLICE_AGE_LIMIT;

  always_comb begin
    refused = 1'b1;
    if (top_space) begin
      refused = !top_mapped || (access_write && !top_writable);
    end else if (log_space) begin
      refused = access_write;
    end else if (slice_space) begin
      refused = !slice_mapped || (access_write && !slice_writable);
    end
  end

  // Register reads
  logic [31:0] message_discard_count;
  logic [31:0] data_discard_count;
  logic [7:0]  age_limit;
  logic [3:0]  init_phase_busy;
  logic        init_busy;
  logic [31:0] status;
  logic [31:0] read_data;

  assign init_busy = !all_ready || |init_phase_busy;
  assign status = {28'd0, tables_empty, active, init_busy, core_ready};
  assign enabled = enable;

  always_comb begin
    read_data = 32'd0;
    if (log_space) begin
      read_data = log_read_data;
    end else begin
      case (index)
        6'd0: read_data = ID_VALUE;
        6'd1: read_data = {31'd0, enable};
        6'd2: read_data = status;
        6'd3: read_data = window_base;
        6'd4: read_data = {24'd0, age_limit};
        6'd5: read_data = message_discard_count;
        6'd6: read_data = data_discard_count;
        6'd7: read_data = record_count;
        6'd8: read_data = {28'd0, log_count};
        default: read_data = 32'd0;
      endcase
    end
  end

  // Forwarded accesses
  // A CONTROL write that sets enable or clear, and every AGE_LIMIT write, go to all four slices.
  logic       control_write;
  logic       age_limit_write;
  logic       window_write;
  logic       start_init;
  logic       start_clear;
  logic       broadcast;
  logic       forward;
  logic [3:0] slice_select;
  logic [3:0] forward_target;
  logic       forward_init;
  logic [3:0] target;
  logic       target_init;
  logic       enable_on_done;
  logic [3:0] waiting_ack;

  assign control_write = top_space && access_write && index == 6'd1;
  assign window_write = top_space && access_write && index == 6'd3;
  assign age_limit_write = top_space && access_write && index == 6'd4;
  assign start_init = control_write && access_wdata[0] && !enable;
  assign start_clear = control_write && access_wdata[1];
  assign broadcast = start_init || start_clear || age_limit_write;
  assign forward = slice_space || broadcast;
  assign slice_select = 4'b0001 << access_addr[9:8];
  assign forward_target = broadcast ? 4'b1111 : slice_select;
  assign forward_init = start_init || (slice_space && access_write && index == SLICE_CONTROL && access_wdata[0]);

  // Init handshake per slice: requested, then acknowledged until the slice shows ready low
  logic [3:0][1:0] init_phase;
  logic            drained;

  assign drained = !active && buffers_empty && queues_full;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      init_phase_busy[s] = init_phase[s] != 2'd0;
      init_ack[s] = init_phase[s] == 2'd1 && cfg_ack[s];
    end
  end

  // Access sequence
  // The error flag resets high. An acknowledge raised before a core reset can still be taken by the
  // register port on its first edge after the reset, and must not read as a good answer then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
      core_error <= 1'b1;
      enable <= 1'b0;
      enable_on_done <= 1'b0;
      window_base <= 32'd0;
      age_limit <= AGE_LIMIT_RESET;
      clear <= 1'b0;
      target <= 4'd0;
      target_init <= 1'b0;
      cfg_req <= 4'd0;
      waiting_ack <= 4'd0;
      init_phase <= '0;
    end else begin
      clear <= 1'b0;
      cfg_req <= 4'd0;

      for (int s = 0; s < 4; s++) begin
        if (cfg_ack[s]) begin
          waiting_ack[s] <= 1'b0;
        end
        if (init_phase[s] == 2'd1 && cfg_ack[s]) begin
          init_phase[s] <= 2'd2;
        end else if (init_phase[s] == 2'd2 && !ready_seen[s]) begin
          init_phase[s] <= 2'd0;
        end
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (refused) begin
            state <= RESPOND;
            core_ack <= 1'b1;
            core_error <= 1'b1;
          end else if (forward) begin
            state <= SEND;
            target <= forward_target;
            target_init <= forward_init;
            for (int s = 0; s < 4; s++) begin
              if (forward_init && forward_target[s]) begin
                init_phase[s] <= 2'd1;
              end
            end
          end else begin
            state <= RESPOND;
            core_ack <= 1'b1;
            core_error <= 1'b0;
          end

          if (!refused && control_write) begin
            clear <= access_wdata[1];
            if (!access_wdata[0]) begin
              enable <= 1'b0;
            end
            enable_on_done <= start_init;
          end
          if (!refused && window_write) begin
            window_base <= access_wdata;
          end
          if (!refused && age_limit_write) begin
            age_limit <= access_wdata[7:0];
          end
        end
        SEND: begin
          if (!target_init || drained) begin
            state <= WAIT;
            cfg_req <= target;
            waiting_ack <= target;
          end
        end
        WAIT: begin
          if (waiting_ack == 4'd0) begin
            state <= RESPOND;
            core_ack <= 1'b1;
            core_error <= 1'b0;
            if (enable_on_done) begin
              enable <= 1'b1;
              enable_on_done <= 1'b0;
            end
          end
        end
        RESPOND: begin
          if (!request_seen) begin
            state <= IDLE;
            core_ack <= 1'b0;
            core_error <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      core_rdata <= (refused || access_write || forward) ? 32'd0 : read_data;
    end else if (state == WAIT && !access_write) begin
      for (int s = 0; s < 4; s++) begin
        if (cfg_ack[s] && waiting_ack[s]) begin
          core_rdata <= cfg_rdata[s];
        end
      end
    end
  end

  // Configuration request fields, shared by the four slices
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      cfg_write <= access_write;
      if (slice_space) begin
        cfg_addr <= index;
        cfg_wdata <= access_wdata;
      end else if (age_limit_write) begin
        cfg_addr <= SLICE_AGE_LIMIT;
        cfg_wdata <= {24'd0, access_wdata[7:0]};
      end else begin
        cfg_addr <= SLICE_CONTROL;
        cfg_wdata <= {30'd0, access_wdata[1], start_init};
      end
    end
  end

  // Active flag and discard counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      message_discard_count <= 32'd0;
      data_discard_count <= 32'd0;
    end else begin
      active <= enable && all_ready && !(|init_phase_busy);
      if (clear) begin
        message_discard_count <= 32'd0;
        data_discard_count <= 32'd0;
      end else begin
        message_discard_count <= message_discard_count + 32'(message_discarded[0]) + 32'(message_discarded[1]);
        data_discard_count <= data_discard_count + 32'(data_discarded);
      end
    end
  end

endmodule
