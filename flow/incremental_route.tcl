source [file dirname [info script]]/setup.tcl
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

# touched nets routed
# The router can stop on a pin that has lost its access point (DRT-1231), on a net that was not touched (run
# p19, a scan flop's SE). That net is routed again globally, the start database written anew and marked, and
# make starts the route in a fresh session: a second route in the same session doubled the first pass's faults.
file delete $report
if { $nets_rerouted > 0 } {
  if { [catch { tee -variable route_log { detailed_route -output_drc $report -verbose 1 } } message] } {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if { [llength $pins] == 0 } {
      error $message
    }
    global_route -start_incremental
    foreach { match pin } $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
      set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
      puts "incremental route: $pin has no access point, [$net getName] routed again"
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
    write_db $start
    set mark [open $start.restart w]
    puts $mark [join [lmap { match pin } $pins { set pin }] \n]
    close $mark
    error "the route stopped on a pin without access point, start again from $start"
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
if { [file exists $report] } {
  set stream [open $report]
  set violations [regexp -all {violation type:} [read $stream]]
  close $stream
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
