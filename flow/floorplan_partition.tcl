source [file dirname [info script]]/setup.tcl

foreach file $lef_files {
  read_lef $file
}
read_verilog $level_dir/synth.v
link_design spm_partition
source $platform/setRC.tcl
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
proc area_um2 { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# measured areas
# Flops are counted at the size of their scan twin, because the scan stage swaps them before placement.
set macro_area 0.0
set cell_area 0.0
set cell_count 0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [area_um2 $master] }]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive tag] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
    incr flop_count
  }
  set cell_area [expr { $cell_area + [area_um2 $master] }]
  incr cell_count
}

# frozen outline
# The core was sized once from the frozen netlist at 50% utilization and an aspect of 1.6, widened to four
# columns of two data macros around a 20 um channel; that outline, 225.666 x 141.210 um of core inside
# 2.16 um margins (229.986 x 145.530 um of die), is now fixed, so that the top and the locked die area
# hold whatever the netlist does. A netlist that no longer fits at 60% stops the stage.
set core_width 225.666
set core_height 141.210
set site_width 0.054
set row_height 0.27
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [area_um2 $tap_master]
set rows [expr { int($core_height / $row_height) }]
set tap_total [expr { $rows * ($core_width / 50.0 + 8) * $tap_area }]
if { ($cell_area + $tap_total + $macro_area) / ($core_width * $core_height) > 0.6 } {
  error [format "the netlist needs %.1f um2, over 60%% of the frozen core" [expr { $cell_area + $tap_total + $macro_area }]]
}

# floor of four sub-bank columns
# Each column holds two data macros pin edge to pin edge around a channel, the west one mirrored. The
# low half of the sub-bank's lines (u_low_ram) goes west.
set ram_master [$db findMaster fakeram_256x128]
set state_master [$db findMaster fakeregfile_64x64]
set ram_width [expr { double([$ram_master getWidth]) / $dbu }]
set ram_height [expr { double([$ram_master getHeight]) / $dbu }]
set state_width [expr { double([$state_master getWidth]) / $dbu }]
set state_height [expr { double([$state_master getHeight]) / $dbu }]
set columns 4
set min_channel 20.0
set band 50.0
if { $columns * (2 * $ram_width + $min_channel) > $core_width || $ram_height + $band > $core_height } {
  error "the frozen core is too small for four columns with $min_channel um channels and a $band um band"
}

# margins keep the pins outside the core, and a 2.16 um step puts the rows and the macro pins on their tracks
set margin 2.16
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
source $platform/openRoad/make_tracks.tcl

set report [open $level_dir/reports/floorplan.txt w]
puts $report [format "standard cells %d, of which flops %d" $cell_count $flop_count]
puts $report [format "cell area with scan flops %.1f um2" $cell_area]
puts $report [format "tap estimate %.1f um2" $tap_total]
puts $report [format "macro area %.1f um2 in %d macros" $macro_area [llength $macros]]
puts $report [format "core %.3f x %.3f um = %.1f um2, utilization %.3f" \
  $core_width $core_height [expr { $core_width * $core_height }] \
  [expr { ($cell_area + $tap_total + $macro_area) / ($core_width * $core_height) }]]
puts $report [format "die %.3f x %.3f um = %.1f um2" $die_width $die_height [expr { $die_width * $die_height }]]

# macros by sub-bank
set data_rams {}
set state_rams {}
foreach inst $macros {
  set bank [sub_bank_of [$inst getName]]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { dict lappend data_rams $bank $inst }
    fakeregfile_64x64 { dict lappend state_rams $bank $inst }
    default { error "unexpected macro [$inst getName]" }
  }
}
if { [lsort -integer [dict keys $data_rams]] ne {0 1 2 3} || [lsort -integer [dict keys $state_rams]] ne {0 1 2 3} } {
  error "expected data and state macros of sub-banks 0 to 3, found [dict keys $data_rams] and [dict keys $state_rams]"
}

# The spare width goes into the channels, so the outer macros stand on the west and east core edges.
set channel [expr { ($core_width - $columns * 2 * $ram_width) / $columns }]
set column_width [expr { 2 * $ram_width + $channel }]

# A mirrored state macro has its pin centres on the M4 tracks (0.012 um plus a multiple of 0.048) when its
# origin is 0.008 um above a multiple of 0.048.
set track 0.048
set state_pin_offset 0.008
set state_pin_share 0.6
puts $report [format "channel %.3f um, band %.3f um" $channel [expr { $core_height - $ram_height }]]
for { set bank 0 } { $bank < $columns } { incr bank } {
  set pair [lsort -dictionary [lmap inst [dict get $data_rams $bank] { $inst getName }]]
  if { [string match *low* [lindex $pair 1]] } {
    set pair [lreverse $pair]
  }
  set state [dict get $state_rams $bank]
  if { [llength $pair] != 2 || [llength $state] != 1 } {
    error "sub-bank $bank has [llength $pair] data and [llength $state] state macros"
  }
  set west_x [expr { $margin + $bank * $column_width }]
  set east_x [expr { $west_x + $ram_width + $channel }]
  set west_x [expr { ceil(($west_x - $margin) / $site_width - 0.001) * $site_width + $margin }]
  set east_x [expr { floor(($east_x - $margin) / $site_width + 0.001) * $site_width + $margin }]
  place_macro -macro_name [lindex $pair 0] -location [list $west_x $margin] -orientation MY
  place_macro -macro_name [lindex $pair 1] -location [list $east_x $margin] -orientation R0

  # state macro inside the channel at its north end
  # Above the data macros it would stand in the band and cut the band's horizontal tracks to half its
  # height, which is where the port-to-sub-bank buses cross. It is mirrored (MX) so that its read data
  # pins are next to the channel mouth and the hazard check, and its pin side gets the wider gap.
  set state_gap [expr { ($channel - $state_width) * $state_pin_share }]
  set state_x [expr { $west_x + $ram_width + $state_gap }]
  set state_x [expr { floor(($state_x - $margin) / $site_width + 0.5) * $site_width + $margin }]
  set state_y [expr { $margin + $ram_height - $state_height }]
  set state_y [expr { floor(($state_y - $state_pin_offset) / $track) * $track + $state_pin_offset }]
  place_macro -macro_name [[lindex $state 0] getName] -location [list $state_x $state_y] -orientation MX
  puts $report [format "sub-bank %d: %s MY at %.3f, %s R0 at %.3f, %s MX at %.3f %.3f" $bank \
    [lindex $pair 0] $west_x [lindex $pair 1] $east_x [[lindex $state 0] getName] $state_x $state_y]
}

# macro legality
# Every macro must be fixed, inside the core, on the site grid and clear of every other macro.
set core [$block getCoreArea]
set site_dbu [expr { round($site_width * $dbu) }]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    error "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "macro $name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_dbu != 0 } {
    error "macro $name is off the site grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
      error "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# pins on the spine edge
# Each port keeps its pins together, request and response bits interleaved, with clk and walk_done at the middle.
proc port_pins { port } {
  set names {}
  foreach field {req_valid req_write req_acquire req_release req_credit rsp_avail rsp_pop rsp_valid} {
    lappend names port${port}_$field
  }
  foreach {field width} {req_sub_bank 2 req_line 9 req_op_id 4} {
    for { set i 0 } { $i < $width } { incr i } {
      lappend names "port${port}_${field}\[$i\]"
    }
  }
  for { set i 0 } { $i < 128 } { incr i } {
    lappend names "port${port}_req_wdata\[$i\]" "port${port}_rsp_rdata\[$i\]"
  }
  return $names
}
set spine_pins [concat [port_pins 0] [port_pins 1] {clk walk_done} [port_pins 2] [port_pins 3]]
set pitch [expr { floor(($core_width - 4.0) / [llength $spine_pins] / $track) * $track }]
if { $pitch < 2 * $track } {
  error "spine edge too short for [llength $spine_pins] pins"
}
set first_x [expr { $margin + ($core_width - $pitch * ([llength $spine_pins] - 1)) / 2 }]
set first_x [expr { 0.012 + floor(($first_x - 0.012) / $track) * $track }]
set x $first_x
foreach name $spine_pins {
  if { [$block findBTerm $name] eq "NULL" } {
    error "spine pin $name is not a port of spm_partition"
  }
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.48} -force_to_die_boundary
  set x [expr { $x + $pitch }]
}
puts $report [format "spine pins %d at %.3f um pitch from x = %.3f" [llength $spine_pins] $pitch $first_x]

# short edges carry the ring, its clock and the resets, level with the band
proc short_edge_pins { names x } {
  set pitch 0.192
  set y [expr { 0.012 + floor(($::margin + $::ram_height + 10.0) / 0.048) * 0.048 }]
  foreach name $names {
    if { [[ord::get_db_block] findBTerm $name] eq "NULL" } {
      error "pin $name is not a port of spm_partition"
    }
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.48 0.024} -force_to_die_boundary
    set y [expr { $y + $pitch }]
  }
}
proc ring_pins { side } {
  set names {}
  foreach {field width} {valid 1 write 1 hop 4 register 4 data 24 status 2} {
    if { $width == 1 } {
      lappend names ring_${side}_$field
    } else {
      for { set i 0 } { $i < $width } { incr i } {
        lappend names "ring_${side}_${field}\[$i\]"
      }
    }
  }
  return $names
}
short_edge_pins [concat {rst_n ring_rst_n ring_clk} [ring_pins in]] 0
short_edge_pins [ring_pins out] $die_width

# scan pins on the outer edge, two chains in each channel mouth
for { set bank 0 } { $bank < $columns } { incr bank } {
  set x [expr { $margin + $bank * $column_width + $ram_width + $channel / 2 - 0.48 }]
  set x [expr { 0.012 + floor(($x - 0.012) / $track) * $track }]
  set names [list "scan_in\[[expr { 2 * $bank }]\]" "scan_out\[[expr { 2 * $bank }]\]" \
    "scan_in\[[expr { 2 * $bank + 1 }]\]" "scan_out\[[expr { 2 * $bank + 1 }]\]"]
  if { $bank == 0 } {
    lappend names scan_en
  }
  if { $bank == $columns - 1 } {
    lappend names test_mode
  }
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.48} -force_to_die_boundary
    set x [expr { $x + 0.192 }]
  }
}

# every port placed
foreach term [$block getBTerms] {
  if { [$term getFirstPinPlacementStatus] eq "NONE" } {
    error "port [$term getName] has no place on the edge"
  }
}

# taps and end caps
# The halo leaves 2 um between macro edges and the first row site for pin access. Row pieces under 14 um,
# where halos meet, are removed, because they get no tap and their rails reach no strap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

set tap_count 0
set tap_area_placed 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]] } {
    incr tap_count
    set tap_area_placed [expr { $tap_area_placed + $tap_area }]
  }
}
puts $report [format "taps %d, %.1f um2, utilization with them %.3f" $tap_count $tap_area_placed \
  [expr { ($cell_area + $tap_area_placed + $macro_area) / ($core_width * $core_height) }]]
close $report

write_db $level_dir/2_floorplan.odb
