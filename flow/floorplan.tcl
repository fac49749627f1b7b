# Floorplan of weaver_dmvr: outline, macro row, pins, taps, power grid and scan flops

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/load.tcl

read_verilog $::env(NETLIST)
link_design weaver_dmvr
read_sdc $::env(SDC_FILE)
load_parasitics
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area after scan, with each plain flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_([RL])$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline: a 4:1 die whose core holds cells and macros at the target utilization. The row
# count is a multiple of 8, so the core's top edge lies on the M4 track grid (2.16 um) and the
# macro pins land on tracks. The width then follows the rounded height, in steps of 8 sites.
if {[info exists ::env(CORE_ROWS)] && [info exists ::env(CORE_SITES)]} {
  set rows $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set m $core_margin
  set a $aspect_ratio
  set die_height [expr {((2 + 2 * $a) * $m + sqrt(pow((2 + 2 * $a) * $m, 2) - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]
  set rows [expr {8 * round(($die_height - 2 * $m) / $row_height / 8)}]
  set die_height [expr {$rows * $row_height + 2 * $m}]
  set sites [expr {8 * round(($a * $die_height - 2 * $m) / $site_width / 8)}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_top [expr {$core_margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro row
# West to east: list 0 banks 0, 1, 2 and its prediction buffer, the centre gap, then list 1
# mirrored. Pins sit on each macro's west edge, so R0 faces west and MY faces east. Pairs face
# each other across a pin channel and turn their backs to the next pair.
set win_banks {}
set pred_banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_win_bank\[(\d)\]\.u_bank(\d)\.u_macro$} $name -> bank list]} {
    dict set win_banks $list $bank $inst
  } elseif {[regexp {u_pred_bank(\d)\.u_macro$} $name -> list]} {
    dict set pred_banks $list $inst
  } else {
    error "macro $name is not a window or prediction bank"
  }
}
foreach list {0 1} {
  foreach bank {0 1 2} {
    if {![dict exists $win_banks $list $bank]} { error "window bank $bank of list $list is missing" }
  }
  if {![dict exists $pred_banks $list]} { error "prediction bank of list $list is missing" }
}

set macro_master [[dict get $pred_banks 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_y [expr {$core_top - $macro_height}]
set centre [expr {$macro_pitch_x * round(($core_margin + $core_width / 2) / $macro_pitch_x)}]

proc snap {x step} { expr {$step * floor($x / $step + 1e-9)} }

# Offsets from the centre gap's edge outward: prediction buffer, channel, bank 2, bank 1, channel, bank 0.
# Each entry is the macro, its distance from the gap edge to its outer side, and whether its pins face the gap.
set pred_outer $macro_width
set bank2_outer [expr {$pred_outer + $channel_width + $macro_width}]
set bank1_outer [expr {$bank2_outer + $macro_width + $macro_pitch_x}]
set bank0_outer [expr {$bank1_outer + $channel_width + $macro_width}]

set channels {}
foreach list {0 1} side {-1 1} {
  set edge [expr {$centre + $side * $centre_gap / 2}]
  set row [list \
    [dict get $pred_banks $list] $pred_outer 0 \
    [dict get $win_banks $list 2] $bank2_outer 1 \
    [dict get $win_banks $list 1] $bank1_outer 0 \
    [dict get $win_banks $list 0] $bank0_outer 1]
  foreach {inst outer faces_centre} $row {
    if {$side < 0} {
      set x [snap [expr {$edge - $outer}] $site_width]
      set orient [expr {$faces_centre ? "MY" : "R0"}]
    } else {
      set x [snap [expr {$edge + $outer - $macro_width}] $site_width]
      set orient [expr {$faces_centre ? "R0" : "MY"}]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($macro_y * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}

# Check what was placed: inside the core, flush with its top, no overlaps.
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] [$inst getOrient]]
}
set placed [lsort -integer -index 0 $placed]
set previous_right -1
foreach entry $placed {
  lassign $entry x0 y0 x1 y1 name orient
  if {$x0 < round($core_margin * $dbu) || $x1 > round(($core_margin + $core_width) * $dbu)} { error "$name lies outside the core" }
  if {$y1 != round($core_top * $dbu)} { error "$name is not flush with the core's top edge" }
  if {$x0 < $previous_right} { error "$name overlaps its west neighbour" }
  set previous_right $x1
  puts [format "macro %-40s %-3s x %.3f to %.3f" $name $orient [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}

# Pin channels and the slivers between backs are too narrow for a tap row (under 14 um), so
# they carry routing only under a hard placement blockage.
set blockage_bottom [expr {round(($macro_y - $macro_halo) * $dbu)}]
set blockage_top [expr {round($core_top * $dbu)}]
for {set i 0} {$i < [llength $placed] - 1} {incr i} {
  set right [lindex $placed $i 2]
  set next_left [lindex $placed [expr {$i + 1}] 0]
  set gap [expr {($next_left - $right) / double($dbu)}]
  if {$gap > 0 && $gap < $row_min_width} {
    odb::dbBlockage_create $block $right $blockage_bottom $next_left $blockage_top
    puts [format "blockage between macros, %.3f um wide" $gap]
  }
}

# pins
# Window streams above their list's banks, the command at the centre of the north edge,
# prediction and vectors at the centre of the south edge, the rest on the west edge.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
  }
  if {![llength $names]} { error "no port matches $patterns" }
  lsort -unique $names
}

proc macro_span {insts} {
  set x0 {}
  set x1 {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend x0 [$box xMin]
    lappend x1 [$box xMax]
  }
  list [expr {[tcl::mathfunc::min {*}$x0] / double($::dbu)}] [expr {[tcl::mathfunc::max {*}$x1] / double($::dbu)}]
}

set pin_groups {}
foreach list {0 1} {
  lassign [macro_span [dict values [dict get $win_banks $list]]] x0 x1
  dict set pin_groups win$list [list [port_names "win${list}_*"] [format "top:%.3f-%.3f" $x0 $x1]]
}
set north_half [expr {$centre_gap / 2 - 2}]
dict set pin_groups cmd [list [port_names {cmd_*}] \
  [format "top:%.3f-%.3f" [expr {$centre - $north_half}] [expr {$centre + $north_half}]]]
dict set pin_groups south [list [port_names {pred_* mv_*}] \
  [format "bottom:%.3f-%.3f" [expr {$centre - 30}] [expr {$centre + 30}]]]
dict set pin_groups west [list [port_names {core_clk core_rst_n cfg_clk cfg_rst_n cfg_* scan_* test_mode}] "left:*"]

set assigned {}
dict for {group entry} $pin_groups {
  lassign $entry names region
  set_io_pin_constraint -pin_names $names -region $region
  set assigned [concat $assigned $names]
}
set all_ports [port_names *]
if {[llength [lsort -unique $assigned]] != [llength $all_ports] || [llength $assigned] != [llength $all_ports]} {
  error "pin groups cover [llength $assigned] ports of [llength $all_ports], or cover some twice"
}
place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_north_south

# taps
# Row pieces under 14 um beside a macro would get no tap, so they are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# power grid
source $flow_dir/pdn.tcl
source $flow_dir/spares.tcl

# scan flops
source $flow_dir/scan_swap.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
