source [file dirname [info script]]/setup.tcl
open_stage $level_dir/5_0_global.odb
set_routing_layers -signal M2-M5 -clock M4-M5

# sub-bank logic over its column, port logic out of the channels, the band spread
source $flow_dir/mouths.tcl
source $flow_dir/band.tcl
source $flow_dir/spread.tcl

write_db $level_dir/5_1_global.odb
