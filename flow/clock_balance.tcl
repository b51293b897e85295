# Clock tree balancing across clock gates, at the slow corner on placement parasitics
#
# The tree builder gives the clock gates a tree of their own from the root, and the registers behind a
# gate come out up to 60 ps ahead of the ungated ones. Each early branch gets clock buffers in front
# of it until its mean arrival is within CLOCK_BALANCE_TOLERANCE of its clock's target, the given percentile of
# every register's and macro's arrival in the tree as built. A branch is a clock gate with everything behind it, or a leaf
# net of the register tree. A hardened block's clock pin counts with the mean arrival at its registers
# (macro_latency, by master).

# Arrival midway between early and late at every register and macro clock pin, with its branch
proc clock_branch_arrivals {scene macro_latency} {
  set block [ord::get_db_block]
  set pins [sta::all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "is_clock==1"] {
        lappend pins $pin
      }
    }
  }

  set branches [dict create]
  foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    set net [$db_pin getNet]
    if {$net eq "NULL"} continue
    set vertex [lindex [$pin vertices] 0]
    set times {}
    set clock ""
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $scene && [string match "*(clock prop)*" [$path tag]]} {
          lappend times [expr {1e12 * [$path arrival]}]
          set clock [lindex [$path tag] 3]
        }
      }
      $paths finish
    }
    if {[llength $times] != 2} continue

    # Up the tree through buffers to a clock gate, or to the leaf net
    set branch [list $clock net [$net getName]]
    set walk $net
    while {1} {
      set driver ""
      foreach term [$walk getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set branch [list $clock gate [$inst getName]]
        break
      }
      set input ""
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
          set input [$term getNet]
        }
      }
      if {$input eq ""} break
      set walk $input
    }
    set offset 0
    set master [[$db_pin getInst] getMaster]
    if {[$master isBlock] && [dict exists $macro_latency [$master getName]]} {
      set offset [dict get $macro_latency [$master getName]]
    }
    dict lappend branches $branch [expr {([lindex $times 0] + [lindex $times 1]) / 2 + $offset}]
  }
  return $branches
}

proc balance_clock_branches {scene percentile tolerance buffer passes {macro_latency {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set target [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    report_wns > /dev/null
    set branches [clock_branch_arrivals $scene $macro_latency]
    # Each clock's target is set once, from the tree as built
    set clocks [lsort -unique [lmap branch [dict keys $branches] {lindex $branch 0}]]
    foreach clock $clocks {
      set all {}
      dict for {branch times} $branches {
        if {[lindex $branch 0] eq $clock} {
          lappend all {*}$times
        }
      }
      set all [lsort -real $all]
      if {$pass == 1} {
        dict set target $clock [lindex $all [expr {int($percentile / 100.0 * ([llength $all] - 1))}]]
      }
      puts [format "clock balance pass %d: %s, %d pins from %.1f to %.1f ps, target %.1f ps" $pass $clock \
        [llength $all] [lindex $all 0] [lindex $all end] [dict get $target $clock]]
    }

    set moved 0
    dict for {branch times} $branches {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lassign $branch clock kind name
      if {$mean >= [dict get $target $clock] - $tolerance} continue
      if {$kind eq "gate"} {
        set inst [$block findInst $name]
        set loads {}
        foreach term [$inst getITerms] {
          if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            lappend loads [sta::find_pin "$name/[[$term getMTerm] getName]"]
          }
        }
      } else {
        set inst ""
        set loads {}
        foreach term [[$block findNet $name] getITerms] {
          if {[$term isInputSignal]} {
            lappend loads [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
          } elseif {[$term isOutputSignal]} {
            set inst [$term getInst]
          }
        }
      }
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $buffer -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbal_$added -net_name clkbal_net_$added
      # insert_buffer appends a number to the names it is given, so the new net is found from a load
      [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
      incr added
      incr moved
    }
    puts "clock balance pass $pass: $moved branches delayed"
    if {$moved == 0} break
  }
  detailed_placement
  estimate_parasitics -placement
  puts "clock balance: $added buffers"
}
