# Replace every plain flop by its scan twin and tie the shift enable to scan_en.
# ASAP7 scan flops have only QN, like the DFFHQN cells they replace. The pin sets differ,
# so each flop is rebuilt under its own name with its nets moved across.

set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_en has no net in the netlist" }

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> size vt]} {
    lappend plain_flops [list $inst SDFHx${size}_ASAP7_75t_$vt]
  }
}

foreach entry $plain_flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { error "no scan twin $twin_name" }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# The new flops join the supply nets of the grid.
global_connect

# Any flop left without a scan twin would break a chain.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} { error "[$inst getName] ($master) has no scan twin" }
}
puts "scan swap: [llength $plain_flops] flops"
