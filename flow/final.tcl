# Supplies, the final database and DEF, and timing on extracted parasitics at both corners
source flow/open_corners.tcl
source flow/report_corners.tcl

global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# One extraction, read for each corner, because a single read annotates only the first
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(STAGE_DIR)/final.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Reports
report_corners "routed"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_macro_clocks
set report $::env(STAGE_DIR)/6_final_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "antenna violations: [check_antennas]"

# Worst slew at the data input pins of each macro (the slices at the top, the SRAMs in a slice): the
# slice's Liberty views give each input pin the limit under which the slice was signed off. A pin on a
# net driven by a tie cell never switches (the session gives it the tie's missing drive) and is counted
# apart.
set block_pins {}
set tied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set tie 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tie 1
      }
    }
    if {$tie} {
      dict incr tied [$master getName]
    } else {
      dict lappend block_pins [$master getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
dict for {master names} $block_pins {
  set worst ""
  set count 0
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no timing pin for $name"
    }
    if {[get_property $pin is_clock]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew $name]
    }
    incr count
  }
  if {$count > 0} {
    set ties [expr {[dict exists $tied $master] ? [dict get $tied $master] : 0}]
    puts [format "macro input pin slew %s: worst %.1f ps at %s, %d data input pins, %d tied off" $master \
      {*}$worst $count $ties]
  }
}
report_design_area
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr counts taps
  } elseif {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    dict incr counts fill
  } else {
    dict incr counts cells
  }
}
puts "instance count: $counts"
