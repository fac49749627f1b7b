# Checks of the functional ECO's database against its start, shared by the stage and its test

# master, place and orientation of every cell
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# start cells that moved, and start cells with another master: {moved resized}
proc start_changes {block start} {
  set moved {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  }
  list $moved $resized
}

# Repair also swaps pins and takes the wires off the nets that it changes, which no cell's
# master or place shows, so every net of two pins or more without a wire counts.
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend nets $net }
  }
  return $nets
}
