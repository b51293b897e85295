# Detailed route to a clean database
source flow/open_corners.tcl

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -output_drc $::env(STAGE_DIR)/5_2_route_drc.rpt \
  -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antenna_route.rpt
write_db $::env(OUTPUT_DB)
