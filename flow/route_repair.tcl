source [file dirname [info script]]/setup.tcl
source $flow_dir/timing_figures.tcl
source $flow_dir/slew_sizing.tcl
source $flow_dir/useful_skew.tcl

# repair on the routed partition
# Global-route estimates read the routed partition 40 ps too well (run p11), so setup, hold in both modes,
# slew and capacitance are repaired once more on extracted wires. Only the touched nets are routed again:
# every cell that was there before is locked while the legalizer places the new and resized ones, and the
# wires of each net whose pins changed or moved are removed before the incremental routes. The stage runs
# twice: in func mode from the routed database, then in shift mode, with the shift-mode SDC as FLOW_SDC, on
# its own result, for hold alone. A third round (fix) mends on that result what sign-off still found there.
set mode $::env(ROUTE_REPAIR_MODE)
if { $mode eq "shift" } {
  set ::env(FLOW_SDC) $::env(SHIFT_SDC)
}
set ::clock_tree_built 1
set reports $level_dir/reports
set result [dict get {func 7_3_repair shift 7_3_repair fix 7_4_fix} $mode]
if { $mode eq "func" } {
  open_stage $level_dir/7_2_route.odb
} else {
  open_stage $level_dir/7_3_repair.odb
}
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]

# extracted wires, from a session of their own, since extraction drops the router's patches from the database
foreach corner $corners {
  read_spef -corner $corner $level_dir/route_repair_${mode}_$corner.spef
}
# A net that repair changes loses its extracted parasitics. With no estimate source it is timed as a bare pin
# load, which read -17.4 ps in run p25's round where the route of its changes found -272.8 ps, so the changed
# nets are estimated from their placement instead.
est::set_parasitics_src placement
write_timing_figures $reports/route_repair_${mode}_before.txt

# cells and their places before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# via keep-outs along the memories' pin edges, once (flow/macro_edges.tcl)
source $flow_dir/macro_edges.tcl
set edge_blockages 0
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "V4" } {
    incr edge_blockages
  }
}
if { $edge_blockages == 0 } {
  puts "route repair: [block_macro_pin_edges $block] via keep-outs along the memories' pin edges"
}
source $flow_dir/macro_edge_cuts.tcl
puts "route repair: [block_macro_pin_edge_cuts $block] V1 to V4, M3 and M5 keep-outs set along the memories' pin edges"

remove_fillers
global_route -start_incremental

# state macro write clocks at the flops' mean (flow/pin_fixes.tcl), made by the tree stage since run p17;
# a round after the route adds a buffer only where a clock stands short again
source $flow_dir/pin_fixes.tcl
if { $mode eq "func" } {
  delay_state_write_clocks $block $reports/route_repair_write_clocks.txt ""
}

# sign-off findings on the repaired route (run p16), made before the route since run p17
if { $mode eq "fix" } {
  set moved_ties [move_ties_to_loads $block]
  set input_buffers [buffer_bare_inputs $block]
  set split_nets [split_far_clock_flops $block]
  puts "route repair: $moved_ties tie cells moved to their loads, $input_buffers input ports buffered, $split_nets clock nets split"
}

# slew, capacitance, setup and hold in func mode, hold alone in shift mode
# Slew is mended by sizing drivers up first (flow/slew_sizing.tcl), and repair_design buffers only the nets
# that sizing leaves over the limit. Setup is repaired by sizing and threshold swaps alone in both rounds:
# new buffers' nets were routed again through the band with detours in run p26 (-81.3 to -853.3 ps), and a
# net that repair changes is timed on its placement estimate until the next extraction.
if { $mode in {func fix} } {
  unset_case_analysis [get_ports {scan_en test_mode}]
  size_slew_drivers 8 $reports/route_repair_${mode}_slew_left.txt
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_pin_swap -skip_gate_cloning
  # what sizing leaves, by later clocks at the captures (flow/useful_skew.tcl), and then the few paths left
  # with every move: a trial on run p27's func round left one output, 3.3 ps short behind a launch flop
  # that the tree clocks 29 ps after the mean and two buffers in series, which sizing alone cannot mend
  puts "route repair: [lag_capture_clocks $block 5.0 6 16 70.0 $reports/route_repair_${mode}_skew.txt] clock buffers for useful skew"
  repair_timing -setup -repair_tns 100
}
repair_timing -hold -hold_margin 5 -allow_setup_violations

# new and resized cells placed, the rest held
set added 0
set resized 0
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
    continue
  }
  if { [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    incr resized
    continue
  }
  if { [$inst getPlacementStatus] eq "PLACED" && [lindex [dict get $before $name] 1] eq [$inst getLocation] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
# The nets of the detailed route's last faults lose their wires too, so that they are routed again.
set faulted 0
if { $mode eq "func" && [file exists $reports/route_drc.rpt] } {
  set stream [open $reports/route_drc.rpt]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "the route's fault report names $name, which the database does not hold"
    }
    if { ![$net isSpecial] && ![dict exists $touched $name] } {
      dict set touched $name $net
      incr faulted
    }
  }
  close $stream
}
puts "route repair: $faulted nets of the detailed route's faults routed again"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts [format "route repair: %d cells added, %d resized, %d nets to route again" $added $resized [dict size $touched]]
global_route -end_incremental

# The touched nets are routed in detail by flow/incremental_route.tcl, in a session of its own.
set stream [open $reports/route_repair_${mode}_counts.txt w]
puts $stream "cells_added $added"
puts $stream "cells_resized $resized"
puts $stream "nets_rerouted [dict size $touched]"
close $stream
write_db $level_dir/${result}_groute.odb
