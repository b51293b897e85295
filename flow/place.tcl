# Port buffers, electrical repair and detailed placement of the stitched design
source flow/open.tcl
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# The functional mode holds scan_en by case analysis, and repair_design leaves a constant net alone.
# Lift the case for the repair, so the scan enable gets its buffer tree like any other net.
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design -buffer_gain 4.0
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set report $::env(STAGE_DIR)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
}
puts "instance count: $counts"
global_connect
write_db $::env(OUTPUT_DB)
