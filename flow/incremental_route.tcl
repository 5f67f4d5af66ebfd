source [file dirname [info script]]/setup.tcl
source $flow_dir/router_faults.tcl
set ::clock_tree_built 1
set start $::env(ROUTE_START)
set result $::env(ROUTE_RESULT)
set report $::env(ROUTE_REPORT)
set counts $::env(ROUTE_COUNTS)
open_stage $start
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]

# nets left to route, from the stage that made the start database
set stream [open $counts]
set nets_rerouted ""
foreach line [split [read $stream] \n] {
  if { [lindex $line 0] eq "nets_rerouted" } {
    set nets_rerouted [lindex $line 1]
  }
}
close $stream
if { ![string is integer -strict $nets_rerouted] } {
  error "$counts gives no count of nets to route again"
}

# pins that stopped an earlier start
# The router can stop on a pin that has lost its access point (DRT-1231), on a net that was not touched (run
# p19, a scan flop's SE). The router has by then taken every wire out of the database, so a restart from what
# it leaves is a route of the whole partition (run p19: 21,253 faults after the first pass against 11,572).
# Each such pin is therefore written to a mark beside the start database, which stays as it is, and the next
# start, in a fresh session, routes the pins' nets again globally before the detailed route.
set mark $start.restart
set marked {}
if { [file exists $mark] } {
  set stream [open $mark]
  set marked [split [string trim [read $stream]] \n]
  close $stream
  global_route -start_incremental
  foreach pin $marked {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      error "$mark names $pin, whose cell the database does not hold"
    }
    set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
    puts "incremental route: $pin stopped an earlier start, [$net getName] routed again"
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr nets_rerouted
  }
  global_route -end_incremental -allow_congestion
}

# every signal net routed again, where the stage asks for it
# The router keeps the wires of untouched nets, and around them the first repair round of run p19 converged
# slowly: 11,570 faults after the first pass, then 2,761, 2,272, 1,106, 862, 759, 679, 673 and 633 after
# nine passes in about two hours, where the detailed route of the whole partition from its global route had
# come down to 26 after six passes (run p19). ROUTE_ALL_NETS = 1 therefore takes the wires of every signal
# net out and routes them all in detail on their kept global routes, when more nets changed than
# ROUTE_ALL_NETS_ABOVE; the global routes of untouched nets stay as the incremental global route left them.
# A small change converges around the kept wires: the ECO stage's route of 162 nets on run p19's route went
# 1,458, 332, 287, 45, 7 and 7 in six passes (run e01), where p19's first repair round, 412 nets, flattened
# at 673 after eight. The stage therefore routes every net only above 200 changed nets.
set all_above 200
if { [info exists ::env(ROUTE_ALL_NETS_ABOVE)] } {
  set all_above $::env(ROUTE_ALL_NETS_ABOVE)
  if { ![string is integer -strict $all_above] } {
    error "ROUTE_ALL_NETS_ABOVE is $all_above, not a count of nets"
  }
}
if { $nets_rerouted > $all_above && [info exists ::env(ROUTE_ALL_NETS)] && $::env(ROUTE_ALL_NETS) eq "1" } {
  set destroyed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "incremental route: $nets_rerouted nets changed, more than $all_above: wires of all $destroyed routed signal nets taken out, every net routed again"
  set nets_rerouted [expr { max($nets_rerouted, $destroyed) }]
}

# touched nets routed
file delete $report {*}[glob -nocomplain $report-*.rpt]
set route_log ""
if { $nets_rerouted > 0 } {
  if { [catch { tee -variable route_log [list detailed_route -output_drc $report -drc_report_iter_step 1 -verbose 1] } message] } {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if { [llength $pins] == 0 } {
      error $message
    }
    set stream [open $mark a]
    foreach { match pin } $pins {
      if { $pin in $marked } {
        error "the route stopped again on $pin, whose net was routed again"
      }
      puts $stream $pin
    }
    close $stream
    error "the route stopped on a pin without access point, marked in $mark for the next start"
  }
} else {
  puts "incremental route: no net changed, detailed route left out"
}

# fill restored
set fill_masters {}
foreach tag {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

set violations 0
if { $nets_rerouted > 0 } {
  set violations [router_fault_count $route_log $report]
}
set stream [open $counts a]
puts $stream "router_violations $violations"
close $stream
if { $violations > 0 } {
  file delete $result
  write_db [file rootname $result]_faults.odb
  error "the detailed route left $violations violations, see $report"
}
write_db $result
