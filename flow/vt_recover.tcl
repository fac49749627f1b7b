# Vt recovery after closure: LVT and SLVT cells go back to RVT, then SLVT to LVT, where slack allows

set vt_setup_margin 30

proc output_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Cells on the failing paths and the loads beside them, whose input capacitance slows the
# path's drivers.
proc failing_insts {margin} {
  set insts {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net] {
          set cell [get_cells -quiet -of_objects $load]
          if {$cell ne ""} { dict set insts [get_full_name $cell] 1 }
        }
      }
    }
  }
  return [dict keys $insts]
}

# The Vt flavours of a cell share footprint and pin shapes, so a swap needs no new routing.
# Swaps go in tiers of falling slack. After each tier the cells on paths that now miss the
# margin are swapped back, so setup never ends below the margin, or more than 1 ps below where
# it started. Without that picosecond a tier that only loads a critical net a little more is
# undone in full.
proc vt_pass {from_flavours to_flavour tiers margin} {
  set floor [expr {min($margin, [worst_setup] - 1.0)}]
  set kept 0
  foreach tier $tiers {
    # by the timer's cell name, which has no escapes: {layout name, old master}
    set swapped {}
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      if {[vt_flavour [$master getName]] ni $from_flavours} continue
      if {[on_clock_network $inst]} continue
      # Spare gates drive nothing, so they show no slack, but they stay LVT for later fixes.
      if {[string match spare_* [$inst getName]]} continue
      if {[output_slack $inst] < $tier} continue
      dict set swapped [get_full_name [get_cells [$inst getName]]] [list [$inst getName] [$master getName]]
    }
    dict for {name entry} $swapped {
      swap_flavour [$::block findInst [lindex $entry 0]] $to_flavour
    }

    # back off the cells of this tier on and beside paths under the floor
    set rounds 0
    while {[worst_setup] < $floor && [dict size $swapped]} {
      set undone 0
      foreach name [failing_insts $floor] {
        if {![dict exists $swapped $name]} continue
        lassign [dict get $swapped $name] layout_name master_name
        swap_flavour [$::block findInst $layout_name] [vt_flavour $master_name]
        dict unset swapped $name
        incr undone
      }
      if {!$undone || [incr rounds] > 20} {
        dict for {name entry} $swapped {
          lassign $entry layout_name master_name
          swap_flavour [$::block findInst $layout_name] [vt_flavour $master_name]
        }
        set swapped {}
      }
    }
    incr kept [dict size $swapped]
    puts [format "vt recovery: tier %4d ps, %6d cells to %s, worst setup %.1f ps" \
      $tier [dict size $swapped] $to_flavour [worst_setup]]
  }
  return $kept
}

set vt_before [vt_counts]
vt_pass {L SL} R {300 200 150 100 70 50 35 25} $vt_setup_margin
vt_pass {SL} L {200 100 50 25} $vt_setup_margin
set vt_after [vt_counts]

set total [tcl::mathop::+ {*}[dict values $vt_after]]
set report [open $build/reports/vt_recovery.rpt w]
foreach flavour {R L SL} {
  set line [format "vt recovery: %-2s %6d cells before, %6d after (%.1f%%)" $flavour \
    [dict get $vt_before $flavour] [dict get $vt_after $flavour] \
    [expr {100.0 * [dict get $vt_after $flavour] / $total}]]
  puts $line
  puts $report $line
}
close $report
