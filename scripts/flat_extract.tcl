# Netlist and extracted parasitics of one routed level, for flat timing
read_db $::env(INPUT_DB)
set_thread_count $::env(NUM_THREADS)
extract_parasitics -ext_model_file $::env(RCX_RULES)

# On a design without routing the extractor only warns and writes no SPEF, so an older file must not
# stand in for the missing one
file delete -force $::env(OUTPUT_SPEF)
write_spef $::env(OUTPUT_SPEF)
if {![file exists $::env(OUTPUT_SPEF)]} {
  error "no parasitics extracted from $::env(INPUT_DB)"
}
write_verilog $::env(OUTPUT_VERILOG)
