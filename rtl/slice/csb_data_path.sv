// Data shadow path. D0 registers the beat at the pins, D1 looks up and updates the beat's known bit
// and writes or reads its two data memories, D2 registers the read data, and D3 compares it with
// the beat and makes a record for the first differing 32-bit word. Known bits and memories are
// both updated in D1, so beats to one line behave in data-channel order.
module csb_data_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         d_valid,
  input  logic [255:0] d_data,
  input  logic [22:0]  d_tag,
  input  logic         known_clear,
  output logic         beat_handled,
  output logic         record_valid,
  output logic [95:0]  record
);

  localparam logic [2:0] KIND_READ = 3'd1;
  localparam logic [2:0] KIND_WRITEBACK = 3'd2;
  localparam logic [2:0] KIND_SNOOP = 3'd3;
  localparam logic [2:0] KIND_CANCELLED = 3'd4;

  // D0 input register
  logic         d0_valid;
  logic [255:0] d0_data;
  logic [22:0]  d0_tag;
  logic         d0_clk;

  csb_clock_gate u_d0_gate (
    .clk        (clk),
    .enable     (d_valid),
    .test_enable(scan_en),
    .gated_clk  (d0_clk)
  );

  always_ff @(posedge d0_clk) begin
    d0_data <= d_data;
    d0_tag <= d_tag;
  end

  // D1 known bit and memory access
  logic [511:0] known;
  logic [2:0]   d0_kind;
  logic         d0_beat;
  logic [7:0]   d0_index;
  logic [8:0]   d0_known_address;
  logic         d0_known;
  logic         d0_write;
  logic         d0_compare;
  logic         d0_unexpected;
  logic [127:0] read_data [4];

  assign d0_kind = d0_tag[2:0];
  assign d0_beat = d0_tag[3];
  assign d0_index = d0_tag[22:15];
  assign d0_known_address = {d0_index, d0_beat};
  assign d0_known = known[d0_known_address];
  assign d0_write = d0_valid && ((d0_kind == KIND_WRITEBACK) || (d0_kind == KIND_SNOOP) || ((d0_kind == KIND_READ) && !d0_known));
  assign d0_compare = d0_valid && (d0_kind == KIND_READ) && d0_known;
  assign d0_unexpected = d0_valid && ((d0_kind == 3'd0) || (d0_kind > KIND_CANCELLED));
  assign beat_handled = d0_valid;

  always_ff @(posedge clk) begin
    if (known_clear) begin
      known <= '0;
    end else if (d0_write) begin
      known[d0_known_address] <= 1'b1;
    end
  end

  // Memory k holds bytes 16k to 16k+15 of the line; each beat uses two of them
  for (genvar k = 0; k < 4; k++) begin : g_shadow
    csb_sram_sp256x128 u_shadow (
      .clk         (clk),
      .enable      ((d0_write || d0_compare) && (d0_beat == k[1])),
      .write_enable(d0_write),
      .address     (d0_index),
      .write_data  (d0_data[128*(k%2) +: 128]),
      .read_data   (read_data[k])
    );
  end

  // D1 to D2
  logic         d1_compare;
  logic         d1_unexpected;
  logic [255:0] d1_data;
  logic [22:0]  d1_tag;
  logic         d1_clk;

  csb_clock_gate u_d1_gate (
    .clk        (clk),
    .enable     (d0_compare || d0_unexpected),
    .test_enable(scan_en),
    .gated_clk  (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_data <= d0_data;
    d1_tag <= d0_tag;
  end

  // D2 read data register
  logic         d2_compare;
  logic         d2_unexpected;
  logic [255:0] d2_expected;
  logic [255:0] d2_observed;
  logic [22:0]  d2_tag;
  logic         d2_clk;

  csb_clock_gate u_d2_gate (
    .clk        (clk),
    .enable     (d1_compare || d1_unexpected),
    .test_enable(scan_en),
    .gated_clk  (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    d2_expected <= d1_tag[3] ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};
    d2_observed <= d1_data;
    d2_tag <= d1_tag;
  end

  // D3 compare
  logic [7:0]  word_differs;
  logic [2:0]  first_word;
  logic [31:0] expected_word;
  logic [31:0] observed_word;
  logic        mismatch;
  logic [95:0] d3_record;
  logic        d3_make;
  logic        d3_clk;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      word_differs[w] = (d2_expected[32*w +: 32] != d2_observed[32*w +: 32]);
    end
  end

  always_comb begin
    first_word = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (word_differs[w]) begin
        first_word = 3'(w);
      end
    end
  end

  assign expected_word = d2_expected[32*first_word +: 32];
  assign observed_word = d2_observed[32*first_word +: 32];
  assign mismatch = d2_compare && (word_differs != 8'd0);
  assign d3_make = mismatch || d2_unexpected;

  // Unexpected data carries no words
  always_comb begin
    if (d2_unexpected) begin
      d3_record = {64'd0, d2_tag[3], d2_tag[2:0], d2_tag[12:7], 3'd0, d2_tag[6:4], d2_tag[22:13], 2'd0, 4'd11};
    end else begin
      d3_record = {observed_word, expected_word, d2_tag[3], d2_tag[2:0], d2_tag[12:7], first_word, d2_tag[6:4], d2_tag[22:13], 2'd0, 4'd10};
    end
  end

  csb_clock_gate u_d3_gate (
    .clk        (clk),
    .enable     (d3_make),
    .test_enable(scan_en),
    .gated_clk  (d3_clk)
  );

  always_ff @(posedge d3_clk) begin
    record <= d3_record;
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d0_valid <= 1'b0;
      d1_compare <= 1'b0;
      d1_unexpected <= 1'b0;
      d2_compare <= 1'b0;
      d2_unexpected <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      d0_valid <= d_valid;
      d1_compare <= d0_compare;
      d1_unexpected <= d0_unexpected;
      d2_compare <= d1_compare;
      d2_unexpected <= d1_unexpected;
      record_valid <= d3_make;
    end
  end

endmodule
