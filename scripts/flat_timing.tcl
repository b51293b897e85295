# Flat timing of emuwren_csb with its four csb_slice instances, one mode and one corner a session.
# Both levels' routed netlists are linked together, and each instance gets the slice's parasitics.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_VERILOG)
read_verilog $::env(TOP_VERILOG)
link_design emuwren_csb

read_spef $::env(TOP_SPEF)
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $instance $::env(SLICE_SPEF)
}

# The top's constraints, and the slice's SRAM derate, which the top's file leaves to the slice views
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded
puts "FLAT setup_wns [format %.1f [sta::worst_slack_cmd max]]"
puts "FLAT hold_wns [format %.1f [sta::worst_slack_cmd min]]"
puts "FLAT setup_tns [format %.1f [sta::total_negative_slack_cmd max]]"
puts "FLAT hold_tns [format %.1f [sta::total_negative_slack_cmd min]]"
