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
# (replace_cell keeps each net's extracted wire), the nets that sizing leaves are split, and hold is
# repaired. Only the touched nets are routed again, around the kept wires (flow/incremental_route.tcl).
# the far loads of each net that sizing leaves over the slew limit, on a buffer of their own
# repair_design judges a net again on its placement estimate once its driver is sized, and took the nets
# left after sizing in run p27's first try of this stage for mended with one buffer among eight, where
# extraction found two port queue select nets over the limit at 66 loads (BUFx24 drivers, 15 to 29 loads
# over 60 um and more, the wire's resistance setting the slew). Here the loads farther from the driver
# than the median go on a BUFx6f at their centre, so that neither part carries the whole wire, and a single
# load gets the buffer halfway along. Each net is read from the extracted wires, before any of them is
# changed. Returns the number of nets split.
proc split_slow_nets { block report } {
  set dbu [$block getDbUnitsPerMicron]
  set nets [slew_violating_nets $report]
  set stream [open $report w]
  set split 0
  dict for {name net} $nets {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $drivers] != 1 } {
      puts $stream "$name: no single cell driver, left"
      continue
    }
    lassign [[sta::sta_to_db_pin [lindex $drivers 0]] getAvgXY] found dx dy
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend loads [list [expr { abs($x - $dx) + abs($y - $dy) }] $x $y $pin]
    }
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr { [llength $loads] / 2 }] end]
    set cx [expr { [tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / double([llength $far]) / $dbu }]
    set cy [expr { [tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / double([llength $far]) / $dbu }]
    # a net with one load gets its buffer halfway along, as a repeater
    if { [llength $loads] == 1 } {
      set cx [expr { ($cx + double($dx) / $dbu) / 2.0 }]
      set cy [expr { ($cy + double($dy) / $dbu) / 2.0 }]
    }
    set index $split
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [lmap load $far { lindex $load 3 }] \
      -location [list $cx $cy] -buffer_name slew_split_$index -net_name slew_split_net_$index
    puts $stream [format "%s: %d of %d loads on slew_split_%d at (%.1f, %.1f) um" $name [llength $far] \
      [llength $loads] $index $cx $cy]
    incr split
  }
  close $stream
  return $split
}

# threshold swaps to SLVT on the paths that still fail, judged on the extracted wires
# A swap between the kit's thresholds keeps the cell's outline and pins, so no wire changes. Each round
# swaps every L or R cell on the worst path of each failing endpoint. Returns the number of swaps.
proc swap_failing_paths_to_slvt { rounds } {
  set swaps 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set changed 0
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 0.0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] ne "output" || [get_property $pin is_port] } {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_name [get_property $cell liberty_cell]]
        if { ![regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> stem] || [string match SDF* $master] \
             || [string match ICG* $master] } {
          continue
        }
        set faster [lindex [get_lib_cells -quiet */${stem}SL] 0]
        if { $faster eq "" } {
          continue
        }
        replace_cell $cell $faster
        incr changed
      }
    }
    incr swaps $changed
    if { $changed == 0 } {
      break
    }
  }
  return $swaps
}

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

# two passes, since a swap on a launch's path gives the next pass room for a later clock
foreach pass {1 2} {
  puts "route skew: [lag_capture_clocks $block 5.0 6 16 70.0 $reports/route_skew_lags_$pass.txt] clock buffers for useful skew"
  write_timing_figures $reports/route_skew_lagged_$pass.txt
  puts "route skew: [swap_failing_paths_to_slvt 4] threshold swaps to SLVT on failing paths"
  write_timing_figures $reports/route_skew_swapped_$pass.txt
}
# A miss smaller than half a buffer's delay gets no buffer in those passes, and a state macro's 64 write
# data pins share one hold room. Run p27's stage left sub-bank 3's state macro write data at -0.9 ps, its
# write clock refused with 10.1 ps of hold room after the margin at the write data pins (23.5 ps at FF
# before), where one buffer adds about 20 ps at SS and less at FF. A last pass asks 15 ps past each miss
# left, adds at most one buffer at each pin, and leaves hold to hold repair. lag_capture_clocks counts a
# macro's input pins twice where the pin that it delays is the macro's own (its cell and the cell it clocks),
# so 400 pins, more than twice what a macro has.
puts "route skew: [lag_capture_clocks $block 15.0 1 400 70.0 $reports/route_skew_lags_3.txt] clock buffers for the misses left"
write_timing_figures $reports/route_skew_lagged_3.txt
unset_case_analysis [get_ports {scan_en test_mode}]
size_slew_drivers 8 $reports/route_skew_slew_left.txt
puts "route skew: [split_slow_nets $block $reports/route_skew_split.txt] slow nets split"
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 5 -allow_setup_violations

# new and resized cells placed, the rest held, and the wires of every net on them taken out, as in the
# repair rounds (flow/route_repair.tcl)
# a threshold swap keeps the cell's outline and pins, so its cell stays and its wires are kept
proc same_outline { before after } {
  regsub {_ASAP7_75t_(L|R|SL)$} $before "" stem_before
  regsub {_ASAP7_75t_(L|R|SL)$} $after "" stem_after
  set master_before [[ord::get_db] findMaster $before]
  set master_after [[ord::get_db] findMaster $after]
  return [expr { $stem_before eq $stem_after && [$master_before getWidth] == [$master_after getWidth] \
                 && [$master_before getHeight] == [$master_after getHeight] }]
}
set added 0
set resized 0
set swapped 0
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    if { [same_outline [lindex [dict get $before $name] 0] [[$inst getMaster] getName]] } {
      incr swapped
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } else {
      incr resized
    }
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
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] \
       && [same_outline [lindex [dict get $before $name] 0] [[$inst getMaster] getName]] } {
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
puts [format "route skew: %d cells added, %d resized, %d swapped in place, %d nets to route again" $added $resized \
  $swapped [dict size $touched]]
global_route -end_incremental

set stream [open $reports/route_skew_counts.txt w]
puts $stream "cells_added $added"
puts $stream "cells_resized $resized"
puts $stream "nets_rerouted [dict size $touched]"
close $stream
write_db $level_dir/7_5_skew_groute.odb
