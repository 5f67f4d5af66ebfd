source [file dirname [info script]]/setup.tcl
open_stage $level_dir/4_scan.odb

check_endpoints $level_dir/reports/check_setup.txt

# routing layers of the level
if { $level eq "spm_partition" } {
  set_routing_layers -signal M2-M5 -clock M4-M5
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# The core is half macro, so the cells' own density target sets how tightly they gather at their pins.
# At the top the cells fill under 5% of the free area and the demand comes from the buses between fixed
# partition pins, which cell inflation cannot relieve. There the routability mode ran nine rounds in
# 40 minutes without the overflow falling below 800, so the top is placed for timing alone.
# The partition's band steps follow in a stage of their own (flow/band_place.tcl).
if { $level eq "spm_partition" } {
  global_placement -timing_driven -routability_driven -density 0.6
  write_db $level_dir/5_0_global.odb
} else {
  source $flow_dir/hub.tcl
  # The timing-driven step keeps its net weights and drops its buffers: with the return merge's stages it
  # had kept 1,520 um2 of them (+36% of the cell area), and the placer then diverged (GPL-0307, run t31).
  global_placement -timing_driven -density 0.6 -keep_resize_below_overflow 0

  # The hub fences serve global placement alone. Repair buffers join no group and the legalizer keeps
  # every other cell out of a fence, so the fences are removed before the buffers of the hub's nets come.
  foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
  }
  write_db $level_dir/5_1_global.odb
}
