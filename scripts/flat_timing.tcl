# Flat timing of emuwren_csb with its four csb_slice instances, one mode and one corner a session.
# Both levels' routed netlists are linked together, and each instance gets the slice's parasitics.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_VERILOG)
read_verilog $::env(TOP_VERILOG)
link_design emuwren_csb

set instances {u_slice0 u_slice1 u_slice2 u_slice3}
read_spef $::env(TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(SLICE_SPEF)
}
report_parasitic_annotation

# The top's constraints, and the slice's SRAM derate, which the top's file leaves to the slice views
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_propagated_clock [all_clocks]

# Paths
report_checks -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded

# Slack in ps
puts "FLAT setup_wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts "FLAT hold_wns [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts "FLAT setup_tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts "FLAT hold_tns [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]"

# Slew and capacitance against the Liberty limits across both levels. Each level's sign-off reads the
# other through its views; here a long top wire into a slice pin shows at the slice's cells behind the
# pin, whose limits the slice's views give its input pins. A net driven by a tie cell never switches, and
# the slew that the session gives it from the tie's missing drive is counted apart.
proc tie_driven {pin} {
  set tie 0
  set pins [[get_nets -of_objects $pin] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_driver] && [string match TIE* [get_property [$other instance] ref_name]]} {
      set tie 1
    }
  }
  $pins finish
  return $tie
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 1
set checks [sta::redirect_string_end]
puts $checks
set section ""
set counts {slew 0 tie_slew 0 capacitance 0}
foreach line [split $checks "\n"] {
  if {[regexp {^max (slew|capacitance)} $line -> section]} continue
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+(-?[\d.]+) \(VIOLATED\)} $line -> name slack]} continue
  if {$section eq "slew" && [tie_driven [get_pins $name]]} {
    dict incr counts tie_slew
    continue
  }
  if {$section eq ""} {
    error "a violation outside a slew or capacitance section: $line"
  }
  dict incr counts $section
  puts "FLAT violation $section $name $slack"
}
puts "FLAT slew_violations [dict get $counts slew]"
puts "FLAT tie_slew_pins [dict get $counts tie_slew]"
puts "FLAT capacitance_violations [dict get $counts capacitance]"

# Worst slack of the paths through each group of slice ports, over the four instances, in ps; "none"
# where no timed path crosses the group in this mode
set port_groups {
  data {d_valid d_tag[*] d_data[*]}
  report {rp_valid rp_data[*] rp_credit}
  reset {rst_n}
  queue_credit {q_credit}
  release_count {pt_release[*]}
  message {m0_valid m0_data[*] m1_valid m1_data[*]}
  register_bus {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*] ready}
  scan {scan_in[*] scan_out[*] scan_en}
}
foreach {group patterns} $port_groups {
  set pins {}
  foreach instance $instances {
    foreach pattern $patterns {
      set pins [concat $pins [get_pins -quiet "$instance/$pattern"]]
    }
  }
  if {![llength $pins]} {
    error "no slice pins for the port group $group"
  }
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
    set worst none
    foreach path $paths {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq "none" || $slack < $worst} {
        set worst [format %.1f $slack]
      }
    }
    puts "FLAT port $group $side $worst ([llength $pins] pins)"
  }
}

# The edge at which a register or macro clock pin captures, or nothing for a clock gate, whose output
# is a clock
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# Clock arrival at every register and macro clock pin of both levels, in ps after the clock's edge.
# The figure is midway between the early and the late arrival, which takes the OCV derate out, as the
# port budgets count it.
set edge_by_pin_type {}
set arrivals {}
set register_pins 0
set unclocked_pins 0
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set pin_type "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"
  if {![dict exists $edge_by_pin_type $pin_type]} {
    dict set edge_by_pin_type $pin_type [active_edge $vertex]
  }
  set edge [dict get $edge_by_pin_type $pin_type]
  if {$edge eq ""} continue
  incr register_pins

  set name [get_full_name $pin]
  set group top
  regexp {^(u_slice\d+)/} $name -> group
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock } [$path tag] -> clock mark]} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      dict lappend found $clock [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
    }
    $paths finish
  }
  if {![dict size $found]} {
    incr unclocked_pins
    continue
  }
  dict for {clock times} $found {
    set latency [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    dict lappend arrivals [list $clock all] [list $latency $name]
    dict lappend arrivals [list $clock $group] [list $latency $name]
  }
}

# Insertion delay and skew by clock, over both levels and for each instance
puts "FLAT clock_pins $register_pins"
puts "FLAT unclocked_pins $unclocked_pins"
foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
  foreach group [concat all top $instances] {
    if {![dict exists $arrivals [list $clock $group]]} continue
    set sorted [lsort -real -index 0 [dict get $arrivals [list $clock $group]]]
    set times [lmap entry $sorted {lindex $entry 0}]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "FLAT clock %s %s pins %d min %.1f max %.1f mean %.1f skew %.1f" $clock $group [llength $times] \
      $earliest $latest $mean [expr {$latest - $earliest}]]
    puts "  earliest $earliest_pin, latest $latest_pin"
  }
}
