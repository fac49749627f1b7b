# First global placement, then the scan chains stitched by its locations

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl

read_db $build/floorplan.odb
read_sdc $::env(SDC_FILE)
load_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -random_seed $place_seed
source $flow_dir/scan_stitch.tcl

write_db $build/place_global.odb
write_def $build/place_global.def
write_verilog $build/place_global.v
