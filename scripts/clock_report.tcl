# Insertion delay and skew of each clock at every scene, on a saved stage with extracted wires

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
set stage_input $::env(BUILD_DIR)/$stage.odb
source $flow_dir/corners.tcl

# extracted wires once routed, else estimates from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_stage $build/clock_report.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  reread_constraints
}

# {early late} arrival of a clock's rising edge at a pin, in ps
proc edge_arrival {pin_name clock scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin_name}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return {} }
  list $early $late
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $sorted 0] [lindex $sorted end] $mean
}

set lines {}
set extremes {}
lappend lines [format "%-9s %-9s %-9s %6s %8s %8s %8s %8s" clock scene sinks count min max mean spread]
set failures 0
foreach clock {core_clk cfg_clk} {
  set groups {registers {} macros {} gates {}}
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      dict set macro_pins [get_full_name $pin] 1
    }
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $macro_pins $name]} {
      dict lappend groups macros $name
    } else {
      dict lappend groups registers $name
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    dict lappend groups gates [get_full_name [get_pins -of_objects $cell -filter "name == CLK"]]
  }
  foreach scene [lmap scene [get_scenes] { $scene name }] {
    if {![string match func_* $scene]} continue
    dict for {group pins} $groups {
      set late {}
      set by_pin {}
      foreach pin $pins {
        set arrival [edge_arrival $pin $clock $scene]
        if {[llength $arrival]} {
          lappend late [lindex $arrival 1]
          lappend by_pin [list $pin [lindex $arrival 1]]
        }
      }
      if {![llength $late]} continue
      lassign [summary $late] low high mean
      lappend lines [format "%-9s %-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f" \
        $clock $scene $group [llength $late] $low $high $mean [expr {$high - $low}]]
      set by_pin [lsort -real -index 1 $by_pin]
      foreach entry [concat [lrange $by_pin 0 4] [lrange $by_pin end-4 end]] {
        lappend extremes [format "%-9s %-9s %8.1f  %s" $clock $scene [lindex $entry 1] [lindex $entry 0]]
      }
    }
  }
}

set report_file $build/reports/clock_$stage.rpt
set out [open $report_file w]
puts $out [join $lines \n]
puts $out "\nearliest and latest five of each group"
puts $out [join $extremes \n]
close $out
report_clock_skew >> $report_file
report_clock_skew -hold >> $report_file
puts [join $lines \n]
