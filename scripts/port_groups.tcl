# Port groups by edge of the block and their worst slack, for the timing report and the model check

set port_groups {
  north {cmd_* win0_* win1_*}
  south {pred_* mv_*}
  west {cfg_*}
  scan {scan_in* scan_out*}
}

# The reset pins get a row of their own, so cfg_rst_n is not counted with the west edge. In func
# they have only a set_max_delay bound and no hold check.
set reset_ports {core_rst_n cfg_rst_n}

# {slack port} of the worst path that starts at one of the inputs or ends at one of the outputs,
# or nothing where no such path is timed
proc port_slack {ports direction delay} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set side startpoint
  } else {
    set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set side endpoint
  }
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end $side]]]
    }
  }
  return $worst
}

proc port_row {group direction ports hold_required problems_var} {
  upvar 1 $problems_var problems
  set row [list $group $direction [llength $ports]]
  foreach delay {max min} check {setup hold} {
    set worst [port_slack $ports $direction $delay]
    if {[llength $worst]} {
      lappend row [format %.2f [lindex $worst 0]] [lindex $worst 1]
    } else {
      if {$check eq "setup" || $hold_required} { lappend problems "$group ${direction}s: no $check path" }
      lappend row - -
    }
  }
  format "%-6s %-9s %5d %10s  %-18s %10s  %s" {*}$row
}

# Table of setup and hold slack by group and direction, clock ports left out. A group without a
# port, or without a path in a check that it must have, goes into the list named by problems_var.
proc port_group_table {problems_var} {
  upvar 1 $problems_var problems
  set left_out $::reset_ports
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend left_out [get_full_name $source] }
  }

  set lines [list [format "%-6s %-9s %5s %10s  %-18s %10s  %s" group direction ports setup_ps at hold_ps at]]
  foreach {group patterns} $::port_groups {
    foreach direction {input output} {
      set ports {}
      foreach port [get_ports -quiet -filter "direction == $direction" $patterns] {
        if {[get_full_name $port] ni $left_out} { lappend ports $port }
      }
      if {![llength $ports]} {
        lappend problems "$group ${direction}s: no port matches $patterns"
        lappend lines [format "%-6s %-9s %5d %10s  %-18s %10s  %s" $group $direction 0 - - - -]
        continue
      }
      lappend lines [port_row $group $direction $ports 1 problems]
    }
  }

  set resets [get_ports -quiet $::reset_ports]
  if {[llength $resets] == [llength $::reset_ports]} {
    lappend lines [port_row reset input $resets 0 problems]
  } else {
    lappend problems "reset inputs: [llength $resets] of $::reset_ports found"
    lappend lines [format "%-6s %-9s %5d %10s  %-18s %10s  %s" reset input [llength $resets] - - - -]
  }
  return $lines
}

# {early late} arrival of a clock's rising edge at a pin, in ps
proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising edge of $clock at $pin"
  }
  list $early $late
}
