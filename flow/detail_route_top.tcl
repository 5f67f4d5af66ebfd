source [file dirname [info script]]/setup.tcl
source $flow_dir/router_faults.tcl
set ::clock_tree_built 1
open_stage $level_dir/7_1_grt.odb
set reports $level_dir/reports
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# trunk nets and their rule
set trunk_rule [$block findNonDefaultRule clock_trunk]
if { $trunk_rule eq "NULL" } {
  error "the database has no clock_trunk rule"
}
set trunk_nets {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] eq $trunk_rule } {
    lappend trunk_nets $net
  }
}
if { [llength $trunk_nets] == 0 } {
  error "no net carries the clock_trunk rule"
}

# filler and decap cells
# They go in before detailed routing, because a decap placed after it can land against a routed wire.
set fill_masters {}
foreach tag {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# signal nets on M2 to M7, M8 and M9 left to the supply
# A report after every pass lets a run be judged by its first passes. DRT_END_ITER bounds the passes for a
# first pass through the later stages with the router's faults left in; the stage then fails on them as always.
set end_iter {}
if { [info exists ::env(DRT_END_ITER)] } {
  set end_iter [list -droute_end_iter $::env(DRT_END_ITER)]
}
file delete $reports/route_top_drc.rpt {*}[glob -nocomplain $reports/route_top_drc.rpt-*.rpt]
tee -variable route_log [list detailed_route -output_drc $reports/route_top_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$end_iter]

write_db $level_dir/7_2_route.odb

# trunk wire by layer
# The router has no layer range per net, so the layers that the trunk took are reported, and a trunk net
# that lost its rule fails the stage.
set dbu [$block getDbUnitsPerMicron]
set stream [open $reports/route_top_trunk.txt w]
foreach net $trunk_nets {
  if { [$net getNonDefaultRule] ne $trunk_rule } {
    close $stream
    error "[$net getName] lost the clock_trunk rule"
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    close $stream
    error "[$net getName] has no routed wire"
  }
  set lengths {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { ![$shape isVia] } {
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
  }
  set line [$net getName]
  dict for {layer length} $lengths {
    append line [format " %s %.1f" $layer [expr { double($length) / $dbu }]]
  }
  puts $stream $line
}
close $stream

set violations [router_fault_count $route_log $reports/route_top_drc.rpt]
set stream [open $reports/route_top_figures.txt w]
puts $stream "router_violations $violations"
close $stream
if { $violations > 0 } {
  error "detailed route left $violations violations, see $reports/route_top_drc.rpt"
}
