# Timing-driven global placement with the real clock
source flow/open.tcl
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $::env(OUTPUT_DB)
