# Hold ECO on the routed database. On extracted parasitics, every endpoint whose hold slack at either
# corner is below ECO_HOLD_MARGIN gets one delay buffer in front of its pin. Only the new buffers are
# legalized. Global routing keeps the guides of the nets whose pins did not change, and detailed routing
# starts again from those guides. Where hold is met, the database
# passes through unchanged apart from its fill.
source flow/open_corners.tcl
source flow/report_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set spef $::env(STAGE_DIR)/before_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corners "routed, before the ECO"

# Endpoint pins of cells (ports aside) whose hold slack is below the margin at either corner. The path
# ends are read out before any other timing query, which would free them.
set margin $::env(ECO_HOLD_MARGIN)
set found [dict create]
foreach corner {slow fast} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$path pin]] [expr {1e12 * [$path slack]}]]
  }
  foreach end $ends {
    lassign $end name slack
    if {![dict exists $found $name]} {
      dict set found $name [list $slack $corner]
    }
  }
}
set targets {}
dict for {name figures} $found {
  lassign $figures slack corner
  if {[string first / $name] < 0} {
    puts "ECO: port $name misses the hold margin and is left to the level above"
    continue
  }
  set setup [get_property [sta::find_pin $name] slack_max]
  if {$setup < 4 * $margin} {
    puts [format "ECO: %s left alone: hold slack %.1f ps at %s, setup slack %.1f ps is too small for a buffer" \
      $name $slack $corner $setup]
    continue
  }
  puts [format "ECO: %s hold slack %.1f ps at %s, setup slack %.1f ps" $name $slack $corner $setup]
  lappend targets $name
}
puts "ECO: [llength $targets] endpoints below the hold margin of $margin ps"

# Pins of every net, so that the nets whose pins change lose their old wires
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach term [$net getITerms] {
      lappend names "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

if {[llength $targets] > 0} {
  remove_fillers
  set before [net_pins]
  set old_insts [$block getInsts]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
  global_route -start_incremental

  set count 0
  foreach name $targets {
    set pin [sta::find_pin $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
  }

  set after [net_pins]
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  puts "ECO: $count buffers added, [llength $changed] nets changed: $changed"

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

  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_eco.rpt
  # The detailed router reads the kept wires of unchanged nets as conflicts (818,313 violations in its
  # first pass on the slice), so every signal wire goes and all nets are routed again in their guides.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -output_drc $::env(STAGE_DIR)/5_4_eco_drc.rpt \
    -verbose 1
  check_antennas -report_file $::env(STAGE_DIR)/antenna_eco.rpt
  filler_placement -prefix FILL_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  global_connect
  check_placement -verbose
}

write_db $::env(OUTPUT_DB)
