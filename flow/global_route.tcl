source [file dirname [info script]]/setup.tcl
source $flow_dir/timing_figures.tcl
set ::clock_tree_built 1
open_stage $level_dir/6_cts.odb
set reports $level_dir/reports
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M5 -clock M4-M5

# via keep-outs along the memories' pin edges (flow/macro_edges.tcl), before pin access and both routes
# Run p19's detailed route ended on two M4 shorts 50 to 90 nm inside sub-bank 2's low data macro at its write
# data pins, the class of fault that the keep-outs were made for in run p15, which only the repair stage had
# added so far.
source $flow_dir/macro_edges.tcl
puts "global route: [block_macro_pin_edges [ord::get_db_block]] via keep-outs along the memories' pin edges"
# every instance still reaches both supplies with the stacks beside the pin edges removed
check_power_grid -net VDD
check_power_grid -net VSS

# routing resources
# M2 loses most to the cells' pin access, so it is reserved more than the upper layers. The stock flow's half
# of every layer, and half of M2 with 0.3 of M3 and 0.15 of M4 and M5, both left overflow after the first
# route that rounds of rip-up removed only slowly (run p10): the band's M2 and M4 are the only horizontal
# tracks across the partition below M5, which alone crosses the macros.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M5 0.15

# The route is kept even when congested, so that the map can be read, and the stage fails on any overflow after
# its report is written.
proc route_overflow { report } {
  if { ![file exists $report] } {
    return 0
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set overflow 0
  foreach value [regexp -all -inline {overflow:([0-9]+)} $text] {
    if { [string is integer $value] } {
      incr overflow $value
    }
  }
  return $overflow
}

# timing-critical nets first through the congestion rounds
# Run p24's worst path at global route and after the detailed route (-69.1 and -78.7 ps) ran from sub-bank 1's
# read select through a repair buffer in its channel at (95.6, 54.0) um to the next one in the band at (113.1,
# 98.0) um, 61.5 um apart, over a route of 189.8 um that its 198 ps came from: the congestion rounds had sent it
# round the channel mouth. The 5% of nets with the least slack at placement's estimate (about 1,650 of 33,039)
# therefore get preference over the other nets in the congestion rounds.
estimate_parasitics -placement
pin_access
file delete $reports/route_congestion.rpt
global_route -congestion_iterations 30 -critical_nets_percentage 5 -allow_congestion -verbose \
  -congestion_report_file $reports/route_congestion.rpt
set overflow [route_overflow $reports/route_congestion.rpt]
if { $overflow > 0 } {
  write_db $level_dir/7_1_grt_congested.odb
  error "global route left $overflow units of overflow, see $reports/route_congestion.rpt"
}

# timing with routed wires
estimate_parasitics -global_routing
write_timing_figures $reports/grt_before_repair.txt
# The scan nets' case analysis is lifted for repair_design, as in the tree stage. Setup is repaired with a
# margin of 30 ps: the routed and extracted partition of run p11 read 40.8 ps worse than this stage's
# estimate (-40.8 against -3.1 ps), and its wire capacitance 1.19 times the estimate. repair_design keeps
# no slew margin: with 20% it put 1,504 buffers on 746 nets, and the incremental route after repair ended
# in congestion (run p17). Its slew buffers cost setup with or without the margin (-213.5 to -405.8 ps in
# run p17, -245.8 to -491.6 ps without it in run p19), and repair_timing then wins most of it back.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -allow_setup_violations
global_route -start_incremental
detailed_placement
file delete $reports/route_congestion_repair.rpt
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
set overflow [route_overflow $reports/route_congestion_repair.rpt]
if { $overflow > 0 } {
  write_db $level_dir/7_1_grt_congested.odb
  error "global route after repair left $overflow units of overflow"
}
check_placement -verbose

# antennas
# The kit's technology LEF states no antenna rules, so the check is expected to find nothing. A net that it
# does find is repaired here, before detailed routing.
if { [check_antennas -report_file $reports/grt_antennas.txt] > 0 } {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

estimate_parasitics -global_routing
write_timing_figures $reports/grt_figures.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $reports/grt_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $reports/grt_hold_paths.txt

write_guides $level_dir/route.guide
write_db $level_dir/7_1_grt.odb
