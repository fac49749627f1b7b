# Floorplan and scan targets of weaver_dmvr, held against a placed DEF.
# Usage: CHECK_DEF=placed.def CHECK_SDC=func.sdc PLATFORM_DIR=... openroad -exit scripts/check_floorplan.tcl

set def_file $::env(CHECK_DEF)
set sdc_file $::env(CHECK_SDC)
set repo [file normalize [file join [file dirname [info script]] ..]]
source $repo/flow/settings.tcl
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {RVT LVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] { read_liberty $file }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $def_file
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
proc fail {text} { lappend ::failures $text }
proc um {value} { expr {$value / $::dbu} }

# Tolerances: the outline within 1% of 4:1, chain lengths within 1% of each other, positions
# within one site.
set aspect_tolerance 0.01
set chain_tolerance 0.01
set position_tolerance $site_width

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect / $aspect_ratio - 1) > $aspect_tolerance} {
  fail [format "outline %.3f x %.3f um is %.3f:1, not %.1f:1" [um [$die dx]] [um [$die dy]] $aspect $aspect_ratio]
}
set used 0.0
set cell_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set used [expr {$used + $area}]
  if {![$master isBlock]} { set cell_used [expr {$cell_used + $area}] }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed_utilization [expr {$used / $core_area}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_density [expr {$row_area > 0 ? $cell_used / $row_area : 1.0}]

# The outline is fixed since the RTL freeze, so the core must hold exactly the frozen rows and
# sites. The cells then follow the RTL, and their share of the rows must stay below the density
# that global placement spreads them to, which the outline trial showed to route.
if {![info exists ::env(CORE_ROWS)] || ![info exists ::env(CORE_SITES)]} {
  fail "CORE_ROWS and CORE_SITES are not set, so the fixed outline cannot be checked"
} else {
  # The macros split their rows, so a row is a height that some row segment starts at.
  set heights {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set heights $row_y 1
  }
  set row_count [dict size $heights]
  set site_count [expr {round([um [$core dx]] / $site_width)}]
  if {$row_count != $::env(CORE_ROWS) || $site_count != $::env(CORE_SITES)} {
    fail [format "core has %d rows of %d sites, not the fixed %d rows of %d sites" \
      $row_count $site_count $::env(CORE_ROWS) $::env(CORE_SITES)]
  }
}
if {$cell_density > $place_density} {
  fail [format "cells fill %.1f%% of the rows, above the placement density of %.0f%%" \
    [expr {100 * $cell_density}] [expr {100 * $place_density}]]
}

# macro row
# West to east: list 0 banks 0, 1, 2, its prediction buffer, then list 1 mirrored. Pins are on
# a macro's west edge at R0 and its east edge at MY, and pairs face each other.
set expected_order {
  {0 bank 0} {0 bank 1} {0 bank 2} {0 pred -} {1 pred -} {1 bank 2} {1 bank 1} {1 bank 0}
}
set expected_orient {MY R0 MY R0 MY R0 MY R0}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_win_bank\[(\d)\]\.u_bank(\d)\.u_macro$} $name -> bank list]} {
    set role [list $list bank $bank]
  } elseif {[regexp {u_pred_bank(\d)\.u_macro$} $name -> list]} {
    set role [list $list pred -]
  } else {
    fail "macro $name is not a window or prediction bank"
    continue
  }
  lappend macros [list [[$inst getBBox] xMin] $inst $role]
}
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] != 8} { fail "[llength $macros] macros, not 8" }
set core_top [$core yMax]
for {set i 0} {$i < min(8, [llength $macros])} {incr i} {
  lassign [lindex $macros $i] x inst role
  set box [$inst getBBox]
  if {$role ne [lindex $expected_order $i]} { fail "macro $i from the west is [$inst getName], not [lindex $expected_order $i]" }
  if {[$inst getOrient] ne [lindex $expected_orient $i]} { fail "[$inst getName] is [$inst getOrient], not [lindex $expected_orient $i]" }
  if {[$box yMax] != $core_top} { fail "[$inst getName] is not flush with the core's north edge" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is not fixed" }
}
set gap_west [[[lindex $macros 3 1] getBBox] xMax]
set gap_east [[[lindex $macros 4 1] getBBox] xMin]
set gap_centre [expr {($gap_west + $gap_east) / 2.0}]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
if {abs(($gap_centre - $core_centre) / $dbu) > $position_tolerance + $macro_pitch_x} {
  fail [format "the centre gap is %.3f um off the core's centre" [um [expr {$gap_centre - $core_centre}]]]
}

# keep-outs
# Every pin channel, and every sliver between two backs, is under a hard placement blockage
# and holds no row.
set channels {}
for {set i 0} {$i < [llength $macros] - 1} {incr i} {
  set west [[lindex $macros $i 1] getBBox]
  set east [[lindex $macros [expr {$i + 1}] 1] getBBox]
  set width [um [expr {[$east xMin] - [$west xMax]}]]
  if {$width <= 0 || $width >= $row_min_width} continue
  set x0 [$west xMax]
  set x1 [$east xMin]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} continue
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= [$west yMin] && [$box yMax] >= $core_top} { set covered 1 }
  }
  if {!$covered} { fail [format "channel at x %.3f um (%.3f um wide) has no hard placement blockage" [um $x0] $width] }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $core_top && [$box yMax] > [$west yMin]} {
      fail [format "a row lies in the channel at x %.3f um" [um $x0]]
      break
    }
  }
  lappend channels [list $x0 $x1]
}
if {[llength $channels] != 6} { fail "[llength $channels] narrow channels between macros, not 4 pin channels and 2 slivers" }

# pins
proc span {insts} {
  set x0 [tcl::mathfunc::min {*}[lmap inst $insts { [$inst getBBox] xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap inst $insts { [$inst getBBox] xMax }]]
  list $x0 $x1
}
set list0_banks [lmap entry [lrange $macros 0 2] { lindex $entry 1 }]
set list1_banks [lmap entry [lrange $macros 5 7] { lindex $entry 1 }]
set centre_span [list $gap_west $gap_east]
set south_half [expr {30 * $dbu}]
set pin_rules [list \
  {win0_*} top $pin_layer_north_south [span $list0_banks] \
  {win1_*} top $pin_layer_north_south [span $list1_banks] \
  {cmd_*} top $pin_layer_north_south $centre_span \
  {pred_* mv_*} bottom $pin_layer_north_south [list [expr {$core_centre - $south_half}] [expr {$core_centre + $south_half}]] \
  {core_clk core_rst_n cfg_* scan_* test_mode} left $pin_layer_west {}]
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set rule ""
  foreach {patterns edge layer range} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set rule [list $edge $layer $range] }
    }
    if {$rule ne ""} break
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$rule eq ""} {
    fail "port $name has no pin side"
    continue
  }
  lassign $rule edge layer range
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [dict create left [expr {[$box xMin] == [$die xMin]}] bottom [expr {[$box yMin] == [$die yMin]}] \
    top [expr {[$box yMax] == [$die yMax]}]]
  if {![dict get $side $edge]} { fail "port $name is not on the $edge edge" }
  if {[[$box getTechLayer] getName] ne $layer} { fail "port $name is on [[$box getTechLayer] getName], not $layer" }
  if {[llength $range] && ($x < [lindex $range 0] || $x > [lindex $range 1])} {
    fail [format "port %s at x %.3f um lies outside %.3f to %.3f um" $name [um $x] [um [lindex $range 0]] [um [lindex $range 1]]]
  }
  incr checked
}

# routing and supply layers
set technology [[ord::get_db] getTech]
set top_signal [$technology findLayer $top_signal_layer]
lassign [split $signal_layers -] lowest highest
if {$highest ne "M7" || $top_signal_layer ne "M7" || [lindex [split $clock_layers -] 1] ne "M7"} {
  fail "signals and clocks must route on M1 to M7 (signal $signal_layers, clock $clock_layers)"
}
if {$top_supply_layer ne "M9"} { fail "the supply pins must be on M9, not $top_supply_layer" }
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
      fail "net [$net getName] routes above $top_signal_layer"
      break
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no $net_name net"
    continue
  }
  set pin_layers [lsort -unique [lmap bpin [concat {*}[lmap bterm [$net getBTerms] { $bterm getBPins }]] {
    [[lindex [$bpin getBoxes] 0] getTechLayer] getName
  }]]
  if {$pin_layers ne [list $top_supply_layer]} { fail "$net_name pins are on {$pin_layers}, not $top_supply_layer" }
}

# scan chains
# Follow each chain from its scan_in port through SI and QN to its scan_out port. After placement
# a link can pass through port, repair and hold buffers and through inverters.
proc pass_cell {inst} { regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName] }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# pins and ports that a net reaches through buffers and inverters
proc reached_loads {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    lappend ports {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[pass_cell $inst]} {
        lappend nets [output_net $inst]
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $ports
}

set in_chain {}
set chains {}
for {set c 0} {$c <= $cfg_chain} {incr c} {
  set port [$block findBTerm "scan_in\[$c\]"]
  set chain {}
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  while {$net ne "NULL"} {
    lassign [reached_loads $net] loads ports
    set next ""
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$next ne ""} { fail "chain $c forks at net [$net getName]" }
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      if {"scan_out\[$c\]" ni $ports} { fail "chain $c does not end on scan_out\[$c\]" }
      break
    }
    if {[dict exists $in_chain $next]} {
      fail "chain $c runs into [$next getName] twice"
      break
    }
    dict set in_chain $next $c
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  lappend chains $chain
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $in_chain $inst]} { fail "scan flop [$inst getName] is on no chain" }
}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { fail "flop [$inst getName] has no scan twin" }
}

set core_flops {}
proc plain {name} { string map {\\ {}} $name }
foreach cell [all_registers -cells -clock core_clk -edge_triggered] { dict set core_flops [plain [get_full_name $cell]] 1 }
set cfg_flops {}
foreach cell [all_registers -cells -clock cfg_clk -edge_triggered] { dict set cfg_flops [plain [get_full_name $cell]] 1 }
set lengths {}
for {set c 0} {$c <= $cfg_chain} {incr c} {
  set chain [lindex $chains $c]
  set clock [expr {$c == $cfg_chain ? "cfg_clk" : "core_clk"}]
  set own [expr {$c == $cfg_chain ? $cfg_flops : $core_flops}]
  foreach inst $chain {
    if {![dict exists $own [plain [$inst getName]]]} { fail "chain $c holds [$inst getName], which is not on $clock" }
  }
  if {$c < $cfg_chain} { lappend lengths [llength $chain] }
}
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > max(1, $chain_tolerance * $longest)} {
    fail "core_clk chains range from $shortest to $longest flops"
  }
}

# A synchronizer's first stage takes D from an asynchronous port or from another clock's flop.
# Its output must feed only the second stage, and no chain may end on it.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {![pass_cell $inst]} { return [list cell [plain [$inst getName]]] }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}
set synchronizers 0
foreach inst [dict keys $in_chain] {
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} continue
  lassign [source_of $d_net] kind driver
  set mine [expr {[dict exists $core_flops [plain [$inst getName]]] ? $core_flops : $cfg_flops}]
  set foreign [expr {$kind eq "port" && $driver in $async_inputs}]
  if {$kind eq "cell" && ([dict exists $core_flops $driver] || [dict exists $cfg_flops $driver]) && ![dict exists $mine $driver]} {
    set foreign 1
  }
  if {!$foreign} continue
  incr synchronizers
  set loads [lsort -unique [lmap iterm [lindex [reached_loads [[$inst findITerm QN] getNet]] 0] { [$iterm getInst] getName }]]
  if {[llength $loads] != 1} { fail "synchronizer stage [$inst getName] feeds [llength $loads] cells" }
  set chain [lindex $chains [dict get $in_chain $inst]]
  if {[lindex $chain end] eq $inst} { fail "a chain ends on synchronizer stage [$inst getName]" }
}

# spare cells
# Every group holds the cells of spare_group, fixed, and its flops lie on core_clk chains.
set spare_groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_(.+)$} [$inst getName] -> group kind]} continue
  dict set spare_groups $group $kind $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "spare cell [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
if {![dict size $spare_groups]} { fail "no spare groups" }
set spare_kinds [dict keys $spare_group]
set spare_centres {}
dict for {group cells} $spare_groups {
  foreach {kind master} $spare_group {
    if {![dict exists $cells $kind]} {
      fail "spare group $group lacks $kind"
    } elseif {[[[dict get $cells $kind] getMaster] getName] ne $master} {
      fail "spare cell spare_${group}_$kind is [[[dict get $cells $kind] getMaster] getName], not $master"
    }
  }
  set boxes {}
  dict for {kind inst} $cells {
    if {$kind ni $spare_kinds} { fail "spare cell [$inst getName] is of no kind of the group" }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {![dict exists $in_chain $inst] || [dict get $in_chain $inst] >= $cfg_chain} {
        fail "spare flop [$inst getName] is not on a core chain"
      }
    }
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  lappend spare_centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Points along the centre of every row, at most 1 um apart, outside the macros with their halo
# and the hard placement blockages, must each lie within spare_distance of a group's centre.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_worst {0 0 0}
set spare_points 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set count [expr {max(1, int(ceil([um [$box dx]])))}]
  for {set i 0} {$i <= $count} {incr i} {
    set x [expr {[$box xMin] + [$box dx] * $i / double($count)}]
    set covered 0
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} { set covered 1 }
    }
    if {$covered} continue
    incr spare_points
    set nearest 1e12
    foreach centre $spare_centres {
      set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    if {$nearest > [lindex $spare_worst 0]} { set spare_worst [list $nearest $x $y] }
  }
}
lassign $spare_worst spare_distance_found spare_worst_x spare_worst_y
if {!$spare_points} {
  fail "no row points to measure the spare distance on"
} elseif {[um $spare_distance_found] > $spare_distance} {
  fail [format "(%.2f, %.2f) um lies %.2f um from the nearest spare group, beyond %.1f um" \
    [um $spare_worst_x] [um $spare_worst_y] [um $spare_distance_found] $spare_distance]
}

puts [format "floorplan: die %.3f x %.3f um (%.3f:1), utilization %.1f%%, cells %.1f%% of the rows, 8 macros, %d channels, %d pins" \
  [um [$die dx]] [um [$die dy]] $aspect [expr {100 * $placed_utilization}] [expr {100 * $cell_density}] [llength $channels] $checked]
puts "scan: $scan_flops flops in chains of [join [lmap chain $chains { llength $chain }] { }], $synchronizers synchronizer first stages"
puts [format "spares: %d groups, worst distance %.2f um over %d row points" \
  [dict size $spare_groups] [um $spare_distance_found] $spare_points]
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] { puts "FAIL $failure" }
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all targets met"
