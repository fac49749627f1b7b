# The functional ECO's own checks must pass its database and refuse a copy with a start cell
# moved by a site, another given its other Vt flavour and one net's wire taken off.

source [file dirname [info script]]/../flow/functional_eco_checks.tcl
read_db $::env(BUILD_DIR)/functional_eco.odb
set block [ord::get_db_block]
set start [cell_states $block]

lassign [start_changes $block $start] moved resized
set unrouted [unrouted_nets $block]
if {[llength $moved] || [llength $resized] || [llength $unrouted]} {
  error "the ECO database fails its checks before any fault: [llength $moved] moved, [llength $resized] resized, [llength $unrouted] nets without wires"
}

# faults
set flops [lmap inst [$block getInsts] {
  expr {[string match SDFH*_ASAP7_75t_R [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set moved_inst [lindex $flops 0]
lassign [$moved_inst getLocation] x y
$moved_inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y

set resized_inst [lindex $flops 1]
regsub {_R$} [[$resized_inst getMaster] getName] _L flavour
$resized_inst swapMaster [[ord::get_db] findMaster $flavour]

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    set open_net [$net getName]
    odb::dbWire_destroy [$net getWire]
    break
  }
}

lassign [start_changes $block $start] moved resized
set unrouted [lmap net [unrouted_nets $block] { $net getName }]
puts "moved: $moved"
puts "resized: $resized"
puts "nets without wires: $unrouted"
if {$moved ne [list [$moved_inst getName]] || $resized ne [list [$resized_inst getName]] || $unrouted ne [list $open_net]} {
  error "the checks did not report exactly the three faults"
}
puts "functional ECO checks: refused a moved cell, a resized cell and a net without wires"
