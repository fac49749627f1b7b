# Clock trees of core_clk and cfg_clk, then timing repair on the placed cells

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set stage_input $::env(BUILD_DIR)/place.odb
source $flow_dir/corners.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# tree wires
# Clock nets route on M5 and above, which have about a third of the resistance that the
# platform assumes for clock wires.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage cts_start

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# macro write masks
# Synthesis gives each write-mask pin of a macro a tie cell of its own, and the placer puts
# these wherever rows are free, often beyond the next macro, whose row they then cross on M6.
# One tie cell of each kind per macro, at the mouth of the macro's pin channel, drives them all.
set dbu [$block getDbUnitsPerMicron]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set merged 0
set kept_ties {}
foreach inst $macros {
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    set tie [driver_inst $net]
    if {$tie eq "NULL" || ![regexp {^TIE(HI|LO)} [[$tie getMaster] getName] -> kind]} continue
    dict lappend ties $kind [list $tie $net $iterm]
  }
  dict for {kind entries} $ties {
    lassign [lindex $entries 0] keeper keeper_net
    foreach entry [lrange $entries 1 end] {
      lassign $entry tie net iterm
      $iterm disconnect
      $iterm connect $keeper_net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr merged
    }
    set pin_box [[lindex [lindex $entries 0] 2] getBBox]
    $keeper setLocation [$pin_box xMin] [expr {[[$inst getBBox] yMin] - round(2.5 * $dbu)}]
    $keeper setPlacementStatus PLACED
    lappend kept_ties $keeper $keeper_net
  }
}
detailed_placement

# Repair would split the shared tie cells again, one for each load.
foreach {tie net} $kept_ties {
  set_dont_touch [get_cells [$tie getName]]
  set_dont_touch [get_nets [$net getName]]
}
puts "tie cells: $merged merged into one of each kind per macro"

# SRAM clock pins
# Each macro clock pin is driven by its port's clock gate inside the wrapper. The tree builder
# would put these sixteen gates on a tree of their own, clocked well ahead of the registers, so
# their clock inputs are taken off before the tree is built and hung on the register tree
# afterwards. The gates stay where placement put them, beside their pins; at the pin column
# itself, beside the shared tie cells, they crowded the mouth of the channel.
set port_gates {}
foreach inst $macros {
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin_name has no clock net" }
    set gate [driver_inst $net]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/$pin_name is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} { error "[$net getName] drives more than the macro pin" }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] eq "NULL"} { error "[$gate getName] has no clock" }
    lappend port_gates [list $inst $pin_name $gate]
    $gate_clock disconnect
  }
}
puts "clock tree: [llength $port_gates] macro port gates taken off"

# spare flops
# The spare flops stand in every group over the core, many of them far from other registers.
# As sinks of the tree builder they made the whole core_clk tree about 20 ps later, which hold
# repair paid for at every port input. Their clock pins are taken off before the tree is built
# and each joins the nearest ungated leaf afterwards, so they stay sinks of the ungated tree.
set spare_clock_net [[$block findBTerm core_clk] getNet]
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne $spare_clock_net} { error "spare flop [$inst getName] is not clocked from core_clk" }
  $iterm disconnect
  lappend spare_flops $inst
}
puts "clock tree: [llength $spare_flops] spare flops taken off"

# LVT clock buffers, skew in ps
set clock_root_buffer BUFx16f_ASAP7_75t_L
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf $clock_root_buffer \
  -max_skew 40

# registers of one wrapper, by name prefix
proc wrapper_flops {prefix} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {![string equal -length [string length $prefix] $prefix [$inst getName]]} continue
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lappend flops $inst
  }
  return $flops
}

# buffer and inverter nets from a leaf up to the clock port, nearest first, or an empty
# list where the path passes a clock gate
proc free_feeds {leaf} {
  set feeds {}
  set stage $leaf
  while {1} {
    set feed [[input_iterm $stage] getNet]
    lappend feeds $feed
    set stage [driver_inst $feed]
    if {$stage eq "NULL"} { return $feeds }
    set master [[$stage getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} { return {} }
  }
}

# late rising arrival of the clock at a pin, in ps, at the first scene
proc clock_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene [[lindex [get_scenes] 0] name] $pin_name}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin_name"
  }
  return $late
}

# Each port gate is fed from the ungated part of the tree that clocks the wrapper's enable
# registers. The feed climbs that tree until the macro pin is clocked at least
# macro_clock_early ps before the mean of the wrapper's registers, gated ones included. An
# early macro clock costs little setup at this period, since the wrapper registers sit beside
# the pins with over 100 ps of slack, and spares hold buffers on the macro inputs, whose hold
# time is 50 ps.
set macro_clock_early 50

# The wrapper's ICGx1 takes about 280 ps at SS to drive a macro clock pin, so each port gate
# becomes an LVT ICGx3 (about 115 ps), like the LVT buffers of the tree.
set port_gate_master [$db findMaster ICGx3_ASAP7_75t_L]
foreach entry $port_gates {
  lassign $entry inst pin_name gate
  set macro_name [$inst getName]
  set prefix [string range $macro_name 0 [string last . $macro_name]]
  set leaf_count {}
  set register_pins {}
  foreach flop [wrapper_flops $prefix] {
    lappend register_pins "[$flop getName]/CLK"
    set leaf [driver_inst [[$flop findITerm CLK] getNet]]
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    if {![llength [free_feeds $leaf]]} continue
    dict incr leaf_count $leaf
  }
  if {![dict size $leaf_count]} { error "no ungated leaf buffer clocks the registers of $macro_name" }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]
  set feeds [free_feeds $leaf]

  $gate swapMaster $port_gate_master

  set register_mean 0.0
  estimate_parasitics -placement
  foreach pin $register_pins {
    set register_mean [expr {$register_mean + [clock_arrival $pin]}]
  }
  set register_mean [expr {$register_mean / [llength $register_pins]}]
  # Where no feed is early enough, the earliest one is kept.
  set gate_clock [$gate findITerm CLK]
  set best_feed ""
  foreach feed $feeds {
    $gate_clock connect $feed
    estimate_parasitics -placement
    set arrival [clock_arrival "$macro_name/$pin_name"]
    if {$best_feed eq "" || $arrival < $best_arrival} {
      set best_feed $feed
      set best_arrival $arrival
    }
    if {$arrival <= $register_mean - $macro_clock_early} break
    $gate_clock disconnect
  }
  if {[$gate_clock getNet] eq "NULL"} {
    $gate_clock connect $best_feed
  }
  estimate_parasitics -placement
  set macro_arrival [clock_arrival "$macro_name/$pin_name"]
  puts [format "clock tree: %s/%s by %s on %s, macro %.1f ps, its registers %.1f ps" \
    $macro_name $pin_name [$gate getName] [[$gate_clock getNet] getName] $macro_arrival $register_mean]
}

# small trees
# The tree builder can leave a clock of a few registers without a tree, which sign-off counts
# as no tree at all. Such a clock gets one buffer at its port.
foreach clock_port {core_clk cfg_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} { incr direct }
  }
  if {$direct} {
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name ${clock_port}_root_buffer
    puts "clock tree: $clock_port had $direct sinks on its port net, buffered"
  }
}

# Each spare flop hangs on the nearest leaf buffer that clocks core_clk registers through no
# gate.
set spare_leaves {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $spare_leaves $net]} continue
  set leaf [driver_inst $net]
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  set feeds [free_feeds $leaf]
  if {![llength $feeds] || [lindex $feeds end] ne $spare_clock_net} continue
  dict set spare_leaves $net [$leaf getLocation]
}
if {[llength $spare_flops] && ![dict size $spare_leaves]} { error "no ungated core_clk leaf for the spare flops" }
foreach inst $spare_flops {
  lassign [$inst getLocation] x y
  set best ""
  dict for {net place} $spare_leaves {
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
}
puts "clock tree: [llength $spare_flops] spare flops on [dict size $spare_leaves] ungated leaves"

source $flow_dir/scan_reorder.tcl

detailed_placement
estimate_parasitics -placement
reread_constraints
report_stage cts_built

# repair
# Margins in ps are kept for the routes to come: setup at SS, hold at SS and FF.
repair_design -slew_margin 5 -cap_margin 5
repair_setup_lvt_first cts $cts_setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement

estimate_parasitics -placement
reread_constraints
report_stage cts
report_cts -out_file $build/reports/cts_tree.rpt

write_db $build/cts.odb
write_def $build/cts.def
