// Ingress of the data channel: capture, decode and the dispatch registers toward the slices.
// The data path never stalls, so the credit of a beat leaves from the I0 valid register. I1 checks
// the window and hashes the tag's line to a slice, and the beat is registered once per slice pair
// with a valid bit per slice, so each copy drives only the two slices that sit at one height.
module csb_data_ingress (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                tr_valid,
  input  logic [255:0]        tr_data,
  input  logic [31:0]         tr_tag,
  output logic                tr_credit,

  input  logic [8:0]          window_base,
  input  logic                active,

  output logic                discard_counted,

  output logic [3:0]          slice_valid,
  output logic [1:0][255:0]   pair_data,
  output logic [1:0][31:0]    pair_tag
);

  // I0 capture
  logic         capture_valid;
  logic [255:0] capture_data;
  logic [31:0]  capture_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= tr_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= tr_data;
    capture_tag <= tr_tag;
  end

  assign tr_credit = capture_valid;

  // I1 window check and slice hash
  logic       in_window;
  logic [9:0] line;
  logic [1:0] slice;
  logic       keep;
  logic [3:0] keep_slice;

  assign in_window = capture_tag[31:23] == window_base;
  assign line = capture_tag[22:13];
  assign slice = line[1:0] ^ line[3:2] ^ line[5:4] ^ line[7:6] ^ line[9:8];
  assign keep = capture_valid & active & in_window;
  assign keep_slice = keep ? 4'b0001 << slice : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 4'd0;
      discard_counted <= 1'b0;
    end else begin
      slice_valid <= keep_slice;
      discard_counted <= capture_valid & active & !in_window;
    end
  end

  // Dispatch registers, one copy per slice pair
  logic [1:0] pair_clock;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    csb_clock_gate u_gate (
      .clk        (clk),
      .enable     (keep_slice[2*p] | keep_slice[2*p+1]),
      .test_enable(scan_en),
      .gated_clk  (pair_clock[p])
    );

    logic [255:0] data;
    logic [31:0]  tag;

    always_ff @(posedge pair_clock[p]) begin
      data <= capture_data;
      tag <= capture_tag;
    end

    assign pair_data[p] = data;
    assign pair_tag[p] = tag;
  end

endmodule
