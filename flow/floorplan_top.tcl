source [file dirname [info script]]/setup.tcl

foreach file $lef_files {
  read_lef $file
}
read_verilog $level_dir/synth.v
link_design spm_top
source $platform/setRC.tcl
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# outline from the partition's own outline
# Two rows of four partitions stand around the spine, 7.2 um apart (at most 12 um), 10.8 um in from the die's
# east and west edges and 5.4 um from its north and south edges. The ring's hops from partition 3 and from
# partition 7 rise beside the end partitions, where 10.8 um channels and 5.4 um ends left 3.3 um of core
# and half of the east end's first-pass router faults (run t35), against about 25 in each channel. The
# spine started at 80 um and is sized from the top's global-route congestion: at 80 um the
# routed guides of run t26 filled 74 to 86% of the M2 tracks and 70 to 82% of M4 and M6 over the 300 um
# around the hub, where the detailed router left 54,657 faults after its first pass. 110 um brings the
# hub to about 60% on each of the three east-west layers.
set partition_master [$db findMaster spm_partition]
set partition_width [expr { double([$partition_master getWidth]) / $dbu }]
set partition_height [expr { double([$partition_master getHeight]) / $dbu }]
set gap 7.2
set row_end 10.8
set edge 5.4
set spine 110.0
if { [info exists ::env(SPINE_HEIGHT)] } {
  set spine $::env(SPINE_HEIGHT)
}
set die_width [expr { 4 * $partition_width + 3 * $gap + 2 * $row_end }]
set die_height [expr { 2 * $partition_height + $spine + 2 * $edge }]
set die_width [expr { ceil($die_width / 0.432) * 0.432 }]
set die_height [expr { ceil($die_height / 0.432) * 0.432 }]
set margin 2.16
set core_right [expr { $margin + floor(($die_width - 2 * $margin) / 0.054) * 0.054 }]
set core_top [expr { $margin + floor(($die_height - 2 * $margin) / 0.27) * 0.27 }]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set report [open $level_dir/reports/floorplan.txt w]
puts $report [format "partition %.3f x %.3f um" $partition_width $partition_height]
puts $report [format "die %.3f x %.3f um = %.1f um2, spine %.1f um" $die_width $die_height \
  [expr { $die_width * $die_height }] $spine]

# partitions by name, south row R0 and north row mirrored about the x axis, each row west to east
# The x offset is kept on the 0.048 um M5 track pitch, so the spine-edge pins of every copy land on tracks.
set row_width [expr { 4 * $partition_width + 3 * $gap }]
set first_x [expr { floor(($die_width - $row_width) / 2 / 0.048) * 0.048 }]
set south_y $edge
set north_y [expr { $edge + $partition_height + $spine }]
for { set index 0 } { $index < 8 } { incr index } {
  set inst [$block findInst u_partition_$index]
  if { $inst eq "NULL" } {
    error "no instance u_partition_$index"
  }
  set column [expr { $index % 4 }]
  set x [expr { $first_x + $column * ceil(($partition_width + $gap) / 0.048) * 0.048 }]
  if { $index < 4 } {
    place_macro -macro_name u_partition_$index -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name u_partition_$index -location [list $x $north_y] -orientation MX
  }
  set box [$inst getBBox]
  puts $report [format "u_partition_%d %s at (%.3f, %.3f)" $index [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}
set spine_bottom [expr { $edge + $partition_height }]
set spine_top [expr { $spine_bottom + $spine }]
puts $report [format "spine from y = %.3f to %.3f um" $spine_bottom $spine_top]

# partition legality
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    error "block $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "block $name lies outside the core"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
      error "block $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# engine ports at the spine, matrix to the east and vector and DMA to the west
# Each port keeps its pins together on M4, every third track, request and response bits interleaved.
proc engine_pins { prefix } {
  set names {}
  foreach field {req_valid req_ready req_write req_acquire req_release rsp_valid idle} {
    lappend names ${prefix}_$field
  }
  foreach {field width} {req_addr 14 req_op_id 4} {
    for { set i 0 } { $i < $width } { incr i } {
      lappend names "${prefix}_${field}\[$i\]"
    }
  }
  for { set i 0 } { $i < 128 } { incr i } {
    lappend names "${prefix}_req_wdata\[$i\]" "${prefix}_rsp_rdata\[$i\]"
  }
  return $names
}
proc edge_pins { names x y_start pitch layer } {
  set y [expr { 0.012 + round(($y_start - 0.012) / 0.048) * 0.048 }]
  foreach name $names {
    if { [[ord::get_db_block] findBTerm $name] eq "NULL" } {
      error "pin $name is not a port of spm_top"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.48 0.024} -force_to_die_boundary
    set y [expr { $y + $pitch }]
  }
  return $y
}
set spine_middle [expr { ($spine_bottom + $spine_top) / 2 }]
set east [concat [engine_pins mat0] [engine_pins mat1]]
set west [concat [engine_pins vec] [engine_pins dma]]
# Every third track (0.144 um): at every second one, each port's 281 pins took 27 um of its 53 um half of
# the spine, its port stage gathered at 60% beside them, and the spine's ends held 72% of run t34's router
# faults. The 562 pins of an edge now take 81 um of the spine's 106.
set pin_pitch 0.144
foreach {names x} [list $east $die_width $west 0] {
  set length [expr { [llength $names] * $pin_pitch }]
  if { $length > $spine } {
    error "[llength $names] pins do not fit the spine edge"
  }
  edge_pins $names $x [expr { $spine_middle - $length / 2 }] $pin_pitch M4
}

# ring, resets and the top's own scan chains on the west edge, north of the spine
proc bus { name width } {
  set names {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend names "$name\[$i\]"
  }
  return $names
}
set ring {}
foreach side {in out} {
  lappend ring ring_${side}_valid ring_${side}_write
  foreach {field width} {hop 4 register 4 data 24 status 2} {
    lappend ring {*}[bus ring_${side}_$field $width]
  }
}
lappend ring ring_in_ready
set west_north [concat {ring_clk ring_rst_n scan_en test_mode} $ring]
for { set chain 0 } { $chain < 8 } { incr chain } {
  lappend west_north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
edge_pins $west_north 0 [expr { $spine_top + 10 }] 0.192 M4

# the core clock enters at the southwest corner
edge_pins {clk} 0 [expr { $margin + 2 }] 0.192 M4

# The core reset forces every ready low within the cycle, at both ends of the spine, so its pin is at the
# middle of the south edge, in the channel between partitions 1 and 2.
set reset_x [expr { 0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048 }]
place_pin -pin_name rst_n -layer M5 -location [list $reset_x 0] -pin_size {0.024 0.48} -force_to_die_boundary

# partition chains opposite each partition, on the south edge for the south row and the north edge for the north row
for { set index 0 } { $index < 8 } { incr index } {
  set box [[$block findInst u_partition_$index] getBBox]
  set x [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu - 1.6 }]
  set x [expr { 0.012 + round(($x - 0.012) / 0.048) * 0.048 }]
  set y [expr { $index < 4 ? 0 : $die_height }]
  for { set chain 0 } { $chain < 8 } { incr chain } {
    set bit [expr { 8 + 8 * $index + $chain }]
    foreach name [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
      place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.48} -force_to_die_boundary
      set x [expr { $x + 0.192 }]
    }
  }
}

foreach term [$block getBTerms] {
  if { [$term getFirstPinPlacementStatus] eq "NONE" } {
    error "port [$term getName] has no place on the edge"
  }
}

# taps and end caps, rows cut 2 um around the partitions
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14
close $report

write_db $level_dir/2_floorplan.odb
