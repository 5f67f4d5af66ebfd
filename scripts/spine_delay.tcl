source [file join [file dirname [info script]] .. flow setup.tcl]
open_stage $level_dir/placed.odb

# partition pins by class
set partitions [get_cells -quiet -filter "ref_name == spm_partition" *]
if { [llength $partitions] == 0 } {
  error "$level_dir/placed.odb holds no spm_partition instance"
}
set class_patterns {
  request {port*_req_valid port*_req_write port*_req_sub_bank* port*_req_line* port*_req_wdata* port*_req_op_id*
    port*_req_acquire port*_req_release}
  pop {port*_rsp_pop}
  output {port*_req_credit port*_rsp_avail port*_rsp_valid port*_rsp_rdata*}
}
set class_pins [dict create]
dict for {class patterns} $class_patterns {
  set pins {}
  foreach pattern $patterns {
    set matched [get_pins -quiet [lmap partition $partitions { string cat [get_full_name $partition] / $pattern }]]
    if { [llength $matched] == 0 } {
      error "no partition pin matches $pattern of class $class"
    }
    lappend pins {*}$matched
  }
  dict set class_pins $class $pins
}

# global route as in the top's flow
set_routing_layers -signal M2-M7 -clock M4-M7
source $flow_dir/spine_layers.tcl
global_route -resistance_aware -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

proc location { pin } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if { !$found } {
    error "pin [get_full_name $pin] has no shape"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# one row per path: slack, launch, delay, distance, logic, partition pin, register pin
# A path's points start at the launching register's output, or at the partition pin when the partition
# launches, so the launch is the arrival at the first point less the source clock latency. The segment
# runs from the register's output to the partition pin, or from the pin to the capturing register's data
# pin. Buffers count as wire and inverters as logic, because the repair steps insert buffers only.
proc path_row { end partition_pin } {
  set points [get_property $end points]
  set pins [lmap point $points { get_property $point pin }]
  set arrivals [lmap point $points { get_property $point arrival }]
  set launch [expr { [lindex $arrivals 0] - [sta::time_sta_ui [$end source_clk_latency]] }]
  set first [lsearch -exact $pins $partition_pin]
  set last [expr { [llength $pins] - 1 }]
  if { $first < 0 } {
    error "the path through [get_full_name $partition_pin] does not list it"
  }
  if { $first == $last } {
    set first 0
    set register_pin [lindex $pins 0]
  } else {
    set register_pin [lindex $pins $last]
  }

  set logic 0.0
  for { set index [expr { $first + 1 }] } { $index <= $last } { incr index } {
    set pin [lindex $pins $index]
    set instance [$pin instance]
    if { [get_property $pin direction] ne "output" || $instance ne [[lindex $pins [expr { $index - 1 }]] instance] \
      || [regexp {^(BUF|HB)} [get_property $instance ref_name]] } {
      continue
    }
    set logic [expr { $logic + [lindex $arrivals $index] - [lindex $arrivals [expr { $index - 1 }]] }]
  }

  lassign [location $register_pin] x0 y0
  lassign [location $partition_pin] x1 y1
  set distance [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set delay [expr { [lindex $arrivals $last] - [lindex $arrivals $first] }]
  return [list [get_property $end slack] $launch $delay $distance $logic [get_full_name $partition_pin] \
    [get_full_name $register_pin]]
}

# The next search frees the paths of the last one, so each path is measured as it is found.
proc measure { class pins } {
  set rows {}
  if { $class ne "output" } {
    foreach end [find_timing_paths -path_delay max -to $pins -group_path_count [llength $pins] \
      -endpoint_path_count 1] {
      lappend rows [path_row $end [get_property $end endpoint]]
    }
    return $rows
  }
  foreach pin $pins {
    foreach end [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1] {
      lappend rows [path_row $end $pin]
    }
  }
  return $rows
}

proc median { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr { $count / 2 }]
  if { $count % 2 } {
    return [lindex $sorted $middle]
  }
  return [expr { ([lindex $sorted [expr { $middle - 1 }]] + [lindex $sorted $middle]) / 2.0 }]
}

# worst path and medians of each class at the slow corner
# The wire column takes the logic cells' own delays out, so that it holds the wires and their buffers.
set format "%-8s %5s %5s %-6s %7s %7s %7s %7s %6s %7s %6s  %s"
puts [format $format class pins paths row slack launch delay um ps/um logic wire path]
dict for {class pins} $class_pins {
  set rows [measure $class $pins]
  if { [llength $rows] == 0 } {
    error "no timing path through the $class pins of the partitions"
  }
  lassign [lindex [lsort -real -index 0 $rows] 0] slack launch delay distance logic partition_pin register_pin
  set path "$register_pin -> $partition_pin"
  if { $class eq "output" } {
    set path "$partition_pin -> $register_pin"
  }
  puts [format $format $class [llength $pins] [llength $rows] worst [format %.1f $slack] [format %.1f $launch] \
    [format %.1f $delay] [format %.1f $distance] [format %.3f [expr { $delay / $distance }]] [format %.1f $logic] \
    [format %.3f [expr { ($delay - $logic) / $distance }]] $path]

  set medians {}
  foreach index {0 1 2 3 4} {
    lappend medians [format %.1f [median [lmap row $rows { lindex $row $index }]]]
  }
  lassign $medians slack launch delay distance logic
  set ratio [median [lmap row $rows { expr { [lindex $row 2] / [lindex $row 3] } }]]
  set wire [median [lmap row $rows { expr { ([lindex $row 2] - [lindex $row 4]) / [lindex $row 3] } }]]
  puts [format $format "" "" "" median $slack $launch $delay $distance [format %.3f $ratio] $logic \
    [format %.3f $wire] ""]
}
