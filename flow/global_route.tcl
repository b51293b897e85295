# Global route, repair on its parasitics, antenna check and decap before detailed routing
source flow/open_corners.tcl
source flow/report_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
pin_access
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -congestion_iterations 100 -verbose

estimate_parasitics -global_routing
report_corners "global route"

# Repair on global-route parasitics; the moved cells are routed again
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
# The repaired design is routed again whole: the incremental router took over ten minutes here
detailed_placement
global_route -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt -congestion_iterations 100
estimate_parasitics -global_routing
report_corners "global route, repaired"

# The kit's technology LEF has no antenna rules and its library no diode, so a repair runs only if
# the check finds something
if {[check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]} {
  repair_antennas -jumper_only
  check_antennas -report_file $::env(STAGE_DIR)/antenna_repaired.rpt
}

# Decap goes in before detailed routing, because decap added after it can break spacing to wires
filler_placement -prefix DECAP_ $::env(DECAP_CELLS)
global_connect
check_placement -verbose

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $::env(OUTPUT_DB)
