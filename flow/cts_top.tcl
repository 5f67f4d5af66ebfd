source [file dirname [info script]]/setup.tcl
source $flow_dir/timing_figures.tcl
source $flow_dir/trunk_rc.tcl
open_stage $level_dir/placed.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $level_dir/reports

# The leaf trees run on M4 and M5 (19 ohm/um on M5), while the platform's clock estimate is the M2 to M3
# average. The trunk is annotated apart below, because it runs on M6 and M7 at double width.
set_wire_rc -clock -layer M5

# port buffers
# Sign-off wants a buffer behind every port. The top's scan ports ran straight to the partitions' scan pins,
# and some address and ring inputs reached logic beside a buffer (80 and 17 ports in run t27), since the
# timing repairs had removed buffers. The ports are buffered here, ahead of the tree, and every later repair
# at the top keeps buffers (-skip_buffer_removal). Clock ports and the inputs held by case analysis are left
# out by the command; those have their trees.
buffer_ports -inputs -outputs
detailed_placement

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

# clock buffer on the nearest free site of a row, fixed
# Each buffer is placed on a site that no fixed cell covers, so that the later legalisations move the
# logic around it and never the buffer.
proc place_clock_buffer { name master_name x y } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    error "no cell $master_name"
  }
  set width [$master getWidth]
  set best ""
  set best_distance 1e12
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set distance_y [expr { abs([$box yMin] - $y) }]
    if { $distance_y > 20 * $::dbu } {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set origin [$box xMin]
    set sites [expr { round(double($x - $origin) / $site_width) }]
    set sites [expr { max(0, min($sites, ([$box xMax] - $origin - $width) / $site_width)) }]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16} {
      set left [expr { $origin + ($sites + $step) * $site_width }]
      if { $left < $origin || $left + $width > [$box xMax] } {
        continue
      }
      if { [fixed_cell_at $left [$box yMin] [expr { $left + $width }] [$box yMax]] } {
        continue
      }
      set distance [expr { abs($left - $x) + $distance_y }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list $left [$box yMin] [$row getOrient]]
      }
      break
    }
  }
  if { $best eq "" } {
    error "no free site for $name near ([microns $x], [microns $y]) um"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lassign $best left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  lappend ::fixed_boxes [list $left $bottom [expr { $left + $width }] [expr { $bottom + [$master getHeight] }]]
  return $inst
}

proc fixed_cell_at { x0 y0 x1 y1 } {
  foreach box $::fixed_boxes {
    lassign $box a0 b0 a1 b1
    if { $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1 } {
      return 1
    }
  }
  return 0
}

# A net must not share its name with an instance, or SPEF nodes such as NAME:3 are read as pins.
proc clock_net { name } {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  return $net
}


# fixed cells that clock buffers must avoid
set fixed_boxes {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    set box [$inst getBBox]
    if { ![[$inst getMaster] isBlock] } {
      lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# spine between the two rows of partitions
set die [$block getDieArea]
set middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set spine_low [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] < $middle_y } {
    set spine_low [expr { max($spine_low, [$box yMax]) }]
  } else {
    set spine_high [expr { min($spine_high, [$box yMin]) }]
  }
}
set spine_y [expr { ($spine_low + $spine_high) / 2 }]

# trunk and balanced branches from a clock port to the eight partition pins
# The first buffer stands at the port. The wire then runs on M7 to the middle of the spine, which the
# partitions leave as the only rows near the die edge, and east along the spine on M6 with a buffer every
# trunk_step, to the point midway between the outer columns of partition pins. From there a buffer halfway
# along each half drives one buffer per column, which feeds the column's two partition pins. Every buffer
# is SLVT, which took about 55 ps off the 380 ps that LVT buffers gave at the slow corner to the clk pins,
# against their 350 ps budget. Returns the column nets, west to east, and the top's own sinks.
set trunk_cell BUFx16f_ASAP7_75t_SL
set trunk_step [expr { 240 * $dbu }]
set trunk_nets {}
set partition_pins {}
proc build_distribution { port_name prefix } {
  set port [$::block findBTerm $port_name]
  set root_net [$port getNet]
  lassign [pin_centre [lindex [$port getBPins] 0]] port_x port_y

  # sinks
  set pins {}
  set top_sinks {}
  foreach term [$root_net getITerms] {
    if { [$term isOutputSignal] } {
      continue
    }
    if { [[[$term getInst] getMaster] isBlock] } {
      lappend pins $term
    } else {
      lappend top_sinks $term
    }
  }
  if { [llength $pins] != 8 } {
    error "expected 8 partition pins on $port_name, found [llength $pins]"
  }
  foreach term [concat $pins $top_sinks] {
    $term disconnect
  }
  dict set ::partition_pins $port_name $pins

  # partition pin columns, west to east
  set columns {}
  foreach term $pins {
    lassign [pin_centre $term] x y
    dict lappend columns [expr { round(double($x) / $::dbu) }] $term
  }
  set column_keys [lsort -integer [dict keys $columns]]
  if { [llength $column_keys] != 4 } {
    error "the partition pins of $port_name stand in [llength $column_keys] columns, not 4"
  }
  set column_x {}
  foreach key $column_keys {
    set xs [lmap term [dict get $columns $key] { lindex [pin_centre $term] 0 }]
    lappend column_x [expr { ([lindex $xs 0] + [lindex $xs 1]) / 2 }]
  }
  set centre_x [expr { ([lindex $column_x 0] + [lindex $column_x 3]) / 2 }]

  # trunk
  set x [expr { $port_x + 2 * $::dbu }]
  set points [list [list $x $port_y] [list $x $::spine_y]]
  set x [expr { $x + $::trunk_step }]
  while { $x < $centre_x - $::trunk_step / 2 } {
    lappend points [list $x $::spine_y]
    set x [expr { $x + $::trunk_step }]
  }
  lappend points [list $centre_x $::spine_y]
  set net $root_net
  set index 0
  foreach point $points {
    lassign $point x y
    set inst [place_clock_buffer ${prefix}_trunk_$index $::trunk_cell $x $y]
    [$inst findITerm A] connect $net
    set net [clock_net ${prefix}_trunk_$index]
    [$inst findITerm Y] connect $net
    lappend ::trunk_nets $net
    incr index
  }

  # branches
  set column_nets {}
  foreach half {0 1} {
    set left [lindex $column_x [expr { 2 * $half }]]
    set right [lindex $column_x [expr { 2 * $half + 1 }]]
    set half_buffer [place_clock_buffer ${prefix}_half_$half $::trunk_cell [expr { ($left + $right) / 2 }] $::spine_y]
    [$half_buffer findITerm A] connect $net
    set half_net [clock_net ${prefix}_half_$half]
    [$half_buffer findITerm Y] connect $half_net
    lappend ::trunk_nets $half_net
    foreach column [list [expr { 2 * $half }] [expr { 2 * $half + 1 }]] {
      set column_buffer [place_clock_buffer ${prefix}_column_$column $::trunk_cell [lindex $column_x $column] $::spine_y]
      [$column_buffer findITerm A] connect $half_net
      set column_net [clock_net ${prefix}_column_$column]
      [$column_buffer findITerm Y] connect $column_net
      foreach term [dict get $columns [lindex $column_keys $column]] {
        $term connect $column_net
      }
      lappend ::trunk_nets $column_net
      lappend column_nets $column_net
    }
  }
  return [list $column_nets $column_x $top_sinks]
}

lassign [build_distribution clk clk] column_nets column_x top_sinks
lassign [build_distribution ring_clk ring_clk] ring_column_nets ring_column_x ring_sinks
set partitions [dict get $partition_pins clk]
if { [llength $top_sinks] == 0 } {
  error "no top register on clk"
}
set branch_cell $trunk_cell

# trunk wires at double width and spacing on M6 and M7
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}

# top ring registers
# The ring node's registers sit at the west end of the spine, and the ring reset stage of each partition
# pair stands beside that pair's pins. Each register is tapped on its nearest ring clock column, with a
# tree of its own below each tap. With one tap on the westmost column, the timing repair copied that tap
# for the reset stages 240 to 640 um away and hung the copies on the column's net, whose slew then reached
# 2.2 ns at their inputs (run t27).
set ring_groups {}
foreach term $ring_sinks {
  lassign [pin_centre $term] x y
  set nearest 0
  foreach column {1 2 3} {
    if { abs($x - [lindex $ring_column_x $column]) < abs($x - [lindex $ring_column_x $nearest]) } {
      set nearest $column
    }
  }
  dict lappend ring_groups $nearest $term
}
set ring_tap_nets {}
dict for {column terms} $ring_groups {
  if { $column == 0 } {
    # the ring node's tap beside the column buffer, as its registers spread west of it
    set x [lindex $ring_column_x 0]
    set y [expr { $spine_y - 2 * $dbu }]
  } else {
    set xs [lmap term $terms { lindex [pin_centre $term] 0 }]
    set ys [lmap term $terms { lindex [pin_centre $term] 1 }]
    set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  }
  set ring_tap [place_clock_buffer ring_clk_tap_$column BUFx12_ASAP7_75t_L $x $y]
  $ring_tap setPlacementStatus PLACED
  [$ring_tap findITerm A] connect [lindex $ring_column_nets $column]
  set ring_tap_net [clock_net ring_clk_tap_$column]
  [$ring_tap findITerm Y] connect $ring_tap_net
  foreach term $terms {
    $term connect $ring_tap_net
  }
  lappend ring_tap_nets $ring_tap_net
  puts [format "ring clock tap %d: %d registers at (%.1f, %.1f) um" $column [llength $terms] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# top registers tapped by tile
# The top's registers are split into tiles 80 um wide along the spine. Each tile gets a tap buffer at
# the centre of its registers, fed from a tap driver beside the nearest column buffer, and its own tree.
# Delay buffers ahead of each tap are added once the arrivals are known.
set tap_cell BUFx12_ASAP7_75t_L
set tile_width [expr { 80 * $dbu }]
set tiles {}
foreach term $top_sinks {
  lassign [pin_centre $term] x y
  dict lappend tiles [expr { int(($x - [$die xMin]) / $tile_width) }] $term
}
set tap_drivers {}
foreach column {0 1 2 3} {
  set driver [place_clock_buffer clk_tap_driver_$column $branch_cell [lindex $column_x $column] \
    [expr { $spine_y - 2 * $dbu }]]
  [$driver findITerm A] connect [lindex $column_nets $column]
  set driver_net [clock_net clk_tap_driver_$column]
  [$driver findITerm Y] connect $driver_net
  lappend tap_drivers $driver_net
}
set tap_nets {}
set taps {}
foreach tile [lsort -integer [dict keys $tiles]] {
  set terms [dict get $tiles $tile]
  set xs [lmap term $terms { lindex [pin_centre $term] 0 }]
  set ys [lmap term $terms { lindex [pin_centre $term] 1 }]
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set nearest 0
  foreach column {1 2 3} {
    if { abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest]) } {
      set nearest $column
    }
  }
  set tap [place_clock_buffer clk_tap_$tile $tap_cell $x $y]
  [$tap findITerm A] connect [lindex $tap_drivers $nearest]
  set tap_net [clock_net clk_tap_$tile]
  [$tap findITerm Y] connect $tap_net
  foreach term $terms {
    $term connect $tap_net
  }
  lappend tap_nets $tap_net
  dict set taps $tile [list $tap $terms]
}

# gated branches need their own tree
set gated_nets {}
foreach term $top_sinks {
  set inst [$term getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
set tree_nets [lmap net [concat $tap_nets $gated_nets $ring_tap_nets] { $net getName }]

# leaf trees
# Only the tap nets and gated branches are handed to the builder, so that the trunks and branches placed
# above stay as they are.
clock_tree_synthesis -clk_nets $tree_nets -root_buf $tap_cell -buf_list [list $tap_cell] -sink_clustering_enable
set_propagated_clock [all_clocks]

proc estimate_clock_wires { } {
  estimate_parasitics -placement
  annotate_trunk
}

# partition flop arrival from its clock pin
# The partition's hand-off views come with the earliest, mean and latest clock arrival at its flops,
# measured from its clock pin on the routed and extracted partition, one corner a session. The view's
# own clock tree arcs also count the clock gates and the macros, which the memories' taps clock early,
# so they would widen the range that the top balances to.
proc partition_insertion { lib_corner } {
  set file $::env(PARTITION_VIEWS)/spm_partition_[string tolower $lib_corner]_clock.txt
  if { ![file exists $file] } {
    error "no flop clock arrivals of the partition at $lib_corner: $file is missing"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if { ![regexp {^clock_min_ps ([0-9.]+) clock_mean_ps ([0-9.]+) clock_max_ps ([0-9.]+) flops ([0-9]+)\s*$} $text \
         -> min mean max flops] } {
    error "unparsed flop clock arrivals in $file: $text"
  }
  if { $min <= 0.0 || $flops == 0 } {
    error "the partition's flops have no clock tree in $file (earliest $min ps, $flops flops)"
  }
  return [list $min $mean $max]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc tile_arrivals { terms corner } {
  set times {}
  foreach term $terms {
    set time [pin_clock_arrival [$term getName /] $corner]
    if { $time ne "" } {
      lappend times $time
    }
  }
  return $times
}

# balance the top registers to the partitions' flops
# The target is the partitions' mean flop arrival at the slow corner: their clock pins' mean arrival
# plus the mean insertion of the partition's flops. Each tile is delayed by whole delay buffers until its
# mean arrival is within half a buffer of the target.
set delay_cell BUFx4_ASAP7_75t_L
lassign [partition_insertion SS] insertion_min insertion insertion_max
estimate_clock_wires
set pin_arrivals [lmap term $partitions { pin_clock_arrival [$term getName /] slow }]
set target [expr { [mean $pin_arrivals] + $insertion }]
set delay_count 0
set delay_step 25.0
set tile_means {}
dict for {tile entry} $taps {
  dict set tile_means $tile [mean [tile_arrivals [lindex $entry 1] slow]]
}
for { set round 0 } { $round < 4 } { incr round } {
  set delayed {}
  dict for {tile entry} $taps {
    lassign $entry tap terms
    set count [expr { int(floor(($target - [dict get $tile_means $tile]) / $delay_step + 0.5)) }]
    if { $round == 0 } {
      set count [expr { min($count, 1) }]
    }
    for { set i 0 } { $i < $count } { incr i } {
      set input [$tap findITerm A]
      set feed [$input getNet]
      lassign [pin_centre $input] x y
      set delay [place_clock_buffer clk_delay_$delay_count $delay_cell $x [expr { $y + 2 * $dbu }]]
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $feed
      $input disconnect
      set net [clock_net clk_delay_$delay_count]
      [$delay findITerm Y] connect $net
      $input connect $net
      incr delay_count
    }
    if { $count > 0 } {
      lappend delayed $tile
    }
  }
  if { [llength $delayed] == 0 } {
    break
  }
  estimate_clock_wires
  set steps {}
  dict for {tile entry} $taps {
    set before [dict get $tile_means $tile]
    dict set tile_means $tile [mean [tile_arrivals [lindex $entry 1] slow]]
    if { $round == 0 && $tile in $delayed } {
      lappend steps [expr { [dict get $tile_means $tile] - $before }]
    }
  }
  if { $round == 0 } {
    set delay_step [mean $steps]
  }
}

proc ring_arrival { term corner } {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$term getName /]] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals ring_clk $corner]]
}

# clock arrivals of both levels
# The partitions' flops are estimated from their clock pins and the insertion range of the partition's flops.
proc write_clock_report { file } {
  set stream [open $file w]
  foreach corner $::corners lib_corner {SS FF} {
    lassign [partition_insertion $lib_corner] earliest - latest
    set pins [lmap term $::partitions { pin_clock_arrival [$term getName /] $corner }]
    set partition_low [expr { [tcl::mathfunc::min {*}$pins] + $earliest }]
    set partition_high [expr { [tcl::mathfunc::max {*}$pins] + $latest }]
    set top [tile_arrivals $::top_sinks $corner]
    set top_low [tcl::mathfunc::min {*}$top]
    set top_high [tcl::mathfunc::max {*}$top]
    puts $stream [format "%s partition_pin_min_ps %.1f partition_pin_max_ps %.1f flop_insertion_ps %.1f %.1f" \
      $corner [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $earliest $latest]
    puts $stream [format "%s partition_flops_ps %.1f %.1f top_flops_ps %.1f %.1f %.1f skew_ps %.1f insertion_ps %.1f" \
      $corner $partition_low $partition_high $top_low [mean $top] $top_high \
      [expr { max($partition_high, $top_high) - min($partition_low, $top_low) }] [expr { max($partition_high, $top_high) }]]
    foreach term $::partitions time $pins {
      puts $stream [format "%s %-22s %.1f" $corner [$term getName /] $time]
    }
    dict for {tile entry} $::taps {
      set times [tile_arrivals [lindex $entry 1] $corner]
      puts $stream [format "%s tile %2d %4d registers %.1f %.1f %.1f" $corner $tile [llength $times] \
        [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
    }
    set ring_pins [lmap term [dict get $::partition_pins ring_clk] { ring_arrival $term $corner }]
    set ring_top [lmap term $::ring_sinks { ring_arrival $term $corner }]
    puts $stream [format "%s ring_clk partition_pins_ps %.1f %.1f top_registers_ps %.1f %.1f" $corner \
      [tcl::mathfunc::min {*}$ring_pins] [tcl::mathfunc::max {*}$ring_pins] [tcl::mathfunc::min {*}$ring_top] \
      [tcl::mathfunc::max {*}$ring_top]]
  }
  close $stream
}
write_clock_report $reports/cts_top_clock_before_repair.txt

# port budgets against the built tree, then repair at both corners
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_clock_wires
write_timing_figures $reports/cts_top_before_repair.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -format full_clock_expanded -digits 1 > $reports/cts_top_hold_paths_before_repair.txt

repair_timing -setup -repair_tns 0 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect
estimate_clock_wires

write_timing_figures $reports/cts_top_figures.txt
write_clock_report $reports/cts_top_clock.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $reports/cts_top_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $reports/cts_top_hold_paths.txt

write_db $level_dir/6_cts.odb
