# Synchronizer pairs of the scan flops, for stitching and for reordering the chains

# Follow a net through buffers and inverters to the cell pin or port that drives it.
proc net_driver {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source eq ""} { return {} }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return [list inst $inst] }
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return {}
}

# A first stage is a flop whose D comes from an asynchronous port or from another clock's flop,
# and its second stage is the flop of its own clock that its output feeds. The result maps each
# first stage to its second. domain_of maps every scan flop to its clock.
# A chain must run from the first stage straight into the second, so that the first stage feeds
# nothing else, and no chain may end on a first stage.
proc synchronizer_pairs {domain_of async_inputs} {
  set second_stage {}
  dict for {inst clock} $domain_of {
    lassign [net_driver [[$inst findITerm D] getNet]] kind source
    set foreign 0
    if {$kind eq "port" && $source in $async_inputs} { set foreign 1 }
    if {$kind eq "inst" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock} { set foreign 1 }
    if {!$foreign} continue
    set loads {}
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads [$load getInst] }
    }
    # Once stitched, the second stage takes the first stage's output on both D and SI.
    set next {}
    foreach load $loads {
      if {[dict exists $domain_of $load]} {
        lappend next $load
      } else {
        foreach far [[[lindex [lmap i [$load getITerms] { expr {[$i isOutputSignal] ? $i : [continue]} }] 0] getNet] getITerms] {
          if {[$far isInputSignal] && [dict exists $domain_of [$far getInst]]} { lappend next [$far getInst] }
        }
      }
    }
    set next [lsort -unique $next]
    if {[llength $next] != 1 || [dict get $domain_of [lindex $next 0]] ne $clock} {
      error "synchronizer stage [$inst getName] does not feed exactly one flop of its own clock"
    }
    dict set second_stage $inst [lindex $next 0]
  }
  return $second_stage
}
