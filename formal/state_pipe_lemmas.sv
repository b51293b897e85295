// The slice with every port free and its pending table cut out, so the table's answers are free too.
// The lemmas say that every valid stage of the state pipeline holds the line state that the state
// memory and the stages ahead of it give. In particular a W stage that does not write holds the
// word already stored for its line, so writing it back, as the w_write mutant does, changes nothing.
module state_pipe_lemmas (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         m0_valid,
  input  logic [127:0] m0_data,
  input  logic         m1_valid,
  input  logic [127:0] m1_data,
  input  logic         d_valid,
  input  logic [255:0] d_data,
  input  logic [31:0]  d_tag,
  input  logic         rp_credit,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata
);

  localparam logic [1:0] CLEAR = 2'd1;
  localparam logic [1:0] FILL = 2'd2;

  proof_clock u_clock (
    .clk  (clk_core),
    .rst_n(rst_n)
  );

  csb_slice u_slice (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .m0_valid  (m0_valid),
    .m0_data   (m0_data),
    .m1_valid  (m1_valid),
    .m1_data   (m1_data),
    .d_valid   (d_valid),
    .d_data    (d_data),
    .d_tag     (d_tag),
    .q_credit  (),
    .pt_release(),
    .rp_valid  (),
    .rp_data   (),
    .rp_credit (rp_credit),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (),
    .cfg_rdata (),
    .ready     (),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  ()
  );

  // The stored state of one line
  function automatic logic [12:0] stored(input logic [7:0] index);
    return index[0] ? u_slice.u_state_pipe.u_state_bank1.u_macro.mem[index[7:1]][12:0]
                    : u_slice.u_state_pipe.u_state_bank0.u_macro.mem[index[7:1]][12:0];
  endfunction

  logic [7:0] x_index;

  assign x_index = u_slice.u_state_pipe.x_message[29:22];

  // The memories are filled only with the pipeline empty
  always_comb begin
    if (u_slice.u_regs.init_state == CLEAR || u_slice.u_regs.init_state == FILL) begin
      assert (u_slice.u_state_pipe.pipe_empty);
    end
  end

  // W and the hold register hold their line's stored state once W has written; R's read, merged
  // with the hold register, and X's state are the stored state, and X's forward select names exactly
  // the W stage on its line
  always_comb begin
    if (u_slice.u_state_pipe.w_valid && !u_slice.u_state_pipe.w_write) begin
      assert (stored(u_slice.u_state_pipe.w_index) == u_slice.u_state_pipe.w_post_state);
    end
    if (u_slice.u_state_pipe.h_valid) begin
      assert (stored(u_slice.u_state_pipe.h_index) == u_slice.u_state_pipe.h_state);
    end
    if (u_slice.u_state_pipe.r_valid) begin
      assert (((u_slice.u_state_pipe.h_valid && u_slice.u_state_pipe.h_index == u_slice.u_state_pipe.r_index)
               ? u_slice.u_state_pipe.h_state : u_slice.u_state_pipe.bank_state)
              == stored(u_slice.u_state_pipe.r_index));
    end
    if (u_slice.u_state_pipe.x_valid) begin
      assert (u_slice.u_state_pipe.x_state == stored(x_index));
      assert (u_slice.u_state_pipe.x_prev_line_hit
              == (u_slice.u_state_pipe.w_valid && u_slice.u_state_pipe.w_index == x_index));
    end
  end

endmodule

// Defined in proof_clock.v; read_slang takes this empty module as a black box
module proof_clock #(
  parameter int MIN_RESET_EDGES = 0
) (
  input logic clk,
  input logic rst_n
);
endmodule
