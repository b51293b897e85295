# Global route and repair on its parasitics
source flow/open_corners.tcl
source flow/report_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
pin_access
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -congestion_iterations 100 -verbose

estimate_parasitics -global_routing
report_corners "global route"

# The repaired cells are legalized here and routed again in a fresh session: a second global route
# in this session, incremental or whole, ran for over ten minutes
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# Hold repair may use the kit's delay cells, which the platform bars, and keeps the setup margin
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
optimize_mirroring
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $::env(OUTPUT_DB)
