# Views of the slice for the top: an abstract LEF, or a Liberty view of one corner
source flow/open.tcl

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)

  # The bloated obstructions reach 2.5 um past the outline, which would close the top's channels;
  # clip them to the outline
  set die [$block getDieArea]
  set x_max [expr {[$die xMax] / double($dbu)}]
  set y_max [expr {[$die yMax] / double($dbu)}]
  set file [open $::env(OUTPUT)]
  set lines [split [read $file] "\n"]
  close $file
  set obstruction 0
  set clipped {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set obstruction 1
    }
    if {$obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set line [format "%s%.3f %.3f %.3f %.3f ;" $indent [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
        [expr {min($x2, $x_max)}] [expr {min($y2, $y_max)}]]
    }
    lappend clipped $line
  }
  set file [open $::env(OUTPUT) w]
  puts -nonewline $file [join $clipped "\n"]
  close $file
} else {
  # The view is written without a driver on the clock port. A routed slice is timed with its tree and
  # extracted parasitics, a placed one with ideal clocks.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set ::csb_liberty_view 1
  set ::clock_tree_built $routed
  read_sdc $::env(SDC_FILE)
  if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(OUTPUT)
}
