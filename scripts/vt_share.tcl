# Vt shares of a flat netlist: tclsh scripts/vt_share.tcl NETLIST.v [REPORT]
#
# Standard cells are counted without taps, fill and decap. The specification's mix is at
# most 35% SLVT and at least 30% RVT. Exit status 1 on a miss, 2 on a netlist it can't read.

set slvt_max 35.0
set rvt_min 30.0

lassign $argv netlist report_file
if {$netlist eq ""} {
  puts stderr "usage: tclsh scripts/vt_share.tcl NETLIST.v \[REPORT\]"
  exit 2
}
if {[catch {open $netlist} channel]} {
  puts stderr "vt_share: $channel"
  exit 2
}
set text [read $channel]
close $channel

# one statement per semicolon, comments dropped
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
set module_count 0
set counts {R 0 L 0 SL 0}
set skipped {}
set macros {}
set unknown {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} continue
  set first [lindex [regexp -inline {^\S+} $statement] 0]
  switch -- $first {
    module { incr module_count; continue }
    endmodule - input - output - inout - wire - assign - supply0 - supply1 { continue }
  }
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\(} $statement -> cell instance]} {
    lappend unknown [string range $statement 0 60]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)\S*_ASAP7_75t_(R|L|SL)$} $cell]} {
    dict incr skipped $cell
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
    dict incr counts $flavour
  } elseif {[regexp {^fakeregfile_} $cell]} {
    dict incr macros $cell
  } else {
    lappend unknown "$cell $instance"
  }
}

if {$module_count != 1} {
  puts stderr "vt_share: $netlist holds $module_count modules, expected one flat module"
  exit 2
}
if {[llength $unknown]} {
  puts stderr "vt_share: [llength $unknown] statements are no known cell, first: [lindex $unknown 0]"
  exit 2
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts stderr "vt_share: no standard cells in $netlist"
  exit 2
}

set lines {}
lappend lines [format "%-6s %8s %7s" Vt cells share]
foreach {flavour name} {SL SLVT L LVT R RVT} {
  set share($name) [expr {100.0 * [dict get $counts $flavour] / $total}]
  lappend lines [format "%-6s %8d %6.1f%%" $name [dict get $counts $flavour] $share($name)]
}
lappend lines [format "%-6s %8d" total $total]
lappend lines "not counted: [tcl::mathop::+ 0 {*}[dict values $skipped]] taps, fill and decap, [tcl::mathop::+ 0 {*}[dict values $macros]] macros"

set misses {}
if {$share(SLVT) > $slvt_max} { lappend misses [format "SLVT %.1f%% over %.0f%%" $share(SLVT) $slvt_max] }
if {$share(RVT) < $rvt_min} { lappend misses [format "RVT %.1f%% under %.0f%%" $share(RVT) $rvt_min] }
if {[llength $misses]} {
  lappend lines "FAIL: [join $misses {, }]"
} else {
  lappend lines [format "PASS: SLVT at most %.0f%%, RVT at least %.0f%%" $slvt_max $rvt_min]
}

puts [join $lines \n]
if {$report_file ne ""} {
  set out [open $report_file w]
  puts $out [join $lines \n]
  close $out
}
exit [expr {[llength $misses] ? 1 : 0}]
