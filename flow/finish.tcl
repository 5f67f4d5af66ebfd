source [file dirname [info script]]/setup.tcl
source $flow_dir/timing_figures.tcl
set ::clock_tree_built 1
open_stage $level_dir/7_5_skew.odb
set reports $level_dir/reports
set_propagated_clock [all_clocks]

# nets named like a port they do not reach
# Where repair buffered an output port, the port moved to the buffer's new net and the driver kept a net of
# the port's name. A netlist written so names the driver's net and the port alike, which reads as one signal
# with two drivers and a loop through the buffer (run p11: port0_req_credit and port0_rsp_avail). Such nets
# are renamed before anything is written.
set renamed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [[ord::get_db_block] findNet [$bterm getName]]
  if { $net ne "NULL" && $net ne [$bterm getNet] } {
    set name "[$bterm getName]_driver"
    if { [[ord::get_db_block] findNet $name] ne "NULL" } {
      error "cannot rename the net [$net getName]: $name exists"
    }
    $net rename $name
    incr renamed
  }
}
puts "finish: $renamed nets named like a port they do not reach renamed"

# final database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches from the database.
write_db $level_dir/final.odb
write_def $level_dir/final.def
set physical_cells [get_lib_cells {*/TAPCELL_* */FILLER* */DECAP*}]
write_verilog -remove_cells $physical_cells $level_dir/final.v

# parasitics
# The kit has one set of extraction rules, so both corners get the same extracted network.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $level_dir/final_$corner.spef
}

# timing on the extracted network
foreach corner $corners {
  read_spef -corner $corner $level_dir/final_$corner.spef
}
write_timing_figures $reports/final_figures.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $reports/final_hold_paths.txt
report_clock_skew -scenes slow > $reports/final_skew.txt
report_clock_skew -scenes fast >> $reports/final_skew.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/final_electrical.txt
