# slew repair by sizing drivers up, for stages that work on extracted wires
# repair_design buffers every net over its slew limit. After the detailed route each new buffer's nets are
# routed again through the crowded band: run p26's func repair round put 165 slew buffers on 131 nets, and
# their new nets came back with detours (a 35 um net of 88.4 fF) that took setup from -81.3 to -853.3 ps.
# Sizing a driver keeps its net and the net's extracted wire (replace_cell leaves the annotated parasitics
# in place). On run p26's route, six rounds of one size step each brought the 131 nets down to 27, whose
# drivers have no larger size or whose slew the wire itself sets; only those are left to repair_design.

# nets with a load pin over its slew limit, as report_check_types gives them
proc slew_violating_nets { report } {
  report_check_types -max_slew -violators -digits 1 > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set nets {}
  foreach line $lines {
    set line [string trim $line]
    if { $line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin] } {
      error "slew sizing: line of $report not understood: $line"
    }
    set net [get_nets -of_objects [get_pins $pin]]
    dict set nets [get_full_name $net] $net
  }
  return $nets
}

# the next larger size of a cell of the same function and threshold, or nothing
# The kit names a size xN, with f for the faster variant of a buffer (BUFx4 then BUFx4f).
proc next_drive_size { name dont_use } {
  if { ![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_([A-Z]+)$} $name -> base size fraction fast vt] } {
    return ""
  }
  set rank [expr { $size * 10 + ($fraction ne "" ? 5 : 0) + ($fast eq "f" ? 1 : 0) }]
  set best ""
  set best_rank ""
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set candidate [get_name $cell]
    if { ![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_[A-Z]+$} $candidate -> other s p f] || $other ne $base } {
      continue
    }
    if { $p ne "" || [dict exists $dont_use $candidate] } {
      continue
    }
    set r [expr { $s * 10 + ($f eq "f" ? 1 : 0) }]
    if { $r > $rank && ($best_rank eq "" || $r < $best_rank) } {
      set best $candidate
      set best_rank $r
    }
  }
  return $best
}

# Each round sizes the driver of every net still over its limit one step up. Returns the number of size steps
# and writes the nets left over to $report.
proc size_slew_drivers { rounds report } {
  set dont_use {}
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    foreach pattern $::dont_use_cells {
      if { [string match $pattern $name] } {
        dict set dont_use $name 1
      }
    }
  }
  set steps 0
  set first ""
  for { set round 1 } { $round <= $rounds } { incr round } {
    set nets [slew_violating_nets $report]
    if { $first eq "" } {
      set first [dict size $nets]
    }
    set changed 0
    set left {}
    dict for {name net} $nets {
      set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
      if { [llength $drivers] != 1 } {
        dict set left $name "no single cell driver"
        continue
      }
      set inst [get_cells -of_objects [lindex $drivers 0]]
      set master [get_name [get_property $inst liberty_cell]]
      set larger [next_drive_size $master $dont_use]
      if { $larger eq "" } {
        dict set left $name "$master has no larger size"
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$larger] 0]
      incr changed
    }
    incr steps $changed
    if { $changed == 0 } {
      break
    }
  }
  set nets [slew_violating_nets $report]
  set stream [open $report w]
  puts $stream "# nets over their slew limit after sizing: $first before, [dict size $nets] after, $steps size steps"
  dict for {name net} $nets {
    puts $stream $name
  }
  close $stream
  puts "slew sizing: $first nets over the slew limit, $steps size steps, [dict size $nets] nets left to repair_design"
  return $steps
}
