source [file dirname [info script]]/setup.tcl
source $flow_dir/timing_figures.tcl

# hold repair in shift mode
# The functional SDC holds scan_en and test_mode low, so the tree stage's repair never sees the paths that
# only shift mode times: there the tester drives clk and ring_clk from one source, and the ring node's
# synchronizer inputs, which take ring_clk data into clk flops, missed hold by up to 88 ps in the sign-off
# run of the routed partition (run p11). The tree stage's database is read again with the shift-mode SDC,
# its hold misses are repaired at both corners, and the database is written back. Setup in shift mode has a
# 10 ns period, and the functional setup is judged again by the global route stage's repair. The top is
# treated the same way, with its own shift-mode SDC and the partition's hand-off views.
if { ![info exists ::env(SHIFT_SDC)] } {
  error "SHIFT_SDC names no shift-mode SDC"
}
set ::clock_tree_built 1
set ::env(FLOW_SDC) $::env(SHIFT_SDC)
set reports $level_dir/reports
if { [catch {
  open_stage $level_dir/6_cts.odb
  set_propagated_clock [all_clocks]
  # clock wires as the tree stage estimates them: on M5, and the top's trunk by its own wiring
  set_wire_rc -clock -layer M5
  if { $level eq "spm_partition" } {
    set_routing_layers -signal M2-M5 -clock M4-M5
    proc estimate_clock_wires { } {
      estimate_parasitics -placement
    }
  } else {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]
    source $flow_dir/trunk_rc.tcl
    find_trunk_nets
    proc estimate_clock_wires { } {
      estimate_parasitics -placement
      annotate_trunk
    }
  }
  estimate_clock_wires
  write_timing_figures $reports/cts_shift_before_repair.txt
  repair_timing -hold -hold_margin 10 -allow_setup_violations
  detailed_placement
  check_placement -verbose
  estimate_clock_wires
  write_timing_figures $reports/cts_shift_figures.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 > $reports/cts_shift_hold_paths.txt
  write_db $level_dir/6_cts.odb
} message] } {
  # The tree stage's own database must not pass for this stage's result.
  file delete $level_dir/6_cts.odb
  error $message
}
