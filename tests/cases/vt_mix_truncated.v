// Bad input for check_vt_mix.py: a netlist cut off inside an instance
module vt_mix_truncated (input a, output y);
  wire n;
  INVx1_ASAP7_75t_L u0 (.A(a), .Y(n));
  BUFx2_ASAP7_75t_L u1 (.A(n),
