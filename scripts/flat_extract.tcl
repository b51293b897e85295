# Netlist and extracted parasitics of one routed level, for flat timing
read_db $::env(INPUT_DB)
set_thread_count $::env(NUM_THREADS)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)
write_verilog $::env(OUTPUT_VERILOG)
