# Detailed placement and the placed reports

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl

read_db $build/place_timing.odb
read_sdc $::env(SDC_FILE)
load_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# New buffers join the supply nets.
global_connect

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v

source $flow_dir/report_place.tcl
