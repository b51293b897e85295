# Clock tree, repair of setup and hold at both corners, and detailed placement
source flow/open_corners.tcl
source flow/report_corners.tcl
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The platform's clock wire estimate (51 ohm/um) is far above the M5 that the tree's trunks take
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# SRAM clock pins leave their net while the tree is built. The builder would give them a macro tree of
# their own that reaches them well ahead of the registers; they join the register tree afterwards.
set sram_masters [list $::env(SRAM_DATA_MASTER) $::env(SRAM_STATE_MASTER)]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins held out of the tree: [llength $sram_clocks]"

# The builder's balancing loads stop it with CTS-0118 when two corners are loaded
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Each SRAM gets a clock buffer of its own beside its clock pins, at the leaf level of the register tree
# of its clock: the buffer copies the leaf buffer that stands nearest to the pins and shares its input.
# The builder's other tree from the same root feeds the clock gates and is two levels shallower. A leaf
# net that took the SRAM pins directly had 70 ps of clock slew at the typical corner.
set sram_groups [dict create]
foreach entry $sram_clocks {
  lassign $entry iterm root
  dict lappend sram_groups [list [[$iterm getInst] getName] $root] $iterm
}
set sram_index 0
dict for {key iterms} $sram_groups {
  lassign $key inst_name root
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $iterms]}]
    set pin_y [expr {$pin_y + $y / [llength $iterms]}]
  }
  set best ""
  set best_distance inf
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_${root}_regs" [$net getName]]} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lassign [$term getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best [$term getInst]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $root for $inst_name"
  }
  set input_term ""
  foreach term [$best getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      set input_term $term
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_${sram_index}_${root}"]
  set net [odb::dbNet_create $block "clknet_sram_${sram_index}_${root}"]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect [$input_term getNet]
    } elseif {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clock pins on %s, a copy of %s (%.1f um away)" $inst_name [$net getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr sram_index
}
# The new buffers move to legal sites
detailed_placement

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_corners "after the tree"

# Early branches are delayed toward the latest ones before any repair, and the budgets then count from
# the new mean
source flow/clock_balance.tcl
balance_clock_branches slow $::env(CLOCK_BALANCE_PERCENTILE) $::env(CLOCK_BALANCE_TOLERANCE) \
  $::env(CLOCK_BALANCE_BUFFER) $::env(CLOCK_BALANCE_PASSES) $::env(MACRO_CLOCK_LATENCY)
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_corners "after balancing"
report_macro_clocks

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

# Reports
estimate_parasitics -placement
report_corners "after repair"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_macro_clocks
set report $::env(STAGE_DIR)/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
global_connect
write_db $::env(OUTPUT_DB)
