# Spare cell groups for metal-only fixes, placed on a grid over the standard-cell area and fixed

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Remove the spans {x0 x1} of cuts from a list of spans.
proc cut_spans {spans cuts} {
  foreach cut $cuts {
    lassign $cut cut0 cut1
    set kept {}
    foreach span $spans {
      lassign $span x0 x1
      if {$cut1 <= $x0 || $cut0 >= $x1} {
        lappend kept $span
        continue
      }
      if {$cut0 > $x0} { lappend kept [list $x0 $cut0] }
      if {$cut1 < $x1} { lappend kept [list $cut1 $x1] }
    }
    set spans $kept
  }
  return $spans
}

# standard-cell area
# Each row piece less the keep-outs that cross it is a list of free spans, keyed by the row's
# bottom edge. The cells already placed (taps and end caps) are cut out for the search.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set cuts {}
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 < $y1 && $ky1 > $y0} { lappend cuts [list $kx0 $kx1] }
  }
  set spans [cut_spans [list [list [$box xMin] [$box xMax]]] $cuts]
  if {![llength $spans]} continue
  lassign [$row getOrigin] origin_x
  dict lappend rows $y0 [list $spans $origin_x [[$row getSite] getWidth] [$row getOrient] [expr {$y1 - $y0}]]
}
if {![dict size $rows]} { error "spares: no standard-cell rows" }

set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# group contents
set group_masters {}
set group_width 0
foreach {kind master_name} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no master $master_name" }
  lappend group_masters $kind $master
  incr group_width [$master getWidth]
}

# Legal place nearest to a point: the row piece and the site whose group centre lies closest.
proc nearest_place {x y} {
  global rows occupied group_width
  set best {}
  dict for {y0 pieces} $rows {
    foreach piece $pieces {
      lassign $piece spans origin_x site_width orient height
      set free [cut_spans $spans [expr {[dict exists $occupied $y0] ? [dict get $occupied $y0] : {}}]]
      set dy [expr {$y0 + $height / 2.0 - $y}]
      foreach span $free {
        lassign $span x0 x1
        set first [expr {$origin_x + $site_width * int(ceil(($x0 - $origin_x) / double($site_width)))}]
        set last [expr {$origin_x + $site_width * int(floor(($x1 - $group_width - $origin_x) / double($site_width)))}]
        if {$last < $first} continue
        set left [expr {$origin_x + $site_width * round(($x - $group_width / 2.0 - $origin_x) / double($site_width))}]
        set left [expr {min(max($left, $first), $last)}]
        set distance [expr {hypot($left + $group_width / 2.0 - $x, $dy)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $left $y0 $orient]
        }
      }
    }
  }
  return $best
}

# grid
# Each grid point is the centre of one cell of an even division of the core. A group whose
# point lies under a macro or in a channel and finds no row within spare_snap of it is left out.
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set columns [expr {max(1, int(ceil($core_width / $spare_pitch_x)))}]
set grid_rows [expr {max(1, int(ceil($core_height / $spare_pitch_y)))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($grid_rows)}]
set snap_reach [expr {$spare_snap * $dbu}]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "spares: scan_en has no net" }
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { error "spares: core_clk has no net" }
set clock_net [$clock_port getNet]

set groups {}
set dropped 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
    set place [nearest_place $x $y]
    if {![llength $place] || [lindex $place 0] > $snap_reach} {
      incr dropped
      continue
    }
    lassign $place distance left y0 orient
    set name [format "g%02d" [llength $groups]]

    # cells, west to east
    set high [odb::dbNet_create $block spare_${name}_high]
    set low [odb::dbNet_create $block spare_${name}_low]
    set cells {}
    set x_cell $left
    foreach {kind master} $group_masters {
      set inst [odb::dbInst_create $block $master spare_${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $x_cell $y0
      $inst setPlacementStatus FIRM
      incr x_cell [$master getWidth]
      lappend cells $inst
    }
    dict lappend occupied $y0 [list $left $x_cell]

    # ties
    # The NAND inputs are tied high and every other gate input low. The flop loads a 0 on each
    # functional clock, so it leaves reset known. Its SI is left for the chain stitching.
    foreach inst $cells {
      set master_name [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        if {[string match TIEHI* $master_name] && $pin eq "H"} {
          $iterm connect $high
        } elseif {[string match TIELO* $master_name] && $pin eq "L"} {
          $iterm connect $low
        } elseif {[$mterm getIoType] ne "INPUT"} {
          continue
        } elseif {[string match SDFH* $master_name]} {
          switch -- $pin {
            CLK { $iterm connect $clock_net }
            SE { $iterm connect $scan_enable }
            D { $iterm connect $low }
          }
        } elseif {[string match NAND* $master_name]} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
    }
    set height [[[lindex $cells 0] getMaster] getHeight]
    lappend groups [list $name [expr {$left + $group_width / 2.0}] [expr {$y0 + $height / 2.0}] $cells]
  }
}
if {![llength $groups]} { error "spares: no group found a place" }
global_connect

# Repair may not resize, buffer or split the gates and ties. The flops stay free, because the
# tree builder must reconnect their clock pins, and they are held by their fixed places alone.
foreach group $groups {
  lassign $group name x y cells
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
  foreach kind {high low} { [$block findNet spare_${name}_$kind] setDoNotTouch 1 }
}

# distance from every row to its nearest group
# Points lie along the centre of each free row span, at most 1 um apart and at both ends.
set worst {0 0 0}
dict for {y0 pieces} $rows {
  foreach piece $pieces {
    lassign $piece spans origin_x site_width orient height
    set y [expr {$y0 + $height / 2.0}]
    foreach span $spans {
      lassign $span x0 x1
      set count [expr {max(1, int(ceil(($x1 - $x0) / double($dbu))))}]
      for {set i 0} {$i <= $count} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
        set nearest 1e12
        foreach group $groups {
          set nearest [expr {min($nearest, hypot([lindex $group 1] - $x, [lindex $group 2] - $y))}]
        }
        if {$nearest > [lindex $worst 0]} { set worst [list $nearest $x $y] }
      }
    }
  }
}

set cell_count [expr {[llength $groups] * [dict size $group_masters]}]
set spare_area [expr {[llength $groups] * $group_width * double([[lindex $group_masters 1] getHeight]) / $dbu / $dbu}]
lassign $worst worst_distance worst_x worst_y
puts [format "spares: %d groups of %d cells (%d cells, %.1f um2) on a %d x %d grid of %.2f x %.2f um, %d grid points left out" \
  [llength $groups] [dict size $group_masters] $cell_count $spare_area $columns $grid_rows \
  [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $dropped]
puts [format "spares: worst distance to a group %.2f um at (%.2f, %.2f)" \
  [expr {$worst_distance / $dbu}] [expr {$worst_x / $dbu}] [expr {$worst_y / $dbu}]]
foreach group $groups {
  lassign $group name x y
  puts [format "spare group %s at (%.3f, %.3f)" $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
if {$worst_distance > $spare_distance * $dbu} {
  error [format "spares: (%.2f, %.2f) lies %.2f um from the nearest group, beyond %.1f um" \
    [expr {$worst_x / $dbu}] [expr {$worst_y / $dbu}] [expr {$worst_distance / $dbu}] $spare_distance]
}
