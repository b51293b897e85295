// Bad input for check_vt_mix.py: a module without cells
module vt_mix_no_cells (input a, output y);
  assign y = a;
endmodule
