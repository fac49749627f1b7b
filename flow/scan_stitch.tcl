# Stitch the scan chains by location, after a first global placement.
# Chains 0 to 6 share the core_clk flops in about equal lengths and chain 7 holds the cfg_clk
# flops. Each chain runs east along the upper half of its band and back west along the lower
# half, so both ends sit near the scan ports on the west edge.

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc odb_inst {sta_inst} {
  set inst [$::block findInst [get_full_name $sta_inst]]
  if {$inst eq "NULL"} { error "no layout instance for [get_full_name $sta_inst]" }
  return $inst
}

# flops of each domain
set domain_flops {}
foreach clock {core_clk cfg_clk} {
  set flops {}
  foreach cell [all_registers -cells -clock $clock -edge_triggered] {
    set inst [odb_inst $cell]
    if {[scan_flop $inst]} { lappend flops $inst }
  }
  dict set domain_flops $clock $flops
}
set clocked [concat {*}[dict values $domain_flops]]
if {[llength [lsort -unique $clocked]] != [llength $clocked]} { error "a scan flop is clocked by both clocks" }
set all_flops [lmap inst [$block getInsts] { expr {[scan_flop $inst] ? $inst : [continue]} }]
if {[llength $clocked] != [llength $all_flops]} {
  error "[expr {[llength $all_flops] - [llength $clocked]}] scan flops have no clock"
}

# synchronizer pairs
source $flow_dir/scan_sync.tcl
set domain_of {}
dict for {clock flops} $domain_flops {
  foreach inst $flops { dict set domain_of $inst $clock }
}
set second_stage [synchronizer_pairs $domain_of $async_inputs]

# Order units of one domain along a U in each band and cut them into chains of about equal length.
proc order_chains {flops chain_count} {
  global second_stage
  set seconds [dict values $second_stage]
  set units {}
  foreach inst $flops {
    if {$inst in $seconds} continue
    lassign [$inst getLocation] x y
    set unit [list $inst]
    if {[dict exists $second_stage $inst]} { lappend unit [dict get $second_stage $inst] }
    lappend units [list $x $y $unit]
  }
  set units [lsort -integer -index 1 $units]
  set per_chain [expr {double([llength $units]) / $chain_count}]
  set chains {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set band [lrange $units [expr {round($c * $per_chain)}] [expr {round(($c + 1) * $per_chain) - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 0 [lrange $band $half end]]
    set homeward [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set chain {}
    foreach entry [concat $outward $homeward] { lappend chain {*}[lindex $entry 2] }
    lappend chains $chain
  }
  return $chains
}

set chains [order_chains [dict get $domain_flops core_clk] $core_chains]
lappend chains {*}[order_chains [dict get $domain_flops cfg_clk] 1]
if {[llength $chains] != $cfg_chain + 1} { error "expected [expr {$cfg_chain + 1}] chains" }

# wiring
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set chain_lengths {}
for {set c 0} {$c < [llength $chains]} {incr c} {
  set chain [lindex $chains $c]
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan port of chain $c is missing" }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} { error "scan_in\[$c\] has no net" }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low. Cut that driver and drive the port from the chain's end.
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$c"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {[[$scan_out getBBox] xMin] + 3 * $dbu}] [[$scan_out getBBox] yMin]
  $buffer setPlacementStatus PLACED
  lappend chain_lengths [llength $chain]
}

# Drop the tie cells and buffers that only drove the scan outputs. The spare buffers drive
# nothing by design and stay.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

global_connect
puts "scan chains: [join $chain_lengths { }] flops, [dict size $second_stage] synchronizer pairs"
