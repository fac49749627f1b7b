# Core utilization of a saved stage, overall and in slices along the long axis

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set build $::env(BUILD_DIR)
read_db $build/$stage.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_width [expr {[$core xMax] - $core_x0}]
set core_area [expr {$core_width * double([$core yMax] - [$core yMin]) / $dbu / $dbu}]

# Slices are tenths of the core's width, so a crowded stretch of the row shows.
set slice_count 10
set areas {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
for {set i 0} {$i < $slice_count} {incr i} { set slice($i) 0.0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {$kind ne "fill"} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set index [expr {min($slice_count - 1, int(($centre - $core_x0) * $slice_count / $core_width))}]
    set slice($index) [expr {$slice($index) + $area}]
  }
}

# Rows cover the placeable area: the core less the macros, their halos and the channels.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set lines {}
lappend lines [format "core         %10.1f um2" $core_area]
lappend lines [format "rows         %10.1f um2 %6.1f%%  (placeable: core less macros, halos and channels)" \
  $row_area [expr {100.0 * $row_area / $core_area}]]
foreach kind {cells taps macros fill} {
  lappend lines [format "%-12s %10.1f um2 %6.1f%%" $kind [dict get $areas $kind] \
    [expr {100.0 * [dict get $areas $kind] / $core_area}]]
}
lappend lines [format "utilization  %10.1f um2 %6.1f%%  (cells, taps and macros)" $used [expr {100.0 * $used / $core_area}]]
lappend lines [format "spare cells  %10.1f um2          (in cells)" $spare_area]
lappend lines [format "logic cells  %10.1f um2          (cells less spare cells, the area target's figure)" \
  [expr {[dict get $areas cells] - $spare_area}]]
lappend lines [format "cell density %10.1f um2 %6.1f%%  (cells and taps over the rows)" \
  [expr {[dict get $areas cells] + [dict get $areas taps]}] \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps]) / $row_area}]]
set slice_area [expr {$core_area / $slice_count}]
for {set i 0} {$i < $slice_count} {incr i} {
  lappend lines [format "slice %2d     %10.1f um2 %6.1f%%" $i $slice($i) [expr {100.0 * $slice($i) / $slice_area}]]
}

file mkdir $build/reports
set out [open $build/reports/utilization_$stage.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
