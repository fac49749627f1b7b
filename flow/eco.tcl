# Last repairs on the routed database: setup and hold on extracted wires, then Vt recovery

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set stage_input $::env(BUILD_DIR)/route.odb
source $flow_dir/corners.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router keeps the routing stage's layer adjustments in the database that it writes, so an
# incremental route here would use them anyway. We set them again so that the ECO does not
# depend on that, and a fresh session on route.odb reports the same capacities either way.
foreach {layers share} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

extract_stage $build/eco.spef
report_stage eco_start
file delete $build/reports/eco_drc.rpt
source $flow_dir/via_clearance.tcl
unfence_grid_vias

# Master and place of every instance, to find what repair touched. The Vt flavours of a cell
# share their pin shapes, so a change of flavour alone leaves the wires as they are.
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
    dict set states [$inst getName] [list $footprint {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Repair only where extracted timing misses, with small margins. Each round routes the nets of
# new, resized and moved cells again and extracts the whole block.
set setup_margin 5
set hold_margin 5
for {set round 1} {$round <= 3} {incr round} {
  set setup_miss 0
  set hold_miss 0
  foreach scene [get_scenes] {
    set scene_name [$scene name]
    if {[sta::worst_slack -max -scene $scene_name] < 0} { set setup_miss 1 }
    if {[sta::worst_slack -min -scene $scene_name] < 0} { set hold_miss 1 }
  }
  if {!$setup_miss && !$hold_miss} break

  set before [cell_states]
  global_route -start_incremental
  if {$setup_miss} { repair_setup_lvt_first eco_round$round $setup_margin }
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells $hold_cells]
  detailed_placement
  clear_grid_vias
  check_placement

  set touched_nets {}
  dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] $net }
    }
  }
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco round $round: [dict size $touched_nets] nets routed again"
  global_route -end_incremental
  fence_grid_vias
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  unfence_grid_vias

  extract_stage $build/eco.spef
  report_stage eco_round$round
}

source $flow_dir/vt_recover.tcl

report_stage eco
source $flow_dir/unit_table.tcl
write_unit_table $build/reports/eco_units.rpt
write_db $build/eco.odb
write_def $build/eco.def

if {[file exists $build/reports/eco_drc.rpt]} {
  set report [open $build/reports/eco_drc.rpt]
  set route_violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {$route_violations} { error "the ECO routes left $route_violations violations" }
}
