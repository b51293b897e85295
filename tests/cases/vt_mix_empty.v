// Bad input for check_vt_mix.py: a netlist file without a module
