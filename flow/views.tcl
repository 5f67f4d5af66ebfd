source [file dirname [info script]]/setup.tcl

# planning views come from the placed database, hand-off views from the routed one
set source placed
if { [info exists ::env(VIEWS_SOURCE)] } {
  set source $::env(VIEWS_SOURCE)
}
set views $level_dir/views
if { $source eq "final" } {
  set views $level_dir/final_views
}
file mkdir $views/sdc

# constraints without port drivers
# write_timing_model adds a port's driving cell to every arc of the view, and the top adds its own
# drivers, so the view is written from a copy of the SDC with every set_driving_cell left out.
foreach file [concat [list $::env(FLOW_SDC)] [glob [file dirname $::env(FLOW_SDC)]/*.tcl]] {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set stream [open $views/sdc/[file tail $file] w]
  puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
  close $stream
}
set ::env(FLOW_SDC) $views/sdc/[file tail $::env(FLOW_SDC)]
if { $source eq "final" } {
  # The kit has one set of extraction rules, so every corner reads the same network.
  set ::clock_tree_built 1
  open_stage $level_dir/final.odb
  set_propagated_clock [all_clocks]
  read_spef $level_dir/final_slow.spef
} else {
  open_stage $level_dir/placed.odb
  set_routing_layers -signal M2-M5 -clock M4-M5
  estimate_parasitics -placement
  # The global route stage cuts supply straps away beside the memories' pin edges, together with the block
  # pins on them (flow/macro_edges.tcl). The planning views take the same cuts, here on the copy in memory,
  # so that the top builds its grid on the supply pins of the routed partition: a top grid made on the
  # uncut pins dropped vias onto the routed partition's own wires (run t42: a short between VDD and VSS
  # through partitions 0 and 1).
  source $flow_dir/macro_edges.tcl
  block_macro_pin_edges [ord::get_db_block]
}

# one corner a session
# With several corners loaded, every view gets the slow clock-to-output.
set corner [string tolower $lib_corner]
write_timing_model -library_name spm_partition_$corner -cell_name spm_partition $views/spm_partition_$corner.lib
if { $lib_corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $views/spm_partition.lef
}

# clock arrival at the partition's flops from its clock pin, which the top balances its own flops to
# The view's clock tree arcs also count clock gates and macros. Hand-off views only: the planning
# views come from a database without a clock tree.
if { $source eq "final" } {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[$pin instance] cell]
    if { [string match ICG* [$master name]] || [string match fake* [$master name]] } {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $arrivals clk] } {
      continue
    }
    set by_corner [dict get $arrivals clk]
    if { [dict size $by_corner] != 1 } {
      error "[get_full_name $pin] has clock arrivals at [dict size $by_corner] corners in a one-corner session"
    }
    lappend times [sta::time_sta_ui [lindex [dict values $by_corner] 0]]
  }
  if { [llength $times] == 0 } {
    error "no flop clock arrival at $lib_corner"
  }
  set stream [open $views/spm_partition_${corner}_clock.txt w]
  puts $stream [format "clock_min_ps %.1f clock_mean_ps %.1f clock_max_ps %.1f flops %d" \
    [tcl::mathfunc::min {*}$times] [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
    [tcl::mathfunc::max {*}$times] [llength $times]]
  close $stream
}
