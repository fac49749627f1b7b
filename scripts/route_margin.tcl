# Global-route usage against capacity on M5 to M7, over the macro row and in the rest of the core

set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "groute"}]
read_db $build/$stage.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set layer_names {M6 M7 M5}

# macro row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} {
  error "route_margin: $stage.odb holds no macro, so there is no macro row to report"
}
set macro_boxes {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}

# gcell grid
# Gcell i spans from line i to line i + 1, and the last one runs to the die edge.
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
  error "route_margin: $stage.odb has no gcell grid, so it was never globally routed"
}
set lines(x) [$gcell_grid getGridX]
set lines(y) [$gcell_grid getGridY]
set count(x) [llength $lines(x)]
set count(y) [llength $lines(y)]
set far(x) [$die xMax]
set far(y) [$die yMax]

proc gcell_index {axis coordinate} {
  set lines $::lines($axis)
  set low 0
  set high [expr {$::count($axis) - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $coordinate} { set low $middle } else { set high [expr {$middle - 1}] }
  }
  return $low
}

proc gcell_centre {axis index} {
  set next [expr {$index + 1 < $::count($axis) ? [lindex $::lines($axis) [expr {$index + 1}]] : $::far($axis)}]
  expr {([lindex $::lines($axis) $index] + $next) / 2.0}
}

# first and last index of the sorted values inside an open interval, or {} for none
proc values_inside {values low high} {
  set first [lsearch -bisect -integer $values $low]
  if {$first < 0 || [lindex $values $first] <= $low} { incr first }
  set last [lsearch -bisect -integer $values $high]
  if {$last >= 0 && [lindex $values $last] >= $high} { incr last -1 }
  if {$first > $last} { return {} }
  list $first $last
}

# Capacity
# An edge joins two neighbouring gcells along the layer's direction. Its tracks are those of the
# layer in their row (or column, on a vertical layer), each counted in the gcell that holds its
# centre line, less the tracks that some shape blocks between the two gcell centres. A shape
# blocks a track where a wire of the layer's width on it would come closer to the shape than the
# router allows. Across the track that is the spacing table's value for a shape as wide as this
# one (72 nm from a strap on M5 to M7), but the minimum spacing from the block's obstructions.
# Along the track it is the minimum spacing from every shape. Under these rules our count met
# the router's on every edge of M5 to M7 in a global route that kept no track back. The shapes
# are the straps and via pads of the supply nets, the block's obstructions, and the obstructions
# and pins of every master that has shapes on the layer.
# Capacity is what is left once global routing has kept back its share of the free tracks (25%
# on M5, none on M6 and M7 by the flow settings). The router takes the share off and rounds
# down, but never takes the last free track of an edge, so an edge with one free track keeps
# it. 100% therefore means no track left that the router may use.
proc sized_shape {layer x0 y0 x1 y1} {
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  list $x0 $y0 $x1 $y1 [$layer getSpacing $width [expr {max($x1 - $x0, $y1 - $y0)}]]
}

proc layer_shapes {layer} {
  set shapes {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          if {[$sbox getTechLayer] eq $layer} {
            lappend shapes [sized_shape $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        lassign [$sbox getViaXY] origin_x origin_y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          lappend shapes [sized_shape $layer [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      }
    }
  }
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$layer getSpacing]]
    }
  }

  # master shapes on the layer, placed for every instance of that master
  set master_boxes {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set boxes {}
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} { lappend boxes $box }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $layer} { lappend boxes $box }
          }
        }
      }
      if {[llength $boxes]} { dict set master_boxes $master $boxes }
    }
  }
  if {[dict size $master_boxes]} {
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {![dict exists $master_boxes $master]} continue
      set transform [$inst getTransform]
      foreach box [dict get $master_boxes $master] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend shapes [sized_shape $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $shapes
}

# shares kept back at global route
# The route and ECO stages take them from the flow settings, so the report reads the same file,
# in a scope of its own to keep the other settings out of this script.
set settings [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set adjustments [apply {{file} {
  source $file
  if {![info exists groute_adjustments]} {
    error "route_margin: the flow settings give no global route layer adjustments"
  }
  return $groute_adjustments
}} $settings]
if {[llength $adjustments] % 2} {
  error "route_margin: the global route layer adjustments \"$adjustments\" are not pairs of layers and shares"
}
foreach name $layer_names { set share($name) 0.0 }
foreach {range value} $adjustments {
  if {$range eq "*"} {
    foreach name $layer_names { set share($name) $value }
    continue
  }
  set levels {}
  foreach end [split $range -] {
    set layer [$tech findLayer $end]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
      error "route_margin: the layer adjustment $range names no routing layer $end"
    }
    lappend levels [$layer getRoutingLevel]
  }
  foreach name $layer_names {
    set level [[$tech findLayer $name] getRoutingLevel]
    if {$level >= [tcl::mathfunc::min {*}$levels] && $level <= [tcl::mathfunc::max {*}$levels]} {
      set share($name) $value
    }
  }
}

# edges by layer
# An edge is keyed by "along", the index of its first gcell in the layer's direction, and
# "across", the index of its gcell row (horizontal layer) or column (vertical layer).
foreach name $layer_names {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "route_margin: the technology has no routing layer $name"
  }
  set layer_of($name) $layer
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set run($name) [expr {$horizontal ? "x" : "y"}]
  set cross($name) [expr {$horizontal ? "y" : "x"}]

  set track_grid [$block findTrackGrid $layer]
  set tracks {}
  if {$track_grid ne "NULL"} {
    set tracks [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
  }
  if {[llength $tracks] < 2} {
    error "route_margin: $stage.odb has no $name tracks, so no capacity can be counted"
  }
  set tracks [lsort -integer -unique $tracks]
  set pitch($name) [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

  # tracks by gcell
  set track_count [lrepeat $count($cross($name)) 0]
  set track_gcell {}
  foreach track $tracks {
    set index [gcell_index $cross($name) $track]
    lappend track_gcell $index
    lset track_count $index [expr {[lindex $track_count $index] + 1}]
  }
  set tracks_in($name) $track_count

  # tracks blocked at each edge, counted once however many shapes cover them
  set half_width [expr {[$layer getWidth] / 2}]
  set along_reach [expr {$half_width + [$layer getSpacing]}]
  set centres {}
  for {set i 0} {$i < $count($run($name))} {incr i} { lappend centres [gcell_centre $run($name) $i] }
  array unset blocked_track
  array unset blocked_count
  foreach shape [layer_shapes $layer] {
    lassign $shape x0 y0 x1 y1 spacing
    set reach [expr {$half_width + $spacing}]
    if {$horizontal} {
      lassign [list $x0 $x1 $y0 $y1] along_low along_high cross_low cross_high
    } else {
      lassign [list $y0 $y1 $x0 $x1] along_low along_high cross_low cross_high
    }
    set across [values_inside $tracks [expr {$cross_low - $reach}] [expr {$cross_high + $reach}]]
    if {![llength $across]} continue
    set along_low [expr {$along_low - $along_reach}]
    set along_high [expr {$along_high + $along_reach}]
    set first [expr {max(0, [gcell_index $run($name) $along_low] - 1)}]
    set last [expr {min($count($run($name)) - 2, [gcell_index $run($name) $along_high])}]
    for {set edge $first} {$edge <= $last} {incr edge} {
      if {$along_high <= [lindex $centres $edge] || $along_low >= [lindex $centres $edge+1]} continue
      for {set track [lindex $across 0]} {$track <= [lindex $across 1]} {incr track} {
        if {[info exists blocked_track($edge,$track)]} continue
        set blocked_track($edge,$track) 1
        set key $edge,[lindex $track_gcell $track]
        if {[info exists blocked_count($key)]} { incr blocked_count($key) } else { set blocked_count($key) 1 }
      }
    }
  }

  for {set along 0} {$along < $count($run($name)) - 1} {incr along} {
    for {set across 0} {$across < $count($cross($name))} {incr across} {
      set total [lindex $track_count $across]
      set key $along,$across
      set free [expr {$total - ([info exists blocked_count($key)] ? $blocked_count($key) : 0)}]
      set capacity($name,$key) [expr {$free > 0 ? max(1, int(floor($free * (1.0 - $share($name))))) : 0}]
      set usage($name,$key) 0
    }
  }
}
array unset blocked_track
array unset blocked_count

# tracks that one wire of a net takes on each layer
# A wire under a non-default rule (the clock nets) also takes each neighbouring track that its
# wider spacing reaches, which makes three tracks on M6 and M7 for the clock rule.
proc wire_tracks {net} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} { return {} }
  set tracks {}
  foreach name $::layer_names {
    set layer $::layer_of($name)
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    set reach [expr {[$layer_rule getWidth] / 2 + [$layer_rule getSpacing] + [$layer getWidth] / 2}]
    set sides [expr {int(ceil(double($reach) / $::pitch($name))) - 1}]
    dict set tracks $name [expr {1 + 2 * max(0, $sides)}]
  }
  return $tracks
}

# Usage from the guides
# A guide is a box of whole gcells on one layer. A net that has guides over two neighbouring
# gcells uses the edge between them once, however many of its guides overlap there.
foreach name $layer_names { set layer_name($layer_of($name)) $name; set guide_count($name) 0 }
set all_guides 0
set guide_nets 0
set rule_nets 0
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {![llength $guides]} continue
  incr guide_nets
  incr all_guides [llength $guides]
  set weights [wire_tracks $net]
  if {[dict size $weights]} { incr rule_nets }
  array unset used
  foreach guide $guides {
    set layer [$guide getLayer]
    if {![info exists layer_name($layer)]} continue
    set name $layer_name($layer)
    incr guide_count($name)
    set box [$guide getBox]
    set x0 [gcell_index x [$box xMin]]
    set x1 [gcell_index x [expr {[$box xMax] - 1}]]
    set y0 [gcell_index y [$box yMin]]
    set y1 [gcell_index y [expr {[$box yMax] - 1}]]
    if {$run($name) eq "x"} {
      lassign [list $x0 $x1 $y0 $y1] along_low along_high across_low across_high
    } else {
      lassign [list $y0 $y1 $x0 $x1] along_low along_high across_low across_high
    }
    set weight [expr {[dict exists $weights $name] ? [dict get $weights $name] : 1}]
    for {set across $across_low} {$across <= $across_high} {incr across} {
      for {set along $along_low} {$along < $along_high} {incr along} {
        set used($name,$along,$across) $weight
      }
    }
  }
  foreach key [array names used] { incr usage($key) $used($key) }
}
array unset used
if {!$all_guides} {
  error "route_margin: $stage.odb holds no routing guides, so there is no global route to measure"
}
if {!$guide_count(M6)} {
  error "route_margin: $stage.odb holds $all_guides routing guides but none on M6"
}

# Check against the router's gcell data
# The router keeps its own count for every gcell and layer: the tracks, and the usage with the
# blocked and kept-back tracks added in. The free tracks by that count must equal ours on every
# edge of every layer.
foreach name $layer_names {
  set layer $layer_of($name)
  set agree($name) 0
  set differences($name) {}
  set stored 0
  foreach key [array names capacity $name,*] {
    lassign [split $key ,] - along across
    if {$run($name) eq "x"} {
      set router_tracks [$gcell_grid getCapacity $layer $along $across]
      set router_used [$gcell_grid getUsage $layer $along $across]
    } else {
      set router_tracks [$gcell_grid getCapacity $layer $across $along]
      set router_used [$gcell_grid getUsage $layer $across $along]
    }
    if {$router_tracks > 0} { set stored 1 }
    set difference [expr {round($router_tracks - $router_used) - ($capacity($key) - $usage($key))}]
    if {$difference == 0} {
      incr agree($name)
    } else {
      dict incr differences($name) $difference
      if {![info exists first_difference($name)]} {
        set first_difference($name) [list $along $across $difference]
      }
    }
  }
  if {!$stored} {
    error "route_margin: $stage.odb holds no gcell usage from the router for $name, so the count can't be checked"
  }
}
set differing_layers {}
foreach name $layer_names {
  if {![info exists first_difference($name)]} continue
  lassign $first_difference($name) along across difference
  if {$run($name) eq "y"} { lassign [list $across $along] along across }
  set differing [tcl::mathop::+ {*}[dict values $differences($name)]]
  puts [format "route_margin: %s free tracks differ from the router's on %d edges, one of them by %+d at gcell x %d, y %d" \
    $name $differing $difference $along $across]
  lappend differing_layers $name
}
if {[llength $differing_layers]} {
  error "route_margin: free tracks differ from the router's on [join $differing_layers {, }]"
}

# Regions
# An edge lies where its two gcells meet, at the centre of their row or column. It is over a
# macro when that point is inside the macro, in the north strip when it is above a macro and
# outside the core, and in the rest of the core when it is inside the core and over no macro.
# Edges in the die margin elsewhere are left out.
proc edge_point {name along across} {
  if {$::run($name) eq "x"} {
    list [lindex $::lines(x) $along+1] [gcell_centre y $across]
  } else {
    list [gcell_centre x $across] [lindex $::lines(y) $along+1]
  }
}

proc edge_region {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1 macro
    if {$x >= $x0 && $x < $x1} {
      if {$y >= $y0 && $y < $y1} { return [list macros $macro] }
      if {$y >= $y1 && $y >= [$::core yMax]} { return [list north {}] }
    }
  }
  if {$x >= [$::core xMin] && $x < [$::core xMax] && $y >= [$::core yMin] && $y < [$::core yMax]} {
    return [list core {}]
  }
  return [list outside {}]
}

set region_names {macros north core}
set region_label(macros) "over the macros"
set region_label(north) "north strip"
set region_label(core) "rest of the core"

foreach name $layer_names {
  foreach region $region_names { set edges($name,$region) {} }
  foreach key [array names capacity $name,*] {
    lassign [split $key ,] - along across
    lassign [edge_point $name $along $across] x y
    lassign [edge_region $x $y] region macro
    if {$region eq "outside"} continue
    set edge [list $usage($key) $capacity($key) $along $across $x $y]
    lappend edges($name,$region) $edge
    if {$region eq "macros"} { lappend macro_edges($name,$macro) $edge }
  }
  foreach region $region_names {
    if {![llength $edges($name,$region)]} {
      error "route_margin: no $name edge lies $region_label($region)"
    }
  }
}

# Figures of a set of edges
# An edge with no free track has no percentage and counts as blocked. A wire on one still
# counts above 80% and 90%, and as over.
proc summary {edges} {
  set blocked 0
  set measured 0
  set sum 0.0
  set worst {}
  set above_80 0
  set above_90 0
  set over 0
  set least_free {}
  set free_sum 0
  foreach edge $edges {
    lassign $edge used total
    if {$used > $total} { incr over }
    incr free_sum [expr {max(0, $total - $used)}]
    if {$total == 0 && $used == 0} {
      incr blocked
      continue
    }
    set free [expr {$total - $used}]
    if {$least_free eq "" || $free < $least_free} { set least_free $free }
    if {$total == 0} {
      incr blocked
      incr above_80
      incr above_90
      continue
    }
    incr measured
    set share [expr {100.0 * $used / $total}]
    set sum [expr {$sum + $share}]
    if {$worst eq "" || $share > [lindex $worst 0]} { set worst [list $share $edge] }
    if {$share > 80.0} { incr above_80 }
    if {$share > 90.0} { incr above_90 }
  }
  dict create total [llength $edges] blocked $blocked \
    max [expr {$measured ? [lindex $worst 0] : 0.0}] mean [expr {$measured ? $sum / $measured : 0.0}] \
    above_80 $above_80 above_90 $above_90 over $over free $least_free free_sum $free_sum \
    worst [lindex $worst 1]
}

# Report
set report_lines {}
proc out {{text ""}} { lappend ::report_lines $text }
proc um {value} { format %.2f [expr {$value / $::dbu}] }

set row_x0 [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set row_y0 [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
set row_x1 [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set row_y1 [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]
out "Routing margin at global route, $stage.odb"
out "Usage from the $all_guides routing guides of $guide_nets nets held in the database, not a new route"
out "($rule_nets nets under a non-default rule). Capacity is the tracks of each gcell less those that"
out "supply shapes and obstructions block, less the share that global routing keeps back"
out "([join [lmap name $layer_names {format "%s %g%%" $name [expr {100.0 * $share($name)}]}] {, }], as in the flow settings), so 100% leaves no track"
out "that the router may use. Every edge must agree with the router's own free tracks."
out [format "Gcell grid %d x %d at %s um. Macro row of %d macros, x %s to %s um, y %s to %s um." \
  $count(x) $count(y) [um [expr {[lindex $lines(x) 1] - [lindex $lines(x) 0]}]] [llength $macros] \
  [um $row_x0] [um $row_x1] [um $row_y0] [um $row_y1]]
out

out "Usage by layer and region"
out [format "%-5s %-17s %6s %7s %6s %6s %5s %5s %5s %5s" \
  Layer Region Edges Blocked "Max%" "Mean%" ">80%" ">90%" Over Free]
foreach name $layer_names {
  foreach region $region_names {
    set figures [summary $edges($name,$region)]
    dict with figures {
      out [format "%-5s %-17s %6d %7d %6.1f %6.1f %5d %5d %5d %5s" \
        $name $region_label($region) $total $blocked $max $mean $above_80 $above_90 $over $free]
    }
  }
}
out "Max and mean are over the edges with a free track. Blocked edges have none. Over counts"
out "edges with more wires than free tracks. Free is the fewest free tracks left on one edge."
out

# free M6 tracks across each gcell column over a macro
# A wire that crosses a macro can step between M6 rows on M7, so the free tracks summed over a
# column bound how many more wires can cross there.
foreach macro [lmap box $macro_boxes {lindex $box 4}] {
  array unset column_edges
  foreach edge $macro_edges(M6,$macro) { lappend column_edges([lindex $edge 2]) $edge }
  set columns($macro) {}
  foreach along [lsort -integer [array names column_edges]] {
    lappend columns($macro) $along [summary $column_edges($along)]
  }
}

out "M6 over each macro, west to east"
out [format "%-30s %5s %7s %6s %6s %5s %5s %5s %7s  %s" Macro Edges Blocked "Max%" "Mean%" ">80%" ">90%" Free \
  Column "Worst edge (um), wires/tracks"]
foreach macro [lmap box $macro_boxes {lindex $box 4}] {
  set least_column [tcl::mathfunc::min {*}[lmap {along figures} $columns($macro) {dict get $figures free_sum}]]
  set figures [summary $macro_edges(M6,$macro)]
  dict with figures {
    lassign $worst wires tracks - - x y
    out [format "%-30s %5d %7d %6.1f %6.1f %5d %5d %5s %7d  (%s, %s) %d/%d" [string map {\\ {}} $macro] \
      $total $blocked $max $mean $above_80 $above_90 $free $least_column [um $x] [um $y] $wires $tracks]
  }
}
out "Column is the fewest free tracks summed over one gcell column of the macro."
out

out "M6 edges by free tracks left"
out [format "%-12s %15s %15s %17s" "Free tracks" $region_label(macros) $region_label(north) $region_label(core)]
foreach region $region_names {
  foreach free {0 1 2 3 4} { set free_count($region,$free) 0 }
  foreach edge $edges(M6,$region) {
    lassign $edge used total
    if {$total == 0 && $used == 0} continue
    set free [expr {max(0, min(4, $total - $used))}]
    incr free_count($region,$free)
  }
}
foreach free {0 1 2 3 4} {
  out [format "%-12s %15d %15d %17d" [expr {$free == 4 ? "4 or more" : $free}] \
    $free_count(macros,$free) $free_count(north,$free) $free_count(core,$free)]
}
out "Blocked edges are left out. An edge over capacity counts as 0."
out

out "Free tracks against the router's gcell data"
out [format "%-5s %12s  %s" Layer "Edges equal" "Others, by router's free tracks less ours"]
foreach name $layer_names {
  set spread [lmap {difference edge_count} [lsort -integer -stride 2 $differences($name)] {format "%+d: %d" $difference $edge_count}]
  out [format "%-5s %12d  %s" $name $agree($name) [expr {[llength $spread] ? [join $spread ", "] : "none"}]]
}
out "Both counts leave out the tracks that global routing keeps back, so all edges must be equal."
out

out "M6 by gcell column over the macros, at the column's east side"
out [format "%-9s %-30s %5s %7s %6s %6s %5s %7s" "x (um)" Macro Edges Blocked "Max%" "Mean%" Free Column]
foreach macro [lmap box $macro_boxes {lindex $box 4}] {
  foreach {along figures} $columns($macro) {
    dict with figures {
      out [format "%-9s %-30s %5d %7d %6.1f %6.1f %5s %7d" [um [lindex $lines(x) $along+1]] \
        [string map {\\ {}} $macro] $total $blocked $max $mean $free $free_sum]
    }
  }
}

file mkdir $build/reports
set report [open $build/reports/route_margin.rpt w]
puts $report [join $report_lines \n]
close $report
puts [join $report_lines \n]
