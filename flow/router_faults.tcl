# router's fault count after a detailed route
# The router's own count of its last pass is the figure, and the report has to list as many. tee runs its
# command with the words as given, without substitution, so a braced detailed_route in tee wrote its report
# to a file named $report in the working folder: run p25's repair route ended with 3 faults, and the stage,
# finding no report, had read that as none. The routes now pass tee a list, and a count without its report,
# or a route that printed no count, fails.
proc router_fault_count { route_log report } {
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $route_log]
  if { [llength $counts] == 0 } {
    error "the detailed route printed no fault count"
  }
  set count [lindex $counts end]
  if { $count > 0 } {
    if { ![file exists $report] } {
      error "the detailed route left $count faults and wrote no report $report"
    }
    set stream [open $report]
    set listed [regexp -all {violation type:} [read $stream]]
    close $stream
    if { $listed != $count } {
      error "the detailed route left $count faults, and $report lists $listed"
    }
  }
  return $count
}
