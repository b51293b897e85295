# csb_slice floorplan: outline, SRAM placement, east-edge pins, taps and power grid
source flow/open.tcl
read_sdc $::env(SDC_FILE)

# Synthesis buffers go; repair puts back what the placed design needs
remove_buffers

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Outline from the synthesized area at the planned utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Since RTL freeze the core is fixed (SLICE_CORE, width and height in um), so that the slice's LEF and
# the top's floorplan stay put; the netlist must still fill it to within a point of the planned
# utilization.
set core_area [expr {($cell_area + $macro_area) / $::env(SLICE_UTILIZATION)}]
set row_pitch 0.54
set site_pitch 0.216
set core_height [expr {$row_pitch * round(sqrt($core_area * $::env(SLICE_ASPECT)) / $row_pitch)}]
set core_width [expr {$site_pitch * ceil($core_area / $core_height / $site_pitch)}]
puts [format "core at %.2f utilization from this netlist: %.3f x %.3f um" $::env(SLICE_UTILIZATION) $core_width $core_height]
if {[info exists ::env(SLICE_CORE)] && $::env(SLICE_CORE) ne ""} {
  lassign $::env(SLICE_CORE) core_width core_height
  set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {abs($utilization - $::env(SLICE_UTILIZATION)) > 0.01} {
    error [format "the frozen core %.3f x %.3f um gives a utilization of %.3f, more than 0.01 from %.2f" \
      $core_width $core_height $utilization $::env(SLICE_UTILIZATION)]
  }
}

# The core stands a row pair inside the die, because rails on the die edge lose their vias
set margin_x $site_pitch
set margin_y $row_pitch
set width [expr {$core_width + 2 * $margin_x}]
set height [expr {$core_height + 2 * $margin_y}]
puts [format "slice outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.3f" \
  $width $height $core_width $core_height $cell_area $macro_area \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] -site $::env(SITE)
source $::env(MAKE_TRACKS)

# Data shadow SRAMs: a row along the south edge, pins facing west into their register channels. The
# westmost channel holds only the first SRAM's pin escapes, so it is narrower, and the column east of
# the row, which takes the data beat's inputs and their hold buffers, is wider.
set data_rams [instances_of $::env(SRAM_DATA_MASTER)]
set channel $::env(SLICE_DATA_CHANNEL)
set x [expr {$margin_x + $::env(SLICE_DATA_WEST)}]
foreach ram $data_rams {
  place_macro -macro_name [$ram getName] -location [list $x $margin_y] -orientation R0
  set x [expr {$x + [microns [[$ram getMaster] getWidth]] + $channel}]
}
set data_row_top [expr {$margin_y + [microns [[[lindex $data_rams 0] getMaster] getHeight]]}]

# Line state SRAMs near the east edge above the data row. The west bank is mirrored, so both face the
# state pipeline between them, and the input queue sits between the east bank and the pins.
lassign [instances_of $::env(SRAM_STATE_MASTER)] west_bank east_bank
set bank_width [microns [[$east_bank getMaster] getWidth]]
set bank_height [microns [[$east_bank getMaster] getHeight]]
set bank_y [expr {$data_row_top + ($height - $margin_y - $data_row_top - $bank_height) / 2.0}]
set east_x [expr {$width - $margin_x - $::env(SLICE_STATE_EAST) - $bank_width}]
set west_x [expr {$east_x - $::env(SLICE_STATE_GAP) - $bank_width}]
place_macro -macro_name [$east_bank getName] -location [list $east_x $bank_y] -orientation R0
place_macro -macro_name [$west_bank getName] -location [list $west_x $bank_y] -orientation MY

foreach inst [concat $data_rams $west_bank $east_bank] {
  lassign [$inst getLocation] mx my
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [microns $mx] [microns $my]]
}

# Rows stop short of the macros, and each row piece gets its own taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

source flow/pdn_slice.tcl

# East-edge pins, grouped by interface from south to north. A mirrored copy sees the same order on its
# west edge, so the spine taps both sides at one height.
set pin_groups {
  {d_valid d_tag\[*\] d_data\[*\]}
  {rp_credit rp_valid rp_data\[*\]}
  {clk_core rst_n}
  {q_credit pt_release\[*\] m0_valid m0_data\[*\] m1_valid m1_data\[*\]}
  {cfg_req cfg_write cfg_addr\[*\] cfg_wdata\[*\] cfg_ack cfg_rdata\[*\] ready}
  {scan_en scan_in\[*\] scan_out\[*\]}
}
set group_gap 1.0

# M6 pins keep clear of the M6 power straps that reach the edge
set strap_bands {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend strap_bands [list [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
}

proc m6_free {y bands} {
  foreach band $bands {
    lassign $band low high
    if {$y > $low - 0.1 && $y < $high + 0.1} {
      return 0
    }
  }
  return 1
}

set ordered {}
foreach group $pin_groups {
  set names {}
  foreach pattern $group {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {$matched eq ""} {
      error "no slice port matches $pattern"
    }
    lappend names {*}$matched
  }
  lappend ordered $names
}

# Pins spread over the core's height at up to 0.192 um, where the M4 and M6 tracks coincide; a
# tighter pitch is snapped to each layer's tracks by place_pin
set pin_count [llength [concat {*}$ordered]]
set room [expr {$core_height - ([llength $ordered] - 1) * $group_gap}]
set pin_pitch [expr {min(0.192, floor(1000.0 * $room / $pin_count) / 1000.0)}]
set span [expr {$pin_count * $pin_pitch + ([llength $ordered] - 1) * $group_gap}]
set y [expr {$margin_y + ($core_height - $span) / 2.0}]
set slot 0
foreach names $ordered {
  foreach name $names {
    lassign $::env(SLICE_PIN_LAYERS) layer upper_layer
    set size {0.2 0.024}
    if {$slot % 2 && [m6_free $y $strap_bands]} {
      set layer $upper_layer
      set size {0.2 0.032}
    }
    place_pin -pin_name $name -layer $layer -location [list $width $y] -pin_size $size -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
    incr slot
  }
  set y [expr {$y + $group_gap}]
}
if {$y > $height - $margin_y + $group_gap} {
  error [format "slice pins run to %.3f um, past the core" $y]
}
puts [format "slice pins: %d on the east edge at a pitch of %.3f um" $pin_count $pin_pitch]

report_design_area
write_db $::env(OUTPUT_DB)
