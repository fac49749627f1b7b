# Hand-off timing report of the final layout, one mode at one corner in a session of its own

set script_dir [file normalize [file dirname [info script]]]
set flow_dir [file normalize $script_dir/../flow]
source $flow_dir/settings.tcl
source $script_dir/port_groups.tcl

set mode $::env(TIMING_MODE)
set corner [string toupper $::env(TIMING_CORNER)]
set scene ${mode}_[string tolower $corner]
set report_file $::env(REPORT_DIR)/timing_$scene.rpt
file mkdir $::env(REPORT_DIR)

set stage_input $::env(BUILD_DIR)/final.odb
set timing_corners [list $corner]
set timing_modes [list $mode [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]]
source $flow_dir/corners.tcl
extract_stage $build/timing_$scene.spef

set problems {}
set lines {}
lappend lines "Timing of final.odb with extracted wires, mode $mode, corner $corner"
lappend lines [format "worst setup %.2f ps, worst hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# budget references
# The port delays count from the clock arrival at the register that at_mean_arrival picks. The
# model check reads these arrivals to clock its block ahead of the port delays.
lappend lines "" "Port budgets count from"
lappend lines [format "%-9s %-10s %9s %9s  %s" {} clock early_ps late_ps register]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    lappend problems "$name: no register to count the port budgets from"
    continue
  }
  set pin [get_full_name [lindex $words $at+1]]
  lassign [rise_arrival $pin $name] early late
  lappend lines [format "%-9s %-10s %9.2f %9.2f  %s" reference $name $early $late $pin]
}

# path groups
# Every clock's group must hold setup and hold paths, and the set_max_delay group setup paths.
# This block has no asynchronous flops and no inferred clock gating checks, so those two
# groups are listed but may be empty.
set clock_groups [lmap clock [all_clocks] { get_name $clock }]
set expected [dict create max [concat $clock_groups [list {path delay}]] min $clock_groups]
lappend lines "" "Path groups"
lappend lines [format "%-14s %10s %10s %10s %10s" group setup_ps setup_tns hold_ps hold_tns]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  set row [list $group]
  foreach delay {max min} check {setup hold} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
    if {![llength $worst]} {
      if {$group in [dict get $expected $delay]} { lappend problems "path group $group: no $check path" }
      lappend row - -
      continue
    }
    set tns 0.0
    foreach end [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $end slack]}]
    }
    lappend row [format %.2f [get_property [lindex $worst 0] slack]] [format %.2f $tns]
  }
  lappend lines [format "%-14s %10s %10s %10s %10s" {*}$row]
}

# least period of each clock, register to register as in the model's minimum_period
with_output_to_variable text { report_clock_min_period }
lappend lines "" "Least period, register to register"
foreach clock $clock_groups {
  if {[regexp -line "^$clock period_min = (\[-0-9.\]+)" $text -> period]} {
    lappend lines [format "%-9s %-10s %9.2f" period $clock $period]
  } else {
    lappend problems "$clock: no least period"
  }
}

# port groups
lappend lines "" "Port groups"
lappend lines {*}[port_group_table problems]

# An output path is credited with the clock path that its register shares with the budget
# reference. A top that reads the block's model has no such shared path, so the model check
# compares with the port slacks taken without that credit.
sta::set_crpr_enabled 0
lappend lines "" "Port groups without clock reconvergence credit"
lappend lines {*}[port_group_table problems]
sta::set_crpr_enabled 1

set out [open $report_file w]
puts $out [join $lines \n]
puts $out "\nWorst setup paths, three a group"
close $out
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {input_pin slew capacitance fanout} -digits 2 >> $report_file
set out [open $report_file a]
puts $out "\nWorst hold paths, three a group"
close $out
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {input_pin slew capacitance fanout} -digits 2 >> $report_file

puts [join $lines \n]
if {[llength $problems]} {
  error "timing report $scene is incomplete: [join $problems {; }]"
}
