# Global route, repair on the routes, then detailed route on M2 to M7

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set stage_input $::env(BUILD_DIR)/cts.odb
source $flow_dir/corners.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# layers
# M8 and M9 carry only the power grid. M1 holds the rails and pins.
set_routing_layers -signal $signal_layers -clock $clock_layers

# The macros block M1 to M4, so horizontal wires cross the macro row on M6 alone, beside its
# straps. M6 and M7 reach no cell pins and keep back none of their tracks: with a twentieth
# kept back, list 0's bank wrapper nets overflowed one M6 edge over g_win_bank[0].u_bank0.
foreach {layers share} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# macro pin columns
# Where a macro's pin column lies on an M5 track, the router lands every pin by a via on that
# one track and the vias collide. An M5 obstruction along the column makes it leave each pin on
# M4 into the channel instead, as it does where the column falls between tracks.
set m5 [[[ord::get_db] getTech] findLayer M5]
set m5_space [$m5 getSpacing]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set x0 {}
  set x1 {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend x0 [$box xMin]
    lappend x1 [$box xMax]
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 \
    [expr {[tcl::mathfunc::min {*}$x0] - $m5_space}] [$box yMin] \
    [expr {[tcl::mathfunc::max {*}$x1] + $m5_space}] [$box yMax]
}

source $flow_dir/via_clearance.tcl
fence_grid_vias

global_route -congestion_report_file $build/reports/congestion_first.rpt
estimate_parasitics -global_routing
reread_constraints
report_stage groute_first
source $flow_dir/unit_table.tcl
write_unit_table $build/reports/groute_first_units.rpt

# repair on the global routes
repair_design -slew_margin 5 -cap_margin 5
repair_setup_lvt_first groute $groute_setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $groute_hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
clear_grid_vias
check_placement

# The repaired placement is routed again from scratch, so that its congestion report holds
# every overflow that detailed routing will meet. The router writes that report from the
# overflow markers kept in the database, and a route without overflow leaves the first route's
# markers in place, so they are dropped before it.
file delete -force $build/reports/congestion.rpt
set first_markers [$block findMarkerCategory "Global route"]
if {$first_markers ne "NULL"} { odb::dbMarkerCategory_destroy $first_markers }
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
reread_constraints
report_stage groute
write_unit_table $build/reports/groute_units.rpt
write_db $build/groute.odb
write_def $build/groute.def

# gate for detailed routing
# Detailed routing takes most of the run. It starts only with no overflow at global route,
# setup within 2% of the period and hold within its uncertainty, since repair after
# routing gains little.
# The router writes the congestion report only when some edge overflows, and the old one
# was deleted before the route, so a missing report after a completed route means none.
set overflow_edges 0
if {[file exists $build/reports/congestion.rpt]} {
  set report [open $build/reports/congestion.rpt]
  set overflow_edges [regexp -all -line {^violation type: .* congestion} [read $report]]
  close $report
}
if {$overflow_edges} {
  error "global route overflows on $overflow_edges gcell edges, see reports/congestion.rpt"
}
set setup_gate -20
set hold_gate -10
foreach scene [get_scenes] {
  set name [$scene name]
  set setup [sta::worst_slack -max -scene $name]
  set hold [sta::worst_slack -min -scene $name]
  if {$setup < $setup_gate || $hold < $hold_gate} {
    error [format "global route of %s: setup %.1f ps, hold %.1f ps, beyond the gate of %d and %d ps" \
      $name $setup $hold $setup_gate $hold_gate]
  }
}

detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

unfence_grid_vias

# The kit's technology LEF has no antenna rules and no diode cell, so the check is run and any
# violation stops the stage.
set antenna_violations [check_antennas -report_file $build/reports/antenna.rpt]

write_db $build/route.odb
write_def $build/route.def

set report [open $build/reports/route_drc.rpt]
set route_violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "detailed route: $route_violations violations, $antenna_violations antenna violations"
if {$route_violations || $antenna_violations} {
  error "detailed route left $route_violations violations and $antenna_violations antenna violations"
}
