source [file dirname [info script]]/setup.tcl
open_stage $level_dir/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps over the whole core
# The straps are the block's supply pins, so the top can land its M6 straps on them anywhere. Their offset stays
# at 0.3 um: moving the grid clear of the memories' pin edges (run p23, 4.716 um) changed the placement and left
# the first global route congested, so the supply vias beside the pin edges are removed at the global route
# stage instead (flow/macro_edges.tcl).
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories joined at their M4 supply pins
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# every instance reaches both supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $level_dir/3_pdn.odb
