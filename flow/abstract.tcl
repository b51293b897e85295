# Views of the slice for the top: an abstract LEF, or a Liberty view of one corner
source flow/open.tcl

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)

  # Each obstruction covers the whole outline, on every layer that the abstract names and on every
  # routing layer up to the slice's top one. The bloated shapes of a placed slice stop short of the
  # outline where its wires later run out to the pins, and reach 2.5 um past it on a routed one; the
  # full outline is what the routed slice occupies, and it keeps the LEF the same from the placed slice
  # to the routed one.
  set die [$block getDieArea]
  set outline [format "%.3f %.3f %.3f %.3f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set file [open $::env(OUTPUT)]
  set lines [split [read $file] "\n"]
  close $file
  set named {}
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend named $layer
    }
  }
  set routing 1
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING" && $routing || $name in $named} {
      lappend layers $name
    }
    if {$name eq $::env(MAX_ROUTING_LAYER)} {
      set routing 0
    }
  }
  set output {}
  set obstruction 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set obstruction 1
      lappend output $line
      foreach layer $layers {
        lappend output "    LAYER $layer ;" "     RECT  $outline ;"
      }
      continue
    }
    if {$obstruction && [string trim $line] eq "END"} {
      set obstruction 0
    }
    if {!$obstruction} {
      lappend output $line
    }
  }
  set file [open $::env(OUTPUT) w]
  puts -nonewline $file [join $output "\n"]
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

  # write_timing_model gives the input pins no slew limit, so a slow wire into the slice would pass the
  # top's repair and sign-off. Each input pin gets the limit under which the slice was signed off: the
  # smallest Liberty limit, at this corner, of the slice's pins that the input's net drives. An input
  # that drives nothing, and a clock input while the clocks are ideal (the placed slice's views, whose
  # clock nets have no slew check), get the smallest limit of the others.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set limits {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    set limit ""
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
      with_output_to_variable text [list report_check_types -max_slew -net [get_nets [$net getName]] -verbose]
      if {![regexp {max slew\s+([0-9.]+)} $text -> limit]} {
        if {$routed || $name ni $clock_ports} {
          error "no slew limit read for the input $name: $text"
        }
        puts "input pin slew limit: $name is an ideal clock here and takes the smallest limit of the others"
      }
    }
    dict set limits $name $limit
  }
  set known [lsort -real [lsearch -all -inline -not [dict values $limits] ""]]
  if {[llength $known] == 0} {
    error "no input pin of $::env(DESIGN) has a slew limit"
  }
  set default [lindex $known 0]
  set file [open $::env(OUTPUT)]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set pin ""
  set written 0
  foreach line $lines {
    lappend output $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {![regexp {^(\s*)direction : (\S+);} $line -> indent direction]} {
      continue
    }
    if {$pin ne "" && $direction eq "input"} {
      set bterm [$block findBTerm $pin]
      if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
        set pin ""
        continue
      }
      if {![dict exists $limits $pin]} {
        error "the view's input pin $pin is not a port of $::env(DESIGN)"
      }
      set limit [dict get $limits $pin]
      if {$limit eq ""} {
        set limit $default
      }
      lappend output "${indent}max_transition : [format %.2f $limit];"
      incr written
    }
    set pin ""
  }
  if {$written != [dict size $limits]} {
    error "slew limits written on $written input pins of [dict size $limits]"
  }
  set file [open $::env(OUTPUT) w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts "input pin slew limits: $written pins, [lindex $known 0] to [lindex $known end] ps,\
    [expr {[dict size $limits] - [llength $known]}] pins with no load or an ideal clock at $default ps"
}
