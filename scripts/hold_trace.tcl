# Worst hold path through every hold buffer of a saved stage, with the clock gate and leaf of both ends

set script_dir [file normalize [file dirname [info script]]]
set flow_dir [file normalize $script_dir/../flow]
source $flow_dir/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set stage_input $::env(BUILD_DIR)/$stage.odb
source $flow_dir/corners.tcl
set block [ord::get_db_block]

# extracted wires once routed, else the clock tree stage's estimates
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_stage $build/hold_trace_$stage.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  reread_constraints
}

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scenes [lmap scene [get_scenes] { $scene name }]

proc plain {name} { string map {\\ {}} $name }

# The first driver up a register's clock net is its leaf, and the climb through buffers and
# inverters ends at a clock gate or at the port (ungated).
proc clock_source {inst} {
  if {[dict exists $::sources $inst]} { return [dict get $::sources $inst] }
  set clock_iterm NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock_iterm $iterm; break }
  }
  if {$clock_iterm eq "NULL"} { set clock_iterm [$inst findITerm CLK] }
  set result [list none none]
  if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
    set net [$clock_iterm getNet]
    set leaf ""
    set gate ungated
    while {1} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
      }
      if {$driver eq "NULL"} break
      if {$leaf eq ""} { set leaf [plain [$driver getName]] }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} { set gate [plain [$driver getName]]; break }
      if {![regexp {^(BUF|INV|CKINV)} $master]} { set gate "other:[plain [$driver getName]]"; break }
      set input NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm; break }
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    if {$leaf eq ""} { set leaf port }
    set result [list $gate $leaf]
  }
  dict set ::sources $inst $result
  return $result
}
set sources {}

# layout instance of a path pin, or NULL at a port
proc pin_inst {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {![llength $cells]} { return NULL }
  return [sta::sta_to_db_inst [lindex $cells 0]]
}

proc end_fields {pin} {
  set inst [pin_inst $pin]
  if {$inst eq "NULL"} { return [list [get_full_name $pin] port port port] }
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : [[$inst getMaster] getName]}]
  return [list [get_full_name $pin] $kind {*}[clock_source $inst]]
}

set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} { lappend buffers $inst }
}
if {![llength $buffers]} { error "hold trace: no hold buffers in $stage.odb" }

set out_file $build/reports/hold_trace_$stage.tsv
set out [open $out_file w]
set header {buffer master area_um2 scene slack_ps start start_cell start_gate start_leaf
  end end_cell end_gate end_leaf start_clock end_clock path_buffers}
foreach scene $scenes { lappend header slack_$scene own_delay_$scene path_delay_$scene }
puts $out [join $header \t]
set untraced {}
foreach inst $buffers {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set input [get_pins $name/A]

  # worst path at each scene, and the hold buffers on it with their cell delays
  set worst ""
  set by_scene {}
  foreach scene $scenes {
    set ends [find_timing_paths -through $input -path_delay min -group_path_count 1 -scenes $scene]
    if {![llength $ends]} {
      lappend by_scene - - -
      continue
    }
    set path_end [lindex $ends 0]
    set slack [get_property $path_end slack]
    set count 0
    set delay 0.0
    set own 0.0
    set previous ""
    foreach point [get_property $path_end points] {
      set pin_name [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {[regexp {^(hold\d+)/Y$} $pin_name -> buffer] && [lindex $previous 0] eq "$buffer/A"} {
        set step [expr {$arrival - [lindex $previous 1]}]
        incr count
        set delay [expr {$delay + $step}]
        if {$buffer eq $name} { set own $step }
      }
      set previous [list $pin_name $arrival]
    }
    lappend by_scene [format %.2f $slack] [format %.2f $own] [format %.2f $delay]
    if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $scene $slack $path_end $count] }
  }
  if {$worst eq ""} {
    lappend untraced $name
    continue
  }
  lassign $worst scene slack path_end count

  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set row [list $name [$master getName] [format %.4f $area] $scene [format %.2f $slack]]
  lappend row {*}[end_fields $start] {*}[end_fields $end]
  lappend row [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
  lappend row [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
  lappend row $count {*}$by_scene
  puts $out [join $row \t]
}
close $out

puts "hold trace: [llength $buffers] hold buffers, [expr {[llength $buffers] - [llength $untraced]}] traced, $out_file"

# Scan links: every SI pin back through buffers and inverters to the flop or port that drives
# it, with the hold buffers on the way, so that buffered links can be set against all links.
set links_file $build/reports/hold_scan_links_$stage.tsv
set out [open $links_file w]
puts $out [join {capture launch launch_gate launch_leaf capture_gate capture_leaf hold_buffers} \t]
set link_count 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL"} continue
  set net [$scan_input getNet]
  set held 0
  set launch ""
  while {$net ne "NULL" && $launch eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set launch [list port [$bterm getName]] }
    }
    if {$launch ne ""} break
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
    }
    if {$driver eq "NULL"} break
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set launch [list $driver [plain [$driver getName]]]
      break
    }
    if {[regexp {^hold\d+$} [$driver getName]]} { incr held }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet]; break }
    }
  }
  if {$launch eq ""} { error "hold trace: no driver found for [plain [$inst getName]]/SI" }
  lassign $launch launch_inst launch_name
  if {$launch_inst eq "port"} {
    set launch_source {port port}
  } else {
    set launch_source [clock_source $launch_inst]
  }
  puts $out [join [list [plain [$inst getName]] $launch_name {*}$launch_source {*}[clock_source $inst] $held] \t]
  incr link_count
}
close $out
if {!$link_count} { error "hold trace: no scan links in $stage.odb" }
puts "hold trace: $link_count scan links, $links_file"

if {[llength $untraced]} {
  error "hold trace: [llength $untraced] hold buffers on no timed path, first [lindex $untraced 0]"
}
