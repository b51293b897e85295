// Input for check_vt_mix.py that must pass with fakeram_256x128 as a macro: 2 of 9 cells are SLVT once
// each lane counts three times, but 2 of 5 if a module counted once
module vt_mix_lane (input a, output y);
  wire n;
  INVx1_ASAP7_75t_L u0 (.A(a), .Y(n));
  BUFx2_ASAP7_75t_L u1 (.A(n), .Y(y));
endmodule

module csb_slice (input a, output y);
endmodule

module vt_mix_clean (input clk, input [2:0] a, output [2:0] y, output z);
  wire [2:0] m;
  wire n1, n2;
  vt_mix_lane \lanes[0].u_lane  (.a(a[0]), .y(m[0]));
  vt_mix_lane \lanes[1].u_lane  (.a(a[1]), .y(m[1]));
  vt_mix_lane \lanes[2].u_lane  (.a(a[2]), .y(m[2]));
  INVx1_ASAP7_75t_SL u_fast0 (.A(m[0]), .Y(n1));
  INVx1_ASAP7_75t_SL u_fast1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(z));
  TAPCELL_ASAP7_75t_L u_tap ();
  fakeram_256x128 u_macro (.clk(clk));
  csb_slice u_slice (.a(m[1]), .y(y[0]));
  assign y[2:1] = m[2:1];
endmodule
