# Views of the placed slice for the top: an abstract LEF, or a Liberty view of one corner
source flow/open.tcl

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
} else {
  # The view is written without a driver on the clock port
  set ::csb_liberty_view 1
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(OUTPUT)
}
