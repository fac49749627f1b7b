# Copy of a global-routed database with one fault that route_margin.tcl must refuse

set fault $::env(FAULT)
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]

switch -- $fault {
  no_guides {
    foreach net [$block getNets] { $net clearGuides }
  }
  core_macros {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} { $master setType CORE }
    }
  }
  no_m6_tracks {
    odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
  }
  lost_net {
    # One net that crosses a macro on M6 loses its guides, so its wires vanish from the usage
    # while the router's own gcell data still hold them.
    set macro_box {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { set macro_box [$inst getBBox]; break }
    }
    set victim {}
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$guide getLayer] eq $m6 && [$box xMin] < [$macro_box xMax] && [$box xMax] > [$macro_box xMin]
            && [$box yMin] >= [$macro_box yMin] && [$box yMax] <= [$macro_box yMax]
            && [$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]} {
          set victim $net
          break
        }
      }
      if {$victim ne ""} break
    }
    if {$victim eq ""} { error "no net crosses a macro on M6" }
    puts "guides cleared on [$victim getName]"
    $victim clearGuides
  }
  m5_share {
    # Global route again with M5 keeping back half of its tracks, where the flow settings give a
    # quarter, so the router's M5 data no longer match the capacity that the report takes off.
    source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layers share} $groute_adjustments {
      set_global_routing_layer_adjustment $layers $share
    }
    set_global_routing_layer_adjustment M5 0.5
    global_route -allow_congestion
  }
  default { error "unknown fault $fault" }
}

file mkdir $::env(BUILD_DIR)
write_db $::env(BUILD_DIR)/groute.odb
