# Detailed route to a clean database
source flow/open_corners.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -output_drc $::env(STAGE_DIR)/5_3_route_drc.rpt \
  -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antenna_route.rpt
write_db $::env(OUTPUT_DB)
