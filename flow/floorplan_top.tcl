# emuwren_csb floorplan: four slices around the spine, south strip, pins, taps and power grid
source flow/open.tcl
read_sdc $::env(SDC_FILE)

remove_buffers

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Slices by query, each with its corner of the plan
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "csb_slice"} {
    dict set slices [$inst getName] $inst
  }
}
if {[lsort [dict keys $slices]] ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  error "expected u_slice0 to u_slice3, found [dict keys $slices]"
}
set slice_master [[dict get $slices u_slice0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# The slices stand flush with the core's west, east and north edges, because a strip narrower than
# a strap pitch there gets no power (PDN-0179). Slice origins sit on multiples of 0.192 um in y, where
# the M4 and M6 tracks of both levels coincide, and the plain channel between the pairs stays at or
# under its planned width.
set margin_x 0.216
set margin_y 0.54
set track_step 0.192
set strip $::env(TOP_STRIP)
set channel $::env(TOP_CHANNEL)
set spine $::env(TOP_SPINE)
set core_width [expr {0.054 * ceil((2 * $slice_width + $spine) / 0.054)}]
set core_height [expr {0.54 * ceil(($strip - $margin_y + 2 * $slice_height + $channel + $track_step) / 0.54)}]
set width [expr {$core_width + 2 * $margin_x}]
set height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] -site $::env(SITE)
source $::env(MAKE_TRACKS)
puts [format "top outline: %.3f x %.3f um (1:%.2f), slice %.3f x %.3f um" \
  $width $height [expr {$height / $width}] $slice_width $slice_height]

set west_x $margin_x
set east_x [expr {$margin_x + $core_width - $slice_width}]
set north_y [expr {$track_step * floor(($height - $margin_y - $slice_height) / $track_step)}]
set south_y [expr {$track_step * ceil(($north_y - $channel - $slice_height) / $track_step)}]
puts [format "spine %.3f um, channel %.3f um, south strip %.3f um" \
  [expr {$east_x - $west_x - $slice_width}] [expr {$north_y - $south_y - $slice_height}] $south_y]
set plan [list \
  u_slice0 [list $west_x $south_y R0] \
  u_slice1 [list $east_x $south_y MY] \
  u_slice2 [list $west_x $north_y R0] \
  u_slice3 [list $east_x $north_y MY]]
dict for {name place} $plan {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [dict get $slices $name]
  lassign [$inst getLocation] mx my
  puts [format "slice %s %s at %.3f %.3f" $name [$inst getOrient] [microns $mx] [microns $my]]
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

source flow/pdn_top.tcl

# Horizontal pin layers keep clear of the M6 power straps. The straps start a little inside the core
# (0.456 and 0.648 um, with the core's west edge at 0.216 um); a test against the core edge itself
# found none, and 15 west pins landed in or beside a strap, where detailed routing could not reach them.
set strap_bands {}
set core_west [[$block getCoreArea] xMin]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box xMin] <= $core_west + $dbu} {
        lappend strap_bands [list [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
}

proc m6_free {y bands} {
  foreach band $bands {
    lassign $band low high
    if {$y > $low - 0.2 && $y < $high + 0.2} {
      return 0
    }
  }
  return 1
}

# South edge: the trace port in its own order, then the report channel, centred on the spine
set order {}
set file [open $::env(TOP_SOUTH_PINS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend order $line
  }
}
close $file
set pitch 0.192
set x [expr {$pitch * round(($width - [llength $order] * $pitch) / 2.0 / $pitch)}]
set slot 0
foreach name $order {
  if {[get_ports $name] eq ""} {
    error "south pin $name is no port"
  }
  set layer [lindex $::env(TOP_SOUTH_PIN_LAYERS) [expr {$slot % 2}]]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.032 0.2} -force_to_die_boundary
  set x [expr {$x + $pitch}]
  incr slot
}
puts [format "south pins: %d from %.3f to %.3f um" [llength $order] [expr {$x - $slot * $pitch}] $x]

# West edge: clocks, resets and the register port in the channel between the west slices, scan at
# the west end of the south strip. Nothing can cross a slice below M7, so these are the only ways in.
set channel_pins {}
foreach pattern {clk_core rst_core_n clk_reg rst_reg_n reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_error reg_rdata[*]} {
  lappend channel_pins {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
set strip_pins {}
foreach pattern {scan_en scan_in[*] scan_out[*]} {
  lappend strip_pins {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
set west_pitch 0.096
foreach {names low high} [list $strip_pins $margin_y [expr {$strip - 0.5}] \
                              $channel_pins [expr {$south_y + $slice_height + 0.5}] [expr {$north_y - 0.5}]] {
  set y [expr {$west_pitch * ceil($low / $west_pitch)}]
  set slot 0
  foreach name $names {
    while {$slot % 2 && ![m6_free $y $strap_bands]} {
      set y [expr {$y + $west_pitch}]
      incr slot
    }
    set layer [lindex $::env(TOP_WEST_PIN_LAYERS) [expr {$slot % 2}]]
    set size [expr {$layer eq "M6" ? {0.2 0.032} : {0.2 0.024}}]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size $size -force_to_die_boundary
    set y [expr {$y + $west_pitch}]
    incr slot
  }
  if {$y > $high} {
    error [format "west pins run to %.3f um, past %.3f um" $y $high]
  }
}
puts "west pins: [llength $channel_pins] in the channel, [llength $strip_pins] in the strip"
if {[llength $strap_bands] == 0} {
  error "no M6 strap found at the west edge"
}
puts "M6 strap bands kept clear at the west edge: [llength $strap_bands]"

# One tie cell for each constant load. Synthesis leaves the top one TIELO, whose net reached 784 slice
# inputs along the slices' edges; detailed routing took that net over the slices on M7, dropped onto
# the M6 pins from above and stayed at 10 to 37 M6 shorts against the slices' supply pins (T3). A tie
# beside each pin keeps each of these nets a short stub in the channel.
foreach cell [list $::env(TIELO_CELL) $::env(TIEHI_CELL)] port {L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}
# The top's own scan outputs are tied low in the RTL until the chains take them after placement: their
# new ties would be left driving nothing, so the ports stay open until then
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {![string match {scan_out\[*} [$port getName]] || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} {
    continue
  }
  $port disconnect
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
set ties 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    incr ties
  }
}
puts "tie cells: $ties"

report_design_area
write_db $::env(OUTPUT_DB)
