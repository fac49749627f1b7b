# Placed reports: timing at the slow corner with ideal clocks, by unit, and size

set reports $build/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt

# Worst setup slack by unit, taking the unit from the first level of each endpoint's name.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {![regexp {^([A-Za-z0-9_]+)(\[[0-9]+\])?\.} $name -> unit]} { return top }
  return $unit
}

set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path_end slack]
  set end [get_full_name [get_property $path_end endpoint]]
  set start [get_full_name [get_property $path_end startpoint]]
  set unit [unit_of $end]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 0 $start $end]
  }
  lassign [dict get $units $unit] worst ends failing worst_start worst_end
  incr ends
  if {$slack < 0} { incr failing }
  dict set units $unit [list $worst $ends $failing $worst_start $worst_end]
}
set table [open $reports/place_units.rpt w]
puts $table [format "%-16s %10s %8s %8s  %s" unit worst_ps endpoints failing "worst path"]
foreach entry [lsort -real -index 1 [lmap {unit values} $units { list $unit {*}$values }]] {
  lassign $entry unit worst ends failing start end
  puts $table [format "%-16s %10.1f %8d %8d  %s -> %s" $unit [expr {$worst}] $ends $failing $start $end]
}
close $table

set summary [open $reports/place_summary.rpt w]
puts $summary "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $summary "total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $summary "worst hold slack [format %.1f [sta::worst_slack -min]] ps (slow corner, ideal clocks)"
close $summary
report_design_area
