# Port buffers, timing-driven placement and repair with ideal clocks

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl

read_db $build/place_global.odb
read_sdc $::env(SDC_FILE)
load_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Inputs get a buffer at their pin, whose delay also serves hold against the zero minimum input
# delay. Outputs come from registers or a gate near them and drive the 5 fF of the limits, so
# they get none.
buffer_ports -inputs
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
estimate_parasitics -placement

# The shift enable is held by case analysis in this mode, which keeps its net out of repair.
# Lifting the case for repair_design gives its thousands of SE pins a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin

# New buffers join the supply nets.
global_connect

write_db $build/place_timing.odb
write_def $build/place_timing.def
