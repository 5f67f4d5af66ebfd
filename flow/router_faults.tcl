# router's fault count after a detailed route
# The router's own count of its last pass is the figure. The report that -output_drc names is not always
# written: run p25's repair route ended its last pass with 3 faults and then skipped its closing passes, and
# left no report, which the stage had read as no fault. The report of the last pass (report-N.rpt, written
# with -drc_report_iter_step) then stands in. A count without a report, or a route that printed no count,
# fails.
proc router_fault_count { route_log report } {
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $route_log]
  if { [llength $counts] == 0 } {
    error "the detailed route printed no fault count"
  }
  set count [lindex $counts end]
  if { $count > 0 } {
    if { ![file exists $report] } {
      set passes [lsort -integer [lmap name [glob -nocomplain $report-*.rpt] {
        regsub {.*-([0-9]+)\.rpt$} $name {\1}
      }]]
      if { [llength $passes] == 0 } {
        error "the detailed route left $count faults and wrote no report $report"
      }
      file copy -force $report-[lindex $passes end].rpt $report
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
