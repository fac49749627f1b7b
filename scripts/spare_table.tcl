# Table of the spare groups of a saved stage: place, contents, and the flops' chains and clocks

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
set build $::env(BUILD_DIR)
read_db $build/$stage.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
proc fail {text} { lappend ::failures $text }

# groups by name
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_(.+)$} [$inst getName] -> group kind]} continue
  dict set groups $group $kind $inst
}
if {![dict size $groups]} { error "spare_table: $stage.odb holds no spare cells" }

# scan chains
# Each chain runs from its scan_in port through SI and QN, and through the buffers and inverter
# pairs that repair put on its nets.
proc next_scan_flop {net} {
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return NULL
}

set chain_place {}
for {set chain 0} {$chain <= $cfg_chain} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] has no net"
    continue
  }
  set net [$port getNet]
  set position 0
  while {[set flop [next_scan_flop $net]] ne "NULL"} {
    if {[dict exists $chain_place [$flop getName]]} {
      fail "chain $chain runs into [$flop getName] twice"
      break
    }
    incr position
    dict set chain_place [$flop getName] [list $chain $position]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set chain_length($chain) $position
}

# The clock of a spare flop climbs through buffers and inverters to core_clk, past no gate.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set stages 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $stages] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list undriven $stages] }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} { return [list [$cell getName] $stages] }
    incr stages
    set net [[lindex [lmap iterm [$cell getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return [list undriven $stages]
}

# one line per group
set kinds [dict keys $spare_group]
set flop_kinds [lmap {kind master} $spare_group { expr {[string match SDFH* $master] ? $kind : [continue]} }]
set lines {}
set cell_count 0
foreach group [lsort [dict keys $groups]] {
  set cells [dict get $groups $group]
  set row_y {}
  set x0 {}
  set x1 {}
  foreach {kind master_name} $spare_group {
    if {![dict exists $cells $kind]} {
      fail "group $group has no $kind"
      continue
    }
    set inst [dict get $cells $kind]
    incr cell_count
    if {[[$inst getMaster] getName] ne $master_name} {
      fail "spare_${group}_$kind is [[$inst getMaster] getName], not $master_name"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "spare_${group}_$kind is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    lappend row_y [$box yMin]
    if {[llength $x1] && [$box xMin] != $x1} { fail "spare_${group}_$kind does not abut its west neighbour" }
    if {![llength $x0]} { set x0 [$box xMin] }
    set x1 [$box xMax]
  }
  foreach kind [dict keys $cells] {
    if {$kind ni $kinds} { fail "spare_${group}_$kind is not a kind of the group" }
  }
  if {[llength [lsort -unique $row_y]] > 1} { fail "group $group spans more than one row" }
  if {![llength $x0]} continue

  set flops {}
  foreach kind $flop_kinds {
    if {![dict exists $cells $kind]} continue
    set name spare_${group}_$kind
    if {![dict exists $chain_place $name]} {
      fail "$name is on no chain"
      lappend flops "-" "-"
      continue
    }
    lassign [dict get $chain_place $name] chain position
    if {$chain >= $cfg_chain} { fail "$name is on chain $chain, not a core_clk chain" }
    lassign [clock_source [dict get $cells $kind]] source stages
    if {$source ne "core_clk"} { fail "$name is clocked from $source, not straight from core_clk" }
    lappend flops "$chain:$position/$chain_length($chain)" $stages
  }
  set line [format "%-6s %9.3f %8.3f %8.3f %5d" $group [expr {($x0 + $x1) / 2.0 / $dbu}] \
    [expr {[lindex $row_y 0] / $dbu}] [expr {($x1 - $x0) / $dbu}] [dict size $cells]]
  foreach {place stages} $flops { append line [format "  %-16s %4s" $place $stages] }
  lappend lines $line
}

file mkdir $build/reports
set report [open $build/reports/spares.rpt w]
puts $report "Spare groups of $stage.odb, written by scripts/spare_table.tcl"
puts $report ""
puts $report "Each group holds, west to east:"
foreach {kind master} $spare_group { puts $report [format "  %-10s %s" $kind $master] }
puts $report ""
puts $report "x is the group's centre and y its row's bottom edge, in um. A flop's chain is given as"
puts $report "chain:position/length, counted from scan_in, and its clock by the buffers and inverters"
puts $report "between it and the core_clk port."
puts $report ""
set head [format "%-6s %9s %8s %8s %5s" group x y width cells]
foreach kind $flop_kinds { append head [format "  %-16s %4s" "$kind chain" tree] }
puts $report $head
foreach line $lines { puts $report $line }
puts $report ""
puts $report "[dict size $groups] groups, $cell_count spare cells"
close $report

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] { puts "FAIL $failure" }
  error "spare_table: [llength $failures] failures"
}
puts "spare_table: [dict size $groups] groups, $cell_count cells, written to $build/reports/spares.rpt"
