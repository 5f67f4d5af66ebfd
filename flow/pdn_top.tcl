source [file dirname [info script]]/setup.tcl
open_stage $level_dir/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M5 straps serve the top's own rows and stop at the partitions, whose M5 is their own. M6 and M7 cross
# everything, and M8 and M9 carry the supply from the bumps.
# Cut pitches keep the V6 and V8 arrays at the deck's spacing, which pdngen's defaults break.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The partitions draw their current through M7 and M8 to the M9 straps. In the sign-off run of t27 the drop
# was 3.19% on VDD and 2.61% on VSS, worst at each partition's middle, where the solver puts its current on
# the partition's M5 pins; there each M7 strap carried about 4 mA over up to 12 um to the M8 straps.
# M7 straps at 5.4 um and M8 straps at 12.5 um halve both the share and the distance. M7 carries few
# signals at the top (0.24% of its global-route capacity in run t26), and M8 none.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions joined at their M5 straps
define_pdn_grid -name partitions -macro -cells spm_partition -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

# every instance reaches both supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $level_dir/3_pdn.odb
