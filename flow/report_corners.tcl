# Worst and total negative slack of setup and hold at each corner, in ps
proc report_corners {title} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $title $corner {*}$figures]
  }
}

# Clock arrival at each macro clock pin against the mean of the registers, in ps
proc report_macro_clocks {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [sta::find_instance [$inst getName]]
    }
  }
  foreach pin [get_pins -of_objects $macros -filter "is_clock==1"] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
      lassign [::clock_arrival::measure $clock] name pins means
      dict for {corner time} $corners {
        if {![dict exists $means $corner]} {
          continue
        }
        puts [format "macro clock %s %s: %.1f ps, register mean %.1f ps" [get_full_name $pin] $corner \
          [expr {1e12 * $time}] [expr {1e12 * [dict get $means $corner]}]]
      }
    }
  }
}
