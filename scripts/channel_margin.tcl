# Free vertical tracks in each macro pin channel at global route, from the router's gcell data

set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "groute"}]
set least_free [expr {[info exists ::env(LEAST_FREE)] ? $::env(LEAST_FREE) : 2}]
read_db $build/$stage.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set layer_names {M3 M5 M7}

set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
  error "channel_margin: $stage.odb has no gcell grid, so it was never globally routed"
}
set lines_x [$gcell_grid getGridX]
set lines_y [$gcell_grid getGridY]
set die [$block getDieArea]

proc centre {lines index far} {
  set next [expr {$index + 1 < [llength $lines] ? [lindex $lines [expr {$index + 1}]] : $far}]
  expr {([lindex $lines $index] + $next) / 2.0}
}

# channels
# A channel is a hard placement blockage between two macros that face each other, wider than the
# slivers between the backs of a pair.
set macro_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_bottom [[$inst getBBox] yMin] }
}
if {![llength $macro_bottom]} { error "channel_margin: $stage.odb holds no macro" }
set macro_bottom [tcl::mathfunc::min {*}$macro_bottom]
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box dx] < round(2.0 * $dbu) || [$box yMax] <= $macro_bottom} continue
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channels [lsort -integer -index 0 $channels]
if {![llength $channels]} { error "channel_margin: $stage.odb has no channel blockage between macros" }

# The mouth is the gcell edge row nearest the macros' lower edge: the lowest row of edges that
# lies inside the channel, where every net from the channel's pins passes.
set rows {}
for {set y 0} {$y < [llength $lines_y] - 1} {incr y} {
  set edge_y [lindex $lines_y [expr {$y + 1}]]
  if {$edge_y >= $macro_bottom} { lappend rows $y }
}
set mouth_row [lindex $rows 0]

set lines {}
lappend lines "Free vertical tracks in the macro pin channels at global route, $stage.odb"
lappend lines [format "Router's capacity less usage, summed over the gcell columns whose centre lies in the channel. The mouth is the edge row at y %.2f um; the rule is %d free tracks of each layer there." \
  [expr {[lindex $lines_y [expr {$mouth_row + 1}]] / $dbu}] $least_free]
lappend lines [format "%-8s %-16s %7s  %s" Channel "x (um)" Width [join [lmap name $layer_names { format "%-14s" "$name mouth/least" }] " "]]
set failures {}
set index 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set columns {}
  for {set x 0} {$x < [llength $lines_x]} {incr x} {
    set middle [centre $lines_x $x [$die xMax]]
    if {$middle > $x0 && $middle < $x1} { lappend columns $x }
  }
  if {![llength $columns]} { error "channel_margin: channel $index holds no gcell column" }
  set cells {}
  foreach name $layer_names {
    set layer [$tech findLayer $name]
    set least ""
    set mouth ""
    foreach y $rows {
      if {[lindex $lines_y [expr {$y + 1}]] >= $y1} break
      set free 0
      foreach x $columns {
        incr free [expr {round([$gcell_grid getCapacity $layer $x $y] - [$gcell_grid getUsage $layer $x $y])}]
      }
      if {$y == $mouth_row} { set mouth $free }
      if {$least eq "" || $free < $least} { set least $free }
    }
    if {$mouth eq ""} { error "channel_margin: channel $index has no edge at its mouth" }
    lappend cells [format "%-14s" "$mouth/$least"]
    if {$mouth < $least_free} {
      lappend failures [format "channel %d (x %.2f um): %d free %s tracks at the mouth, under %d" \
        $index [expr {$x0 / $dbu}] $mouth $name $least_free]
    }
  }
  lappend lines [format "%-8d %7.2f-%-8.2f %7.3f  %s" $index [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] \
    [expr {($x1 - $x0) / $dbu}] [join $cells " "]]
  incr index
}

file mkdir $build/reports
set out [open $build/reports/channel_margin.rpt w]
puts $out [join $lines \n]
foreach failure $failures { puts $out "FAIL $failure" }
close $out
puts [join $lines \n]
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  error "channel_margin: [llength $failures] channel mouths are short of free tracks"
}
