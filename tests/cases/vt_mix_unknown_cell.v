// Bad input for check_vt_mix.py: one gate left unmapped
module vt_mix_unknown_cell (input a, input b, output y);
  wire n;
  \$_AND_  u_and (.A(a), .B(b), .Y(n));
  BUFx2_ASAP7_75t_L u_buffer (.A(n), .Y(y));
endmodule
