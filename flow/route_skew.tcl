source [file dirname [info script]]/setup.tcl
source $flow_dir/timing_figures.tcl
source $flow_dir/slew_sizing.tcl
source $flow_dir/useful_skew.tcl

# later clocks and slew on the fixed route, judged on its extraction alone
# The repair rounds judge the nets they change on placement estimates until the next extraction. In run
# p27's fix round, sizing brought its own estimate of sub-bank 3's data macro write paths from -63.7 ps to
# met, so the later clocks saw nothing to take there, and the extraction after its route read -42.6 ps at
# 21 endpoints, with slew over the limit at 71 pins on two port queues' select nets. This stage takes the
# fixed route and its extraction and first gives the failing captures later clocks, which changes no
# signal net and is judged on extracted wires throughout. Slew is then mended by sizing the drivers
# (replace_cell keeps each net's extracted wire) and repair_design buffers what sizing leaves, and hold
# is repaired. Only the touched nets are routed again, around the kept wires (flow/incremental_route.tcl).
set ::clock_tree_built 1
set reports $level_dir/reports
open_stage $level_dir/7_4_fix.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $level_dir/route_skew_$corner.spef
}
est::set_parasitics_src placement
write_timing_figures $reports/route_skew_before.txt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

puts "route skew: [lag_capture_clocks $block 5.0 6 16 70.0 $reports/route_skew_lags.txt] clock buffers for useful skew"
write_timing_figures $reports/route_skew_lagged.txt
unset_case_analysis [get_ports {scan_en test_mode}]
size_slew_drivers 8 $reports/route_skew_slew_left.txt
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 5 -allow_setup_violations

# new and resized cells placed, the rest held, and the wires of every net on them taken out, as in the
# repair rounds (flow/route_repair.tcl)
set added 0
set resized 0
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    incr resized
  } elseif { [$inst getPlacementStatus] eq "PLACED" && [lindex [dict get $before $name] 1] eq [$inst getLocation] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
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
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "route skew: %d cells added, %d resized, %d nets to route again" $added $resized [dict size $touched]]
global_route -end_incremental

set stream [open $reports/route_skew_counts.txt w]
puts $stream "cells_added $added"
puts $stream "cells_resized $resized"
puts $stream "nets_rerouted [dict size $touched]"
close $stream
write_db $level_dir/7_5_skew_groute.odb
