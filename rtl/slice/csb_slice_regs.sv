// Slice registers, reset and initialization. The configuration bus reads and writes the slice registers,
// and the counters, age limit and record stamp live here. After rst_n and after an init write the
// slice holds its queue until the pipeline is empty, clears the pending table and counters,
// rewrites all 128 words of both state banks and clears the known bits, then raises ready.
module csb_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  output logic        reset_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [7:0]  cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        ready,

  input  logic        message_checked,
  input  logic        beat_handled,
  input  logic [1:0]  records_made,
  input  logic [1:0]  records_dropped,
  input  logic [4:0]  entries_in_use,
  input  logic        pipe_empty,

  output logic [7:0]  age_limit,
  output logic [31:0] stamp,
  output logic        init_hold,
  output logic        table_clear,
  output logic        init_fill,
  output logic [6:0]  init_address,
  output logic        known_clear
);

  // Word addresses in the slice's register window
  localparam logic [5:0] ADDR_STATUS = 6'd0;
  localparam logic [5:0] ADDR_MSG_COUNT = 6'd1;
  localparam logic [5:0] ADDR_DATA_COUNT = 6'd2;
  localparam logic [5:0] ADDR_RECORD_MADE = 6'd3;
  localparam logic [5:0] ADDR_RECORD_DROPPED = 6'd4;
  localparam logic [5:0] ADDR_CONTROL = 6'd5;
  localparam logic [5:0] ADDR_AGE_LIMIT = 6'd6;

  typedef enum logic [1:0] {
    DRAIN,
    CLEAR,
    FILL,
    READY
  } init_state_t;

  init_state_t init_state;
  logic        init_pending;
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [7:0]  request_data;
  logic        init_write;
  logic        clear_write;
  logic        counter_clear;

  logic [31:0] message_count;
  logic [31:0] data_count;
  logic [31:0] made_count;
  logic [31:0] dropped_count;

  // Request register at the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // Reset register at the pins, which drives every reset in the slice
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign init_write = request && request_write && (request_address == ADDR_CONTROL) && request_data[0];
  assign clear_write = request && request_write && (request_address == ADDR_CONTROL) && request_data[1];
  assign counter_clear = clear_write || (init_state == CLEAR);

  // Initialization sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_state <= DRAIN;
      init_pending <= 1'b0;
      ready <= 1'b0;
    end else if (init_write) begin
      init_state <= DRAIN;
      init_pending <= 1'b1;
      ready <= 1'b0;
    end else begin
      case (init_state)
        DRAIN: begin
          if (pipe_empty) begin
            init_state <= CLEAR;
          end
        end
        CLEAR: begin
          init_state <= FILL;
          init_pending <= 1'b0;
        end
        FILL: begin
          if (init_address == 7'd127) begin
            init_state <= READY;
            ready <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (init_state == CLEAR) begin
      init_address <= 7'd0;
    end else if (init_state == FILL) begin
      init_address <= init_address + 7'd1;
    end
  end

  assign init_hold = (init_state != READY);
  assign table_clear = (init_state == CLEAR);
  assign init_fill = (init_state == FILL);
  assign known_clear = (init_state == FILL);

  // Configuration bus; an init write is acknowledged once the table is clear
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= (request && !init_write) || ((init_state == CLEAR) && init_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (request && !request_write) begin
      case (request_address)
        ADDR_STATUS: cfg_rdata <= {19'd0, entries_in_use, 7'd0, ready};
        ADDR_MSG_COUNT: cfg_rdata <= message_count;
        ADDR_DATA_COUNT: cfg_rdata <= data_count;
        ADDR_RECORD_MADE: cfg_rdata <= made_count;
        ADDR_RECORD_DROPPED: cfg_rdata <= dropped_count;
        ADDR_AGE_LIMIT: cfg_rdata <= {24'd0, age_limit};
        default: cfg_rdata <= 32'd0;
      endcase
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age_limit <= 8'h40;
    end else if (request && request_write && (request_address == ADDR_AGE_LIMIT)) begin
      age_limit <= request_data;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!reset_n || counter_clear) begin
      message_count <= 32'd0;
      data_count <= 32'd0;
      made_count <= 32'd0;
      dropped_count <= 32'd0;
    end else begin
      message_count <= message_count + 32'(message_checked);
      data_count <= data_count + 32'(beat_handled);
      made_count <= made_count + 32'(records_made);
      dropped_count <= dropped_count + 32'(records_dropped);
    end
  end

  // Record stamp
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stamp <= 32'd0;
    end else begin
      stamp <= stamp + 32'd1;
    end
  end

endmodule
