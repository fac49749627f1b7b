# Checks on the design after the first global placement, run in CI once for each mode's SDC:
# every endpoint constrained, every macro legal, every supply pin connected, the spare cells
# clocked and tied. A failed check ends the run with an error. Constraints that match nothing
# are caught in the logs of the stages.

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl

read_db $build/place_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constrained endpoints
# The functional SDC cuts the reset pins and the scan ports on purpose. An endpoint that
# check_setup calls unconstrained passes only if it is such a port, or if every startpoint that
# reaches it is one.
proc check_setup_lines {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks }
  lmap line [split $text \n] { expr {[string trim $line] eq "" ? [continue] : [string trim $line]} }
}

proc excepted {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set mode [expr {[string match *shift* [file tail $::env(SDC_FILE)]] ? "shift" : "func"}]
read_sdc $::env(SDC_FILE)
set heading ""
foreach line [check_setup_lines] {
  if {[string match "Warning:*" $line]} {
    set heading $line
    continue
  }
  if {$mode eq "func" && [string match "*unconstrained endpoints*" $heading]} {
    if {[excepted $line $func_cut_outputs]} continue
    set starts [lmap pin [get_fanin -to $line -startpoints_only -flat] { get_full_name $pin }]
    set foreign [lmap start $starts { expr {[excepted $start $func_cut_inputs] ? [continue] : $start} }]
    if {[llength $starts] && ![llength $foreign]} continue
  }
  if {$mode eq "func" && [string match "*missing set_input_delay*" $heading] && [excepted $line $func_cut_inputs]} continue
  if {$mode eq "func" && [string match "*missing set_output_delay*" $heading] && [excepted $line $func_cut_outputs]} continue
  lappend failures "$mode: $heading $line"
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % 1} { lappend failures "macro $name is off the manufacturing grid" }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend failures "no $net_name net"
    continue
  }
  if {![llength [$net getBTerms]]} { lappend failures "$net_name has no block pin" }
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} { lappend failures "$net_name: $message" }
}

# spare cells
# A spare flop is a core_clk register whose clock climbs to the port through buffers alone. Each
# input of a spare gate, and each flop's D, hangs on a tie cell of the group. The gates, ties
# and tie nets are dont_touch, so that repair leaves them as placed.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "nothing" }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} { return [$cell getName] }
    set net [[lindex [lmap iterm [$cell getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return "nothing"
}

proc tie_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set core_registers {}
foreach cell [all_registers -cells -clock core_clk -edge_triggered] { dict set core_registers [get_full_name $cell] 1 }
set spare_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(g\d+)_} $name -> group]} continue
  incr spare_cells
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {![dict exists $core_registers $name]} { lappend failures "spare flop $name is not a core_clk register" }
    set source [clock_source $inst]
    if {$source ne "core_clk"} { lappend failures "spare flop $name is clocked through $source, not straight from core_clk" }
    if {![string match spare_${group}_tie* [tie_of [[$inst findITerm D] getNet]]]} {
      lappend failures "spare flop $name has D on no tie cell of its group"
    }
    continue
  }
  if {![$inst isDoNotTouch]} { lappend failures "spare cell $name is not dont_touch" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[string match TIE* $master] && [$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
      lappend failures "spare tie net [$net getName] is not dont_touch"
    }
    if {![$iterm isInputSignal]} continue
    if {![string match spare_${group}_tie* [tie_of $net]]} {
      lappend failures "spare input $name/[[$iterm getMTerm] getName] is on no tie cell of its group"
    }
  }
}
if {!$spare_cells} { lappend failures "no spare cells" }

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] { puts "CI check failed: $failure" }
  error "[llength $failures] CI checks failed"
}
puts "CI checks passed: endpoints in $mode, [llength $macros] macros, supplies, $spare_cells spare cells"
