# Worst setup slack by unit, failing endpoints, Vt shares and the worst path of each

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

  # Vt shares of each unit's standard cells
  set shares {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    dict incr shares "[unit_of [$inst getName]] $flavour"
    dict incr shares "[unit_of [$inst getName]] all"
  }

  set table [open $file_name w]
  puts $table [format "%-16s %10s %8s %8s %6s %6s %6s  %s" unit worst_ps endpoints failing RVT% LVT% SLVT% "worst path"]
  foreach entry [lsort -real -index 1 [lmap {unit values} $units { list $unit {*}$values }]] {
    lassign $entry unit worst ends failing start end
    set percents {}
    foreach flavour {R L SL} {
      set count [expr {[dict exists $shares "$unit $flavour"] ? [dict get $shares "$unit $flavour"] : 0}]
      set all [expr {[dict exists $shares "$unit all"] ? [dict get $shares "$unit all"] : 0}]
      lappend percents [expr {$all ? 100.0 * $count / $all : 0.0}]
    }
    puts $table [format "%-16s %10.1f %8d %8d %6.1f %6.1f %6.1f  %s -> %s" $unit $worst $ends $failing \
      {*}$percents $start $end]
  }
  close $table
}
