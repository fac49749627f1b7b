# Scan chains reordered by clock leaf, after the clock tree and before timing repair

# Hold repair buffers a scan link almost only where its two flops hang on different leaf nets of
# the tree, so each chain is reordered to keep the flops of one leaf together. Membership and
# length of every chain stay as stitched.

source $flow_dir/scan_sync.tcl

proc scan_pass_cell {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Chain c from scan_in to scan_out: its flops, the net into the first SI, the net that carries
# each flop's data on (scan_net), and the pin where the chain leaves for scan_out (tail).
proc trace_chain {c scan_loads} {
  set block [ord::get_db_block]
  set flops {}
  set scan_net {}
  set head NULL
  set tail NULL
  set out_port [$block findBTerm "scan_out\[$c\]"]
  if {[$block findBTerm "scan_in\[$c\]"] eq "NULL" || $out_port eq "NULL"} {
    lappend ::scan_faults "chain $c has no scan_in or scan_out port"
    return [dict create flops {} head NULL scan_net {} tail NULL]
  }

  set source [list port "scan_in\[$c\]"]
  while {[dict exists $scan_loads $source]} {
    set next [dict get $scan_loads $source]
    if {[llength $next] > 1} {
      lassign $source kind from
      if {$kind eq "inst"} { set from [$from getName] }
      lappend ::scan_faults "chain $c forks after $from into [llength $next] scan inputs"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $scan_net $flop]} {
      lappend ::scan_faults "chain $c runs into [$flop getName] twice"
      break
    }
    set si_net [[$flop findITerm SI] getNet]
    if {[llength $flops]} {
      dict set scan_net [lindex $flops end] $si_net
    } else {
      set head $si_net
    }
    lappend flops $flop
    dict set scan_net $flop NULL
    set source [list inst $flop]
  }

  # end of the chain
  # The pin where the chain leaves is found from the port back through buffers and inverters
  # that drive nothing else, so a buffer kept for the port alone stays in place.
  set cell NULL
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
  }
  if {$cell eq "NULL" || ![scan_pass_cell $cell]} {
    lappend ::scan_faults "scan_out\[$c\] is not driven by a buffer"
  } elseif {![llength $flops] || [net_driver [$out_port getNet]] ne [list inst [lindex $flops end]]} {
    lappend ::scan_faults "chain $c does not end on scan_out\[$c\]"
  } else {
    while {1} {
      set tail [lindex [lmap iterm [$cell getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
      set net [$tail getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
      if {[llength $loads] != 1 || [llength [$net getBTerms]] || $driver eq "" || ![scan_pass_cell $driver]} break
      set cell $driver
    }
    dict set scan_net [lindex $flops end] [$tail getNet]
  }
  return [dict create flops $flops head $head scan_net $scan_net tail $tail]
}

# Each scan flop by the source of its SI, a flop or a scan_in port, through buffers and inverters.
proc scan_sources {flops} {
  set scan_loads {}
  foreach flop $flops {
    set source [net_driver [[$flop findITerm SI] getNet]]
    if {[lindex $source 0] eq "inst" && [lindex $source 1] ni $flops} {
      lappend ::scan_faults "SI of [$flop getName] comes from [[lindex $source 1] getName], which is no scan flop"
      continue
    }
    dict lappend scan_loads $source $flop
  }
  return $scan_loads
}

proc trace_all_chains {flops chain_count} {
  set scan_loads [scan_sources $flops]
  set chains {}
  for {set c 0} {$c < $chain_count} {incr c} {
    lappend chains [trace_chain $c $scan_loads]
  }
  set on_chain [concat {*}[lmap chain $chains { dict get $chain flops }]]
  if {[llength $on_chain] != [llength $flops]} {
    lappend ::scan_faults "[expr {[llength $flops] - [llength $on_chain]}] scan flops are on no chain"
  }
  return $chains
}

proc leaf_net {flop} {
  [$flop findITerm CLK] getNet
}

proc leaf_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[leaf_net [lindex $flops $i]] ne [leaf_net [lindex $flops $i-1]]} { incr changes }
  }
  return $changes
}

# link length in um, from flop to flop
proc chain_length {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    lassign [[lindex $flops $i] getLocation] x1 y1
    lassign [[lindex $flops $i-1] getLocation] x0 y0
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  expr {double($length) / $dbu}
}

# chains as stitched
set scan_faults {}
set scan_flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set old_chains [trace_all_chains $scan_flops [expr {$cfg_chain + 1}]]
if {[llength $scan_faults]} {
  foreach fault $scan_faults { puts "scan reorder: $fault" }
  error "scan reorder: the chains as stitched are broken, [llength $scan_faults] faults"
}

# synchronizer pairs
# The clock of each flop follows from its chain.
set scan_domain {}
for {set c 0} {$c <= $cfg_chain} {incr c} {
  set clock [expr {$c == $cfg_chain ? "cfg_clk" : "core_clk"}]
  foreach flop [dict get [lindex $old_chains $c] flops] { dict set scan_domain $flop $clock }
}
set second_stage [synchronizer_pairs $scan_domain $async_inputs]

# new order
set new_orders {}
for {set c 0} {$c <= $cfg_chain} {incr c} {
  set flops [dict get [lindex $old_chains $c] flops]
  set group_units {}
  set group_places {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set flop [lindex $flops $i]
    set unit [list $flop]
    if {[dict exists $second_stage $flop]} {
      set second [dict get $second_stage $flop]
      if {[lindex $flops $i+1] ne $second} {
        error "scan reorder: chain $c does not run from [$flop getName] into [$second getName]"
      }
      lappend unit $second
      incr i
    }
    set leaf [leaf_net $flop]
    dict lappend group_units $leaf $unit
    dict lappend group_places $leaf $i
  }
  # Groups go by the median place of their members in the old order. A leaf that lies across
  # both legs of the U would go by its mean to the turn of the U, far from its flops, and on the
  # 248-row outline that took the links from 31.5 to 69.8 mm in all (32.3 mm by the median).
  set groups {}
  dict for {leaf places} $group_places {
    lappend groups [list [lindex $places [expr {([llength $places] - 1) / 2}]] $leaf]
  }
  set order {}
  foreach group [lsort -integer -index 0 $groups] {
    foreach unit [dict get $group_units [lindex $group 1]] { lappend order {*}$unit }
  }
  lappend new_orders $order
}

# rewiring
# Each SI takes the net that carried its new predecessor's data before, mostly the QN net.
# Where repair had put a buffer between a QN pin and the next SI, the buffer stays on the link,
# so no functional net takes a new load and no cell is left without one.
for {set c 0} {$c <= $cfg_chain} {incr c} {
  set chain [lindex $old_chains $c]
  set feed [dict get $chain head]
  foreach flop [lindex $new_orders $c] {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $feed} {
      $si disconnect
      $si connect $feed
    }
    set feed [dict get $chain scan_net $flop]
  }
  set tail [dict get $chain tail]
  if {[$tail getNet] ne $feed} {
    $tail disconnect
    $tail connect $feed
  }
}

# check of the new chains
set new_chains [trace_all_chains $scan_flops [expr {$cfg_chain + 1}]]
for {set c 0} {$c <= $cfg_chain} {incr c} {
  set old_flops [dict get [lindex $old_chains $c] flops]
  set new_flops [dict get [lindex $new_chains $c] flops]
  if {[llength $new_flops] != [llength $old_flops]} {
    lappend scan_faults "chain $c holds [llength $new_flops] flops, against [llength $old_flops] as stitched"
  } elseif {[lsort $new_flops] ne [lsort $old_flops]} {
    lappend scan_faults "chain $c holds other flops than as stitched"
  }
  set last [lindex $new_flops end]
  if {[dict exists $second_stage $last]} {
    lappend scan_faults "chain $c ends on synchronizer first stage [$last getName]"
  }
  dict for {first second} $second_stage {
    set at [lsearch -exact $new_flops $first]
    if {$at >= 0 && [lindex $new_flops $at+1] ne $second} {
      lappend scan_faults "chain $c splits synchronizer pair [$first getName], [$second getName]"
    }
  }
}

puts "scan reorder: chain  flops  leaf groups  leaf changes before  after  link um before  after"
for {set c 0} {$c <= $cfg_chain} {incr c} {
  set old_flops [dict get [lindex $old_chains $c] flops]
  set new_flops [dict get [lindex $new_chains $c] flops]
  set leaves [llength [lsort -unique [lmap flop $old_flops { leaf_net $flop }]]]
  puts [format "scan reorder: %5d  %5d  %11d  %19d  %5d  %14.0f  %5.0f" $c [llength $new_flops] $leaves \
    [leaf_changes $old_flops] [leaf_changes $new_flops] [chain_length $old_flops] [chain_length $new_flops]]
}

if {[llength $scan_faults]} {
  foreach fault $scan_faults { puts "scan reorder: $fault" }
  error "scan reorder: [llength $scan_faults] faults in the reordered chains"
}
puts "scan reorder: chains checked, [dict size $second_stage] synchronizer pairs kept whole"
