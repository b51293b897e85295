# Clock arrival spread over every register and SRAM clock pin of one level, and hold buffer count
read_db $::env(INPUT_DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
source $::env(SET_RC_TCL)
# Arrival counts from the clock pin, as in the slice's timing views
set ::csb_liberty_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Arrivals are searched with the worst slack
report_wns
report_worst_slack -min

# The edge at which a clock pin captures, or nothing for a clock gate, whose output is a clock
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

# Clock pins of registers, and of SRAMs, whose views have no register groups
set pins [sta::all_registers -clock_pins]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "is_clock==1"] {
      lappend pins $pin
    }
  }
}
# A block's clock pin is a register clock pin too where its view has checks against it
set pins [lsort -unique $pins]

# Arrival midway between early and late, which takes the OCV derate out, in ps after the clock's edge
set arrivals {}
set unclocked 0
set edge_by_pin_type {}
foreach pin $pins {
  set vertex [lindex [$pin vertices] 0]
  set pin_type "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"
  if {![dict exists $edge_by_pin_type $pin_type]} {
    set edge [active_edge $vertex]
    if {$edge eq "" && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set edge rise
    }
    dict set edge_by_pin_type $pin_type $edge
  }
  set edge [dict get $edge_by_pin_type $pin_type]
  if {$edge eq ""} continue

  set name [get_full_name $pin]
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
    incr unclocked
    continue
  }
  set group [lindex [split $name "./"] 0]
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    set group sram
  }
  dict for {clock times} $found {
    set latency [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    dict lappend arrivals [list $clock all] [list $latency $name]
    dict lappend arrivals [list $clock $group] [list $latency $name]
  }
}
if {![dict size $arrivals]} {
  error "no clocked register or SRAM clock pin found"
}

puts "SPREAD unclocked_pins $unclocked"
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock group
  set sorted [lsort -real -index 0 [dict get $arrivals $key]]
  set times [lmap entry $sorted {lindex $entry 0}]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "SPREAD %s %s pins %d min %.1f max %.1f mean %.1f spread %.1f" $clock $group [llength $times] \
    $earliest $latest $mean [expr {$latest - $earliest}]]
  if {$group eq "all"} {
    puts "  earliest $earliest_pin, latest $latest_pin"
  }
}

# Cells, and hold buffers by the stage that added them
set cells 0
set hold 0
set eco_hold 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} continue
  if {[$inst isEndCap]} continue
  incr cells
  set name [$inst getName]
  if {[string match hold* $name]} {
    incr hold
  } elseif {[string match eco_hold* $name]} {
    incr eco_hold
  }
}
puts "SPREAD cells $cells hold_buffers $hold eco_hold_buffers $eco_hold"
