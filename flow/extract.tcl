source [file dirname [info script]]/setup.tcl

# extraction in a session of its own
# The kit has one set of extraction rules, so every corner gets the same network.
read_db $::env(EXTRACT_DB)
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $::env(EXTRACT_SPEF)_$corner.spef
}
