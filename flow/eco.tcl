# Hold ECO on the routed database: repair on extracted parasitics, new buffers only, reroute what changed
source flow/open_corners.tcl
source flow/report_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set spef $::env(STAGE_DIR)/before_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corners "routed, before the ECO"

# Pins of every net, so that the nets whose pins change lose their old wires
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach term [$net getITerms] {
      lappend names "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set before [net_pins]
set old_insts {}
foreach inst [$block getInsts] {
  lappend old_insts $inst
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2
set after [net_pins]

set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [llength $old_insts]}] cells added, [llength $changed] nets changed"

if {[llength $changed] > 0} {
  # Only the new cells move; the routed ones stay where they are
  set held {}
  foreach inst $old_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_eco.rpt
  detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -output_drc $::env(STAGE_DIR)/5_4_eco_drc.rpt \
    -verbose 1
  check_antennas -report_file $::env(STAGE_DIR)/antenna_eco.rpt
}

filler_placement -prefix FILL_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose
write_db $::env(OUTPUT_DB)
