# Supplies, the final database and DEF, and timing on extracted parasitics at both corners
source flow/open_corners.tcl
source flow/report_corners.tcl

global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# One extraction, read for each corner, because a single read annotates only the first
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(STAGE_DIR)/final.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Reports
report_corners "routed"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_macro_clocks
set report $::env(STAGE_DIR)/6_final_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "antenna violations: [check_antennas]"
report_design_area
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr counts taps
  } elseif {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    dict incr counts fill
  } else {
    dict incr counts cells
  }
}
puts "instance count: $counts"
