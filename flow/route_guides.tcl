# Global route of the repaired design, antenna check and decap before detailed routing
source flow/open_corners.tcl
source flow/report_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
pin_access
global_route -congestion_report_file $::env(STAGE_DIR)/congestion_repaired.rpt -congestion_iterations 100 -verbose

estimate_parasitics -global_routing
report_corners "global route, repaired"

# The kit's technology LEF has no antenna rules and its library no diode, so a repair runs only if
# the check finds something
if {[check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]} {
  repair_antennas -jumper_only
  check_antennas -report_file $::env(STAGE_DIR)/antenna_repaired.rpt
}

# Decap and filler go in before detailed routing, because decap added after it can break spacing
# to wires. Every row is filled; the single-site filler closes the odd gaps that decap leaves.
filler_placement -prefix FILL_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose
write_db $::env(OUTPUT_DB)
