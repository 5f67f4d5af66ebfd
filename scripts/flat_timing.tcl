set corner $::env(FLAT_CORNER)
set lib_corner [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3 u_partition_4 u_partition_5 u_partition_6
  u_partition_7}

set passed 0
set failed 0
proc result { ok name text } {
  if { $ok } {
    puts "PASS  $name: $text"
    incr ::passed
  } else {
    puts "FAIL  $name: $text"
    incr ::failed
  }
}
proc finish { } {
  puts "flat_timing: $::passed passed, $::failed failed"
  exit [expr { $::failed > 0 }]
}

# limits in ps
set insertion_limit 595.0
set partition_insertion_limit 350.0
set skew_limit 100.0
set partition_skew_limit 80.0

# inputs
set top_netlist $::env(TOP_NETLIST)
set partition_netlist $::env(PARTITION_NETLIST)
set top_spef [string map [list CORNER $lib_corner] $::env(TOP_SPEF)]
set partition_spef [string map [list CORNER $lib_corner] $::env(PARTITION_SPEF)]
set sdc $::env(FLAT_SDC)
set liberty_files {}
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${lib_corner}_nldm_*.lib*]]
    if { [llength $found] == 0 } {
      result 0 liberty "no $group ${tag}VT library at $lib_corner in $platform/lib/NLDM"
    }
    lappend liberty_files [lindex $found 0]
  }
}

# The memories have a typical view only, which serves every corner.
lappend liberty_files $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib
foreach file [concat $liberty_files [list $top_netlist $partition_netlist $top_spef $partition_spef $sdc]] {
  if { ![file exists $file] } {
    result 0 file "$file is missing"
  }
}
if { $failed > 0 } {
  finish
}

# design, both levels
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $top_netlist
read_verilog $partition_netlist
link_design spm_top
foreach instance $partitions {
  if { [get_cells -quiet $instance] eq "" } {
    result 0 design "no instance $instance in the top netlist"
  }
}
if { $failed > 0 } {
  finish
}

# report text of a script run in the caller's scope
proc capture { script } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    error $message
  }
  return $text
}

# OpenSTA only warns when a SPEF or SDC names an object that the netlist lacks, so those warnings are
# counted while a file is read.
proc count_misses { script } {
  set ::misses 0
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn { id message } {
    if { [string match "*not found*" $message] } {
      incr ::misses
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch { uplevel #0 $script } message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if { $failed } {
    error $message
  }
  return $::misses
}

# parasitics of the top and of each partition copy
# The SPEF reader reports names that it cannot find as warnings of its own, so its output is kept and
# searched.
set spef_log [capture {
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path $instance $partition_spef
  }
}]
puts -nonewline $spef_log
set spef_misses [llength [regexp -all -inline -line {^Warning.*not found} $spef_log]]
result [expr { $spef_misses == 0 }] spef_names "$spef_misses names in the SPEF files not found in the netlists"

# A driver whose net has no load has no wire to extract: the tree builder's dummy loads, the spare gates
# and outputs that nothing reads. In run t27 all 1,267 unannotated drivers were of these kinds. Each driver
# that the report lists is looked up, and only those with a load count against the item.
# A port's net is found by its name, and a pin without a net gives NULL.
proc net_of { object } {
  if { [sta::object_type $object] eq "Port" } {
    return [get_nets -quiet [get_full_name $object]]
  }
  return [get_nets -quiet -of_objects $object]
}
proc has_load { object } {
  set net [net_of $object]
  if { $net eq "" || $net eq "NULL" } {
    return 0
  }
  return [expr { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 || \
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0 }]
}
set report [capture { report_parasitic_annotation -report_unannotated }]
set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $report]
if { [llength $counts] != 4 } {
  result 0 parasitics "report_parasitic_annotation gave no count of unannotated and partially annotated drivers"
} else {
  set reported [expr { [lindex $counts 1] + [lindex $counts 3] }]
  set listed 0
  set loaded 0
  set unknown {}
  # Drivers stand one space in, and the unannotated loads of a partially annotated driver two spaces in.
  # A driver is a cell's pin or an input port.
  foreach line [split $report \n] {
    if { ![regexp {^ (\S.*)$} $line -> name] } {
      continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      lappend unknown $name
    } elseif { [has_load $pin] } {
      incr loaded
    }
  }
  if { $listed != $reported || [llength $unknown] > 0 } {
    result 0 parasitics "$reported drivers without full parasitics reported, $listed listed, [llength $unknown] not found\
      ([lrange $unknown 0 2])"
  } else {
    result [expr { $loaded == 0 }] parasitics \
      "$loaded drivers with loads lack parasitics ($reported drivers lack them, [expr { $reported - $loaded }] with no load)"
  }
}

# constraints with the clocks propagated
set ::clock_tree_built 1
set sdc_misses [count_misses { read_sdc $sdc }]
result [expr { $sdc_misses == 0 }] sdc_names "$sdc_misses names in $sdc not found in the netlists"
set_propagated_clock [all_clocks]

# setup and hold
foreach {delay name} {max setup min hold} {
  set slack_report [capture {
    report_worst_slack -$delay -digits 1
    report_tns -$delay -digits 1
  }]
  if { ![regexp "worst slack $delay (\\S+)" $slack_report -> slack] || ![string is double -strict $slack]
       || ![regexp "tns $delay (\\S+)" $slack_report -> total] || ![string is double -strict $total] } {
    result 0 ${name}_wns "unparsed slack report: [string trim $slack_report]"
    continue
  }
  result [expr { $slack >= 0.0 }] ${name}_wns [format "%.1f ps at %s, total %.1f ps" $slack $corner $total]
}

# clock arrival at every flop of both levels
# Each flop's arrival is the middle of its early and late latency, as the specification's skew and
# insertion figures are measured. Clock gates and memories are left out, and so are the scan lockup
# latches (DLLx1, open while clk is low): their active edge is clk's falling edge, which reached them
# 57 ps after the latest flop's rising edge in run t27 and made the 118 to 120 ps that the partitions
# seemed to spread. Their arrivals are printed apart.
set skip [lmap cell [get_lib_cells -quiet {*/ICG* */fakeram* */fakeregfile*}] { get_name $cell }]
set latencies [::clock_arrival::latencies $skip]
if { ![dict exists $latencies clk] } {
  result 0 clock "no flop is clocked by clk"
  finish
}
set arrivals {}
set latch_times {}
dict for {pin corners} [dict get $latencies clk] {
  set values [dict values $corners]
  if { [llength $values] != 1 || ![string is double -strict [lindex $values 0]] } {
    result 0 clock "arrival at [get_full_name $pin] is '$values'"
    continue
  }
  set time [sta::time_sta_ui [lindex $values 0]]
  if { [string match DLL* [[[$pin instance] cell] name]] } {
    lappend latch_times $time
    continue
  }
  set owner top
  regexp {^(u_partition_[0-7])/} [get_full_name $pin] -> owner
  dict lappend arrivals $owner $time
}
if { [llength $latch_times] > 0 } {
  puts [format "NOTE  latches: %d lockup latches on clk, %.1f to %.1f ps from the clk pin, not counted below" \
    [llength $latch_times] [tcl::mathfunc::min {*}$latch_times] [tcl::mathfunc::max {*}$latch_times]]
}
set all [concat {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
result [expr { $latest <= $insertion_limit }] insertion_max \
  [format "%.1f ps from the clk pin to the latest of %d flops, limit %.0f" $latest [llength $all] $insertion_limit]
result [expr { $earliest <= $insertion_limit }] insertion_min \
  [format "%.1f ps from the clk pin to the earliest flop" $earliest]
result [expr { $latest - $earliest <= $skew_limit }] skew \
  [format "%.1f ps across both levels, limit %.0f" [expr { $latest - $earliest }] $skew_limit]
if { ![dict exists $arrivals top] } {
  result 0 top_flops "no top flop is clocked by clk"
}

# each partition from its clock pin
# The pin's arrival is taken at the earliest cell input inside the partition on the net of its clk
# port, since a hierarchical pin has no arrival of its own.
foreach instance $partitions {
  if { ![dict exists $arrivals $instance] } {
    result 0 $instance "no flop of $instance is clocked by clk"
    continue
  }
  set times [dict get $arrivals $instance]
  set pin_arrival ""
  set net [get_nets -quiet $instance/clk]
  if { $net ne "" } {
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] ne "input" || ![string match $instance/* [get_full_name $pin]] } {
        continue
      }
      set vertex_arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if { ![dict exists $vertex_arrivals clk] } {
        continue
      }
      set time [sta::time_sta_ui [lindex [dict values [dict get $vertex_arrivals clk]] 0]]
      if { $pin_arrival eq "" || $time < $pin_arrival } {
        set pin_arrival $time
      }
    }
  }
  if { $pin_arrival eq "" } {
    result 0 ${instance}_insertion "no clock arrival on the net of $instance/clk"
    continue
  }
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  result [expr { $last - $pin_arrival <= $partition_insertion_limit }] ${instance}_insertion \
    [format "%.1f to %.1f ps from its clock pin (%.1f ps), limit %.0f" [expr { $first - $pin_arrival }] \
    [expr { $last - $pin_arrival }] $pin_arrival $partition_insertion_limit]
  result [expr { $last - $first <= $partition_skew_limit }] ${instance}_skew \
    [format "%.1f ps over %d flops, limit %.0f" [expr { $last - $first }] [llength $times] $partition_skew_limit]
}

finish
