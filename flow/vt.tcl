# Vt by stage
# Synthesis and placement use RVT and LVT. From the clock tree on, setup repair still uses LVT
# alone, and SLVT enters only on the cones of the endpoints that LVT repair left failing, by a
# swap of footprint to the SLVT flavour. After the routes, vt_recover.tcl moves cells back
# towards RVT where slack allows.

set slvt_cells [get_lib_cells -quiet */*_ASAP7_75t_SL]
if {[llength $slvt_cells]} { set_dont_use $slvt_cells }

proc vt_flavour {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} { return $flavour }
  return ""
}

proc worst_setup {} {
  set worst 1e9
  foreach scene [get_scenes] {
    set worst [expr {min($worst, [sta::worst_slack -max -scene [$scene name]])}]
  }
  return $worst
}

# Cells on the clock network keep their flavour, so the tree keeps its latencies. The flops
# count here too, since their clock pins sit on clock nets.
proc on_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc swap_flavour {inst flavour} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$flavour" target
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$target] 0]
}

proc vt_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set flavour [vt_flavour [$master getName]]
    if {$flavour ne ""} { dict incr counts $flavour }
  }
  return $counts
}

proc vt_line {stage} {
  set counts [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  format "vt %-14s RVT %6d (%4.1f%%)  LVT %6d (%4.1f%%)  SLVT %6d (%4.1f%%)" $stage \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]
}

# Cells on the worst path of every endpoint below the margin, by the layout name
proc failing_cone_cells {margin} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      # a port's pin belongs to the top cell, which has no instance
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      dict set cells [$inst getName] $inst
    }
  }
  return $cells
}

# Setup repair, LVT first. Where endpoints still miss the margin, the RVT and LVT data cells on
# their worst paths go to SLVT, a few rounds at most, and repair runs once more on what is left.
proc repair_setup_lvt_first {stage margin} {
  # The router's setup repair also resizes and rebuilds logic on paths that meet, so it runs
  # only where some path is under the margin.
  if {[worst_setup] >= $margin} {
    puts [format "vt %s: setup %.1f ps meets the margin of %s ps, no repair" $stage [worst_setup] $margin]
    puts [vt_line ${stage}_setup]
    return
  }
  repair_timing -setup -setup_margin $margin
  set lvt_worst [worst_setup]
  set swapped 0
  for {set round 1} {$round <= 4 && [worst_setup] < $margin} {incr round} {
    set count 0
    dict for {name inst} [failing_cone_cells $margin] {
      if {[vt_flavour [[$inst getMaster] getName]] ni {R L}} continue
      if {[on_clock_network $inst]} continue
      swap_flavour $inst SL
      incr count
    }
    if {!$count} break
    incr swapped $count
  }
  if {$swapped} { repair_timing -setup -setup_margin $margin }
  puts [format "vt %s: setup %.1f ps after LVT repair, %d cells to SLVT, setup %.1f ps" \
    $stage $lvt_worst $swapped [worst_setup]]
  puts [vt_line ${stage}_setup]
}
