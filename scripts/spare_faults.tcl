# One spare-cell fault in a copy of a saved design, for the tests of the floorplan and CI checks
# and of the spare table. A DEF (SOURCE_DEF to FAULT_DEF) is read with the cell views, a
# database goes from SOURCE_DB to FAULT_DB.

set fault $::env(FAULT)
if {[info exists ::env(SOURCE_DEF)]} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_def $::env(SOURCE_DEF)
} else {
  read_db $::env(SOURCE_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "spare_faults: no instance $name" }
  $inst setDoNotTouch 0
  return $inst
}

proc group_cells {group} {
  lmap inst [$::block getInsts] { expr {[string match spare_${group}_* [$inst getName]] ? $inst : [continue]} }
}

switch -- $fault {
  spare_missing {
    # one cell of a group gone
    odb::dbInst_destroy [spare spare_g05_xor2_x1]
  }
  spare_far {
    # the groups of two grid columns moved 40 um west, onto their neighbours
    set moved 0
    foreach group {g04 g05 g18 g19} {
      foreach inst [group_cells $group] {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 40 * $dbu}] $y
        $inst setPlacementStatus FIRM
        incr moved
      }
    }
    if {!$moved} { error "spare_faults: no cells of groups g04, g05, g18 and g19" }
  }
  spare_placed {
    # one cell left free to move
    [spare spare_g07_nand2_x1] setPlacementStatus PLACED
  }
  spare_off_chain {
    # one flop taken out of its chain, which closes behind it
    set flop [spare spare_g12_flop_x1]
    set previous [[$flop findITerm SI] getNet]
    set next [[$flop findITerm QN] getNet]
    foreach iterm [$next getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $previous
      }
    }
    [$flop findITerm SI] disconnect
  }
  spare_gated {
    # one flop clocked by a unit's clock gate
    set gate ""
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        set gate $inst
        break
      }
    }
    if {$gate eq ""} { error "spare_faults: no clock gate" }
    set clock [[spare spare_g20_flop_x2] findITerm CLK]
    $clock disconnect
    $clock connect [[$gate findITerm GCLK] getNet]
  }
  spare_untied {
    # one gate input left open
    set input [[spare spare_g03_xor2_x1] findITerm A]
    [$input getNet] setDoNotTouch 0
    $input disconnect
  }
  spare_touchable {
    # one tie cell open to repair
    spare spare_g09_tielo
  }
  spare_swapped {
    # one gate back to RVT, as Vt recovery would have it
    set gate [spare spare_g11_nand2_x1]
    $gate swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_R]
  }
  spare_moved {
    # one cell a site east, as detailed placement would move a free cell
    set inst [spare spare_g11_tiehi]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    $inst setPlacementStatus FIRM
  }
  default {
    error "spare_faults: unknown fault $fault"
  }
}

if {[info exists ::env(SOURCE_DEF)]} {
  write_def $::env(FAULT_DEF)
} else {
  write_db $::env(FAULT_DB)
}
puts "spare_faults: $fault written"
