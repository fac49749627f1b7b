# Spacing between the grid's V1 cuts on the M1 rails and every other V1 cut

# The kit's deck wants 30 nm corner to corner between V1 cuts without an M2 end-cap (V1.S.3),
# a rule that the technology LEF does not carry, so neither the grid nor the router keeps it.
set v1_corner_space 30

# sites and rows to try, nearest first, up to about 6.5 um along the row and 4 um across
set clearance_shifts {0}
for {set step 1} {$step <= 120} {incr step} { lappend clearance_shifts $step [expr {-$step}] }
set clearance_rows {0}
for {set step 1} {$step <= 15} {incr step} { lappend clearance_rows $step [expr {-$step}] }

# grid V1 cuts by rail, in database units: {rail_y {{x0 y0 x1 y1} ...}}
proc grid_v1_cuts {} {
  set cuts {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} continue
        lassign [$sbox getViaXY] origin_x origin_y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] ne "V1"} continue
          dict lappend cuts $origin_y [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      }
    }
  }
  return $cuts
}

# V1 boxes of a master in its own frame, from pins and obstructions
proc master_v1_boxes {master} {
  global master_v1_cache
  set name [$master getName]
  if {[info exists master_v1_cache($name)]} { return $master_v1_cache($name) }
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "V1"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set master_v1_cache($name) $boxes
  return $boxes
}

# a master's boxes placed at x, y (lower left) in an orientation
proc placed_boxes {boxes width height x y orient} {
  set placed {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    switch -- $orient {
      R0 { set box [list $x0 $y0 $x1 $y1] }
      MX { set box [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
      MY { set box [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
      R180 { set box [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
      default { error "orientation $orient of a row cell" }
    }
    lassign $box x0 y0 x1 y1
    lappend placed [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $placed
}

proc too_close {boxes cuts bottom top} {
  foreach rail [list $bottom $top] {
    if {![dict exists $cuts $rail]} continue
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      foreach cut [dict get $cuts $rail] {
        lassign $cut cx0 cy0 cx1 cy1
        set dx [expr {max(0, max($cx0 - $x1, $x0 - $cx1))}]
        set dy [expr {max(0, max($cy0 - $y1, $y0 - $cy1))}]
        if {hypot($dx, $dy) < $::v1_corner_space} { return 1 }
      }
    }
  }
  return 0
}

# occupied stretches of each row: {y {{x0 x1 inst} ...}}
proc row_usage {} {
  set used {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend used [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $used
}

# Where the rows nearby are full, the cell and the cells that abut it in a run are pushed along
# the row into the next gap, a site at a time, as long as every cell with V1 cuts in the run
# stays clear.
proc push_clear {inst cuts used rows site_width} {
  set box [$inst getBBox]
  set y [$box yMin]
  set row_cells [lsort -integer -index 0 [dict get $used $y]]
  set index [lsearch -exact -index 2 $row_cells $inst]
  foreach direction {1 -1} {
    for {set steps 1} {$steps <= 4} {incr steps} {
      set offset [expr {$direction * $steps * $site_width}]
      # the run of cells that the shift pushes along
      set run [list [lindex $row_cells $index]]
      set i $index
      while {1} {
        set edge [expr {$direction > 0 ? [lindex $run end 1] + $offset : [lindex $run end 0] + $offset}]
        set next [expr {$i + $direction}]
        if {$next < 0 || $next >= [llength $row_cells]} break
        set neighbour [lindex $row_cells $next]
        if {$direction > 0 && [lindex $neighbour 0] >= $edge} break
        if {$direction < 0 && [lindex $neighbour 1] <= $edge} break
        lappend run $neighbour
        set i $next
        if {[llength $run] > 8} break
      }
      if {[llength $run] > 8} continue
      set ok 1
      foreach entry $run {
        lassign $entry x0 x1 cell
        set new_x [expr {$x0 + $offset}]
        if {[[$cell getMaster] isBlock] || [$cell isFixed] || [string match TAPCELL* [[$cell getMaster] getName]]} { set ok 0; break }
        set inside 0
        foreach span [dict get $rows $y] {
          if {$new_x >= [lindex $span 0] && $new_x + ($x1 - $x0) <= [lindex $span 1]} { set inside 1 }
        }
        set master [$cell getMaster]
        if {!$inside || [too_close [placed_boxes [master_v1_boxes $master] [$master getWidth] [$master getHeight] \
            $new_x $y [$cell getOrient]] $cuts $y [expr {$y + [$master getHeight]}]]} { set ok 0; break }
      }
      if {!$ok} continue
      foreach entry $run {
        lassign $entry x0 x1 cell
        $cell setLocation [expr {$x0 + $offset}] $y
      }
      return 1
    }
  }
  return 0
}

# Where the rows nearby are full, the cell trades places with a cell of its width nearby, if
# both then clear the grid vias.
proc swap_clear {inst cuts row_orient} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set reach [expr {10 * $height}]
  foreach other [$::block getInsts] {
    set other_master [$other getMaster]
    if {$other eq $inst || [$other_master isBlock] || [$other isFixed]} continue
    if {[$other_master getWidth] != $width || [$other_master getHeight] != $height} continue
    if {[$other_master getType] ne "CORE"} continue
    set other_box [$other getBBox]
    set ox [$other_box xMin]
    set oy [$other_box yMin]
    if {abs($ox - $x) > $reach || abs($oy - $y) > $reach} continue
    foreach inst_orient [list [dict get $row_orient $oy] [dict get {R0 MY MY R0 MX R180 R180 MX} [dict get $row_orient $oy]]] {
      if {[too_close [placed_boxes [master_v1_boxes $master] $width $height $ox $oy $inst_orient] $cuts $oy [expr {$oy + $height}]]} continue
      foreach other_orient [list [dict get $row_orient $y] [dict get {R0 MY MY R0 MX R180 R180 MX} [dict get $row_orient $y]]] {
        if {[too_close [placed_boxes [master_v1_boxes $other_master] $width $height $x $y $other_orient] $cuts $y [expr {$y + $height}]]} continue
        $inst setLocation $ox $oy
        $inst setOrient $inst_orient
        $other setLocation $x $y
        $other setOrient $other_orient
        return 1
      }
    }
  }
  return 0
}

# Some cells (the scan flops among them) have V1 cuts in their pins next to the rail. Such a
# cell that lands beside a grid via is mirrored or moved to a free place nearby that clears
# every grid via.
proc clear_grid_vias {} {
  set cuts [grid_v1_cuts]
  set site [[lindex [$::block getRows] 0] getSite]
  set site_width [$site getWidth]

  # occupied stretches of each row, and the row edges and orientation
  set rows {}
  set row_orient {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
  }
  set used [row_usage]
  set blocked {}
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set moved 0
  set stuck {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set boxes [master_v1_boxes $master]
    if {![llength $boxes]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$master getWidth] [$master getHeight]] x y width height
    if {![too_close [placed_boxes $boxes $width $height $x $y [$inst getOrient]] $cuts $y [expr {$y + $height}]]} continue

    # the same row first, then the rows nearby, each mirrored or not, ever farther along
    set found 0
    foreach row_step $::clearance_rows {
      set new_y [expr {$y + $row_step * $height}]
      if {![dict exists $rows $new_y]} continue
      set orient [dict get $row_orient $new_y]
      set mirrored [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
      foreach shift $::clearance_shifts {
        set new_x [expr {$x + $shift * $site_width}]
        set inside 0
        foreach span [dict get $rows $new_y] {
          if {$new_x >= [lindex $span 0] && $new_x + $width <= [lindex $span 1]} { set inside 1 }
        }
        if {!$inside} continue
        set free 1
        foreach other [expr {[dict exists $used $new_y] ? [dict get $used $new_y] : {}}] {
          lassign $other ox0 ox1 other_inst
          if {$other_inst eq $inst} continue
          if {$new_x < $ox1 && $new_x + $width > $ox0} { set free 0; break }
        }
        foreach box $blocked {
          lassign $box bx0 by0 bx1 by1
          if {$new_x < $bx1 && $new_x + $width > $bx0 && $new_y < $by1 && $new_y + $height > $by0} { set free 0 }
        }
        if {!$free} continue
        foreach try [list $orient $mirrored] {
          if {[too_close [placed_boxes $boxes $width $height $new_x $new_y $try] $cuts $new_y [expr {$new_y + $height}]]} continue
          $inst setOrient $try
          $inst setLocation $new_x $new_y
          set entries {}
          foreach other [dict get $used $y] {
            if {[lindex $other 2] ne $inst} { lappend entries $other }
          }
          dict set used $y $entries
          dict lappend used $new_y [list $new_x [expr {$new_x + $width}] $inst]
          set found 1
          break
        }
        if {$found} break
      }
      if {$found} break
    }
    if {!$found} {
      set found [push_clear $inst $cuts $used $rows $site_width]
      if {$found} { set used [row_usage] }
    }
    if {!$found} {
      set found [swap_clear $inst $cuts $row_orient]
      if {$found} { set used [row_usage] }
    }
    if {$found} { incr moved } else { lappend stuck [$inst getName] }
  }
  puts "grid vias: $moved cells moved clear, [llength $stuck] left beside one"
  foreach name $stuck { puts "grid vias: left beside one: $name" }
  return $stuck
}

# The router knows the cuts of the grid but not the corner rule, and lands signal V1 cuts
# 27 nm from them. A V1 obstruction in a ring round each grid via keeps its cuts away.
proc fence_grid_vias {} {
  set v1 [[[ord::get_db] getTech] findLayer V1]
  set space $::v1_corner_space
  set fences 0
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} continue
        lassign [$sbox getViaXY] origin_x origin_y
        set x0 {}
        set y0 {}
        set x1 {}
        set y1 {}
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] ne "V1"} continue
          lappend x0 [expr {$origin_x + [$box xMin]}]
          lappend y0 [expr {$origin_y + [$box yMin]}]
          lappend x1 [expr {$origin_x + [$box xMax]}]
          lappend y1 [expr {$origin_y + [$box yMax]}]
        }
        if {![llength $x0]} continue
        set left [tcl::mathfunc::min {*}$x0]
        set bottom [tcl::mathfunc::min {*}$y0]
        set right [tcl::mathfunc::max {*}$x1]
        set top [tcl::mathfunc::max {*}$y1]
        odb::dbObstruction_create $::block $v1 [expr {$left - $space}] [expr {$bottom - $space}] $left [expr {$top + $space}]
        odb::dbObstruction_create $::block $v1 $right [expr {$bottom - $space}] [expr {$right + $space}] [expr {$top + $space}]
        odb::dbObstruction_create $::block $v1 $left [expr {$bottom - $space}] $right $bottom
        odb::dbObstruction_create $::block $v1 $left $top $right [expr {$top + $space}]
        incr fences
      }
    }
  }
  puts "grid vias: $fences fenced on V1"
}

# The fences guide the router alone. They would read as shorts against the cells' own cuts in
# any later check, so they go before a database is written.
proc unfence_grid_vias {} {
  set removed 0
  foreach obstruction [$::block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "grid vias: $removed V1 fences removed"
}
