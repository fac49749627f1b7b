# Worst setup slack by unit, failing endpoints and the worst path of each

# The unit is the first level of the endpoint's name.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {![regexp {^([A-Za-z0-9_]+)(\[[0-9]+\])?\.} $name -> unit]} { return top }
  return $unit
}

# With both modes loaded an endpoint comes once for each, so only its worst path is counted.
proc write_unit_table {file_name} {
  set units {}
  set seen {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    set end [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $seen $end]} continue
    dict set seen $end 1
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
  set table [open $file_name w]
  puts $table [format "%-16s %10s %8s %8s  %s" unit worst_ps endpoints failing "worst path"]
  foreach entry [lsort -real -index 1 [lmap {unit values} $units { list $unit {*}$values }]] {
    lassign $entry unit worst ends failing start end
    puts $table [format "%-16s %10.1f %8d %8d  %s -> %s" $unit $worst $ends $failing $start $end]
  }
  close $table
}
