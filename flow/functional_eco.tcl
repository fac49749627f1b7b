# Functional ECO of release 1.4 on the routed release 1.3 database: the fan-in cones of the
# changed registers from the patched netlist, the new scan flops, a sweep of the dead gates,
# legal places for the new cells only, routes and repair limited to what the ECO touched

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set stage_input $::env(BASE_DB)
source $flow_dir/corners.tcl
source $flow_dir/via_clearance.tcl
source $flow_dir/functional_eco_checks.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

set prefix feco_
set record_file $build/reports/functional_eco_changes.rpt
set record {}

proc note {line} {
  lappend ::record $line
  puts "functional eco: $line"
}

proc electrical_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

extract_stage $build/functional_eco_start.spef
report_stage functional_eco_start
set start_electrical [electrical_count]

# Repair aims at the start's own worst slacks, so that the ECO's paths end no worse than the
# block's worst path before it.
proc worst_hold {} {
  set worst 1e9
  foreach scene [get_scenes] {
    set worst [expr {min($worst, [sta::worst_slack -min -scene [$scene name]])}]
  }
  return $worst
}
set setup_margin [expr {floor([worst_setup])}]
set hold_margin [expr {floor([worst_hold])}]
note [format "start: worst setup %.2f ps, worst hold %.2f ps; repair aims at %.0f and %.0f ps" \
  [worst_setup] [worst_hold] $setup_margin $hold_margin]

# start state
set start_cells [cell_states $block]
set start_place {}
set start_dont_touch {}
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [$inst getPlacementStatus]
  if {[$inst isDoNotTouch]} { lappend start_dont_touch $inst }
}
set start_net_dont_touch [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]

proc signal_outputs {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }
}

proc drives_nothing {inst} {
  foreach iterm [signal_outputs $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 0 }
    }
  }
  return 1
}

set dead_at_start {}
foreach inst [$block getInsts] {
  if {[llength [signal_outputs $inst]] && [drives_nothing $inst]} { dict set dead_at_start [$inst getName] 1 }
}

# cones from the patched netlist
set new_flops {}
set sinks {}
set cone_cells {}
set leaves {}
set cones_file [open $::env(ECO_CONES)]
foreach line [split [string trim [read $cones_file]] \n] {
  switch -- [lindex $line 0] {
    new { lappend new_flops [lrange $line 1 end] }
    sink { lappend sinks [lrange $line 1 end] }
    cell { lappend cone_cells [lrange $line 1 end] }
    leaf { dict set leaves [lindex $line 1] [lrange $line 2 end] }
    default { error "unparsed line in $::env(ECO_CONES): $line" }
  }
}
close $cones_file
note "[llength $cone_cells] cone cells, [llength $sinks] changed registers, [llength $new_flops] new, [dict size $leaves] leaves"

global_route -start_incremental

set added {}
set is_added {}
set touched_nets {}

# Repair may remove a cell that the ECO added, so added cells are kept by name.
proc added_insts {} {
  lmap name $::added { expr {[set inst [$::block findInst $name]] ne "NULL" ? $inst : [continue]} }
}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched_nets [$net getName] 1 }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the database" }
  return $inst
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  if {[$::block findInst $name] ne "NULL"} { error "instance $name exists already" }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::added $name
  dict set ::is_added $name 1
  return $inst
}

# new scan flops
# The netlist has plain flops. Each becomes its scan twin as in the scan swap; clock, SI and SE
# are joined once it has a place.
# The database keeps the bus brackets of instance names escaped, as the netlist reader wrote
# them for the base's flops; a new flop named with plain brackets would reach the DEF unescaped,
# where a reader takes the brackets for a bus bit and loses the flop's connections.
foreach entry $new_flops {
  lassign $entry name master_name output_net clock_kind clock_source clock_pin
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_([RL])$} $master_name -> size vt]} { error "$name: no scan twin for $master_name" }
  set flop [new_inst SDFHx${size}_ASAP7_75t_$vt [string map {[ \\[ ] \\]} $name]]
  [$flop findITerm QN] connect [new_net $prefix$output_net]
}

# A leaf is a register, clock gate or macro output, or a port. A port that the base reads goes
# through its input buffer; one that it does not read gets a buffer like its bus neighbours'.
proc port_buffer_master {port_name} {
  regexp {^(.*)\[\d+\]$} $port_name -> bus
  foreach bterm [$::block getBTerms] {
    if {![string match "$bus\\\[*" [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} { return [$master getName] }
    }
  }
  error "no input buffer on the bus of $port_name"
}

proc leaf_net {name} {
  set leaf [dict get $::leaves $name]
  if {[lindex $leaf 0] eq "pin"} {
    set net [[[find_inst [lindex $leaf 1]] findITerm [lindex $leaf 2]] getNet]
    if {$net eq "NULL"} { error "leaf $name: [lindex $leaf 1]/[lindex $leaf 2] has no net" }
    return $net
  }
  set port [$::block findBTerm [lindex $leaf 1]]
  if {$port eq "NULL"} { error "leaf $name: no port [lindex $leaf 1]" }
  set port_net [$port getNet]
  set buffers [lmap iterm [$port_net getITerms] {
    expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  if {[llength $buffers] == 1} {
    return [[lindex [signal_outputs [[lindex $buffers 0] getInst]] 0] getNet]
  }
  if {[llength [$port_net getITerms]]} { error "port [$port getName] has loads but no single input buffer" }
  regsub -all {[][]} [$port getName] _ suffix
  set suffix [string trimright $suffix _]
  set buffer [new_inst [port_buffer_master [$port getName]] ${::prefix}input_$suffix]
  [$buffer findITerm A] connect $port_net
  set net [new_net ${::prefix}net_$suffix]
  [lindex [signal_outputs $buffer] 0] connect $net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  note "port [$port getName]: new input buffer [$buffer getName] ([[$buffer getMaster] getName])"
  touch $port_net
  return $net
}

proc cone_net {name} {
  if {[dict exists $::leaves $name]} { return [leaf_net $name] }
  return [new_net $::prefix$name]
}

foreach entry $cone_cells {
  set inst [new_inst [lindex $entry 1] $prefix[lindex $entry 0]]
  foreach {pin net_name} [lrange $entry 2 end] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set net [cone_net $net_name]
    $iterm connect $net
    touch $net
  }
}

# Each changed register's D goes over to its new cone.
foreach entry $sinks {
  lassign $entry name net_name
  set d_pin [[find_inst $name] findITerm D]
  touch [$d_pin getNet]
  $d_pin disconnect
  set net [cone_net $net_name]
  $d_pin connect $net
  touch $net
}

# sweep
# Cells whose outputs drive nothing go, again and again, but never a register, macro, clock
# gate, tap, clock tree cell, port buffer, dont_touch cell or a cell that was dead before.
proc sweep_candidate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  if {[regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} { return 0 }
  if {[$inst isDoNotTouch] || [dict exists $::dead_at_start [$inst getName]]} { return 0 }
  if {[string match $::prefix* [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} { return 0 }
  }
  return [drives_nothing $inst]
}

set removed {}
while {1} {
  set dead [lmap inst [$block getInsts] { expr {[sweep_candidate $inst] ? $inst : [continue]} }]
  if {![llength $dead]} break
  foreach inst $dead {
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[$net isSpecial]} continue
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
      } else {
        touch $net
      }
    }
  }
}
set removed_file [open $build/removed_cells.txt w]
foreach entry [lsort -index 0 $removed] { puts $removed_file [join $entry \t] }
close $removed_file
note "[llength $removed] dead cells removed, listed in removed_cells.txt"

# first places
# Each new cell starts at the mean of the cells and ports on its nets that have a place,
# over a few passes, so that the cones grow out from their leaves and registers.
proc pin_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set guess {}
for {set pass 1} {$pass <= 12} {incr pass} {
  foreach inst [added_insts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $guess $inst]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $guess $other_inst]} {
          lassign [dict get $guess $other_inst] x y
        } elseif {[$other_inst isPlaced] && ![dict exists $is_added [$other_inst getName]]} {
          lassign [pin_centre $other_inst] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [pin_centre $bterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set guess $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst [added_insts] {
  if {![dict exists $guess $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} continue
    error "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $guess $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# clocks of the new flops
# A flop hangs on the nearest leaf buffer of the tree below its clock source: the tree under
# the clock gate's output, or the ungated tree of the port.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
        set out [[lindex [signal_outputs $inst] 0] getNet]
        if {$out eq "NULL"} continue
        foreach load [$out getITerms] {
          if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
            dict set leaves $inst 1
            break
          }
        }
        lappend pending $out
      }
    }
  }
  return [dict keys $leaves]
}

proc distance {first second} {
  lassign [pin_centre $first] x0 y0
  lassign [pin_centre $second] x1 y1
  expr {hypot($x1 - $x0, $y1 - $y0)}
}

proc nearest {inst candidates} {
  set best ""
  foreach candidate $candidates {
    set d [distance $inst $candidate]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

set dbu [$block getDbUnitsPerMicron]
foreach entry $new_flops {
  lassign $entry name master_name output_net clock_kind clock_source clock_pin
  set flop [find_inst $name]
  if {$clock_kind eq "port"} {
    set root [[$block findBTerm $clock_source] getNet]
  } else {
    set root [[[find_inst $clock_source] findITerm $clock_pin] getNet]
  }
  set leaf [nearest $flop [clock_leaves $root]]
  if {$leaf eq ""} { error "$name: no leaf buffer below $clock_source" }
  set clock_net [[lindex [signal_outputs $leaf] 0] getNet]
  [$flop findITerm CLK] connect $clock_net
  touch $clock_net
  note [format "%s: clock from %s (%s), %.1f um away" $name [$leaf getName] [$clock_net getName] \
    [expr {[distance $flop $leaf] / double($dbu)}]]
}

# scan chains
# Each chain is traced from its scan_in port through buffers and inverters from one SI pin to
# the next. A new flop goes between the nearest flop of a chain of its own clock and that
# flop's successor. Neither of the two may be a synchronizer's first stage, so that the chain
# still runs from each first stage straight into its second.
proc next_scan_pin {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} { return $iterm }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[lindex [signal_outputs $inst] 0] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      }
    }
  }
  return ""
}

proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set si [next_scan_pin $net]
    if {$si eq ""} break
    lappend flops [$si getInst]
    set net [[[$si getInst] findITerm QN] getNet]
  }
  return $flops
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set from [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $from] getNet]
  }
  return ""
}

set chain_count [expr {$cfg_chain + 1}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set chains $chain [trace_chain $chain]
}

set first_stage {u_stage1$}
foreach entry $new_flops {
  set flop [find_inst [lindex $entry 0]]
  set port [clock_port $flop]
  set best ""
  dict for {chain flops} $chains {
    if {[clock_port [lindex $flops 0]] ne $port} continue
    for {set i 0} {$i < [llength $flops] - 1} {incr i} {
      set previous [lindex $flops $i]
      set next [lindex $flops $i+1]
      if {[regexp $first_stage [$previous getName]] || [regexp $first_stage [$next getName]]} continue
      set d [distance $flop $previous]
      if {$best eq "" || $d < $best_distance} {
        set best [list $chain $i $previous $next]
        set best_distance $d
      }
    }
  }
  if {$best eq ""} { error "[$flop getName]: no chain of $port to join" }
  lassign $best chain index previous next

  set next_si [$next findITerm SI]
  set scan_net [$next_si getNet]
  [$flop findITerm SI] connect $scan_net
  $next_si disconnect
  $next_si connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  foreach net [list $scan_net [[$flop findITerm QN] getNet] [[$next findITerm SE] getNet]] { touch $net }
  dict set chains $chain [linsert [dict get $chains $chain] $index+1 $flop]
  note [format "%s: chain %d of %s, between %s and %s (%.1f um away), %d flops now" [$flop getName] $chain $port \
    [$previous getName] [$next getName] [expr {$best_distance / double($dbu)}] [llength [dict get $chains $chain]]]
}
global_connect

# legal places for the new cells alone
# Every start cell is locked while the new cells are legalized and moved clear of the grid
# vias, and gets its own status back afterwards.
proc lock_start_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_place [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
}

proc unlock_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_place $name]} { $inst setPlacementStatus [dict get $::start_place $name] }
  }
}

proc legalize_new_cells {} {
  lock_start_cells
  detailed_placement
  clear_grid_vias
  check_placement
  unlock_start_cells
}

legalize_new_cells
foreach inst [added_insts] {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# routes
# The wires of every touched net go, and the incremental global route and the detailed route
# lay them again around the start's wires.
proc route_touched {stage} {
  dict for {name -} $::touched_nets {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  fence_grid_vias
  detailed_route -output_drc $::build/reports/functional_eco_drc.rpt -droute_end_iter 64 -verbose 1
  unfence_grid_vias
  note "$stage: [dict size $::touched_nets] nets routed again"
  set ::rerouted [dict merge $::rerouted $::touched_nets]
  set ::touched_nets {}
}

set rerouted {}
route_touched placement
extract_stage $build/functional_eco.spef
report_stage functional_eco_routed

# repair
# Start cells and the nets that no new cell touches are dont_touch while repair runs, and
# clock nets stay so throughout, so that setup, hold and electrical repair work on the ECO's
# cells and nets alone. Rounds run only where the extracted timing misses.
proc hold_start {} {
  set free {}
  foreach inst [added_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} { dict set free $net 1 }
    }
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_place [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial] && ![dict exists $free $net]} { $net setDoNotTouch 1 }
  }
}

proc release_start {} {
  foreach inst [$::block getInsts] { $inst setDoNotTouch 0 }
  foreach net [$::block getNets] { $net setDoNotTouch 0 }
  foreach inst $::start_dont_touch { $inst setDoNotTouch 1 }
  foreach net $::start_net_dont_touch { $net setDoNotTouch 1 }
}

for {set round 1} {$round <= 3} {incr round} {
  set setup_miss [expr {[worst_setup] < $setup_margin}]
  set hold_miss [expr {[worst_hold] < $hold_margin}]
  set electrical [electrical_count]
  if {!$setup_miss && !$hold_miss && $electrical <= $start_electrical} break
  note [format "repair round %d: worst setup %.2f ps, worst hold %.2f ps, %d slew, load and fanout violations" \
    $round [worst_setup] [worst_hold] $electrical]

  set before [cell_states $block]
  global_route -start_incremental
  hold_start
  if {$electrical > $start_electrical} { repair_design -slew_margin 5 -cap_margin 5 }
  if {$setup_miss} { repair_timing -setup -setup_margin $setup_margin -skip_cell_moves }
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
  release_start

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name] && ![dict exists $is_added $name]} {
      lappend added $name
      dict set is_added $name 1
    }
  }
  legalize_new_cells
  dict for {name state} [cell_states $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] { touch [$iterm getNet] }
  }
  foreach net [unrouted_nets $block] { touch $net }
  if {![dict size $touched_nets]} {
    global_route -end_incremental
    note "repair round $round changed nothing"
    break
  }
  route_touched "repair round $round"
  extract_stage $build/functional_eco.spef
  report_stage functional_eco_round$round
}

report_stage functional_eco

# checks
# No start cell may move or change its master, and the routes and antennas must be clean.
lassign [start_changes $block $start_cells] moved resized
set route_violations 0
if {[file exists $build/reports/functional_eco_drc.rpt]} {
  set report [open $build/reports/functional_eco_drc.rpt]
  set route_violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
set antenna_violations [check_antennas -report_file $build/reports/functional_eco_antenna.rpt]
set unrouted [llength [unrouted_nets $block]]

set new_flop_names [lmap entry $new_flops { string map {[ \\[ ] \\]} [lindex $entry 0] }]
set kinds {}
foreach inst [added_insts] {
  set name [$inst getName]
  if {$name in $new_flop_names} {
    dict incr kinds "new scan flops"
  } elseif {[string match ${prefix}input_* $name]} {
    dict incr kinds "port buffers"
  } elseif {[string match $prefix* $name]} {
    dict incr kinds "cone cells"
  } else {
    dict incr kinds "repair cells"
  }
}
note "cells added: [llength [added_insts]] ([join [lmap {kind count} $kinds { format {%s %d} $kind $count }] {, }])"
note "cells removed: [llength $removed]"
note "start cells moved: [llength $moved], resized: [llength $resized]"
note "nets routed again: [dict size $rerouted]"
note "route violations: $route_violations, antenna violations: $antenna_violations, nets without wires: $unrouted"
note [format "end: worst setup %.2f ps, worst hold %.2f ps, %d slew, load and fanout violations" \
  [worst_setup] [worst_hold] [electrical_count]]

set out [open $record_file w]
puts $out [join $record \n]
close $out

write_db $build/functional_eco.odb

if {[llength $moved] || [llength $resized]} {
  error "[llength $moved] start cells moved and [llength $resized] resized, [lindex [concat $moved $resized] 0] first"
}
if {[worst_setup] < 0 || [worst_hold] < 0} { error "the ECO ends with negative slack" }
if {$route_violations || $antenna_violations || $unrouted} {
  error "the ECO routes left $route_violations violations, $antenna_violations antenna violations and $unrouted nets without wires"
}
