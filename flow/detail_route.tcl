source [file dirname [info script]]/setup.tcl
source $flow_dir/router_faults.tcl
set ::clock_tree_built 1
open_stage $level_dir/7_1_grt.odb
set reports $level_dir/reports
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M5 -clock M4-M5

# filler and decap cells
# They go in before detailed routing, because a decap placed after it can land against a routed wire. Each
# threshold flavour needs its own fillers, since the placer fills a gap with the flavour of its neighbours.
set fill_masters {}
foreach tag {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# signal nets on M2 to M5, pins reached from M1
# A report after every pass lets a run be judged by its first passes. DRT_END_ITER bounds the passes.
set end_iter {}
if { [info exists ::env(DRT_END_ITER)] } {
  set end_iter [list -droute_end_iter $::env(DRT_END_ITER)]
}
file delete $reports/route_drc.rpt {*}[glob -nocomplain $reports/route_drc.rpt-*.rpt]
tee -variable route_log [list detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$end_iter]

# The last faults are left to the repair stage, whose own detailed route must end without any, so the route
# is written whatever its count, and the count goes to the stage's figures.
write_db $level_dir/7_2_route.odb
set violations [router_fault_count $route_log $reports/route_drc.rpt]
set stream [open $reports/route_figures.txt w]
puts $stream "router_violations $violations"
close $stream
puts "detailed route left $violations violations for the repair stage"
