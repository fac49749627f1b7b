# Scan chain reordering on a saved database, with a fault put in just before the rewiring.
# Usage: FAULT=none|lost_flop|split_pair|first_stage_last SOURCE_DB=cts.odb, in the router.

set repo [file normalize [file join [file dirname [info script]] ..]]
set flow_dir $repo/flow
source $flow_dir/settings.tcl
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# faults, each an edit of the new orders
set faults {
  none {}
  lost_flop {
    lset new_orders 3 [lreplace [lindex $new_orders 3] 100 100]
  }
  split_pair {
    set new_orders [lmap order $new_orders {
      dict for {first second} $second_stage {
        set at [lsearch -exact $order $first]
        if {$at >= 0} { set order [lreplace $order $at $at+1 $second $first] }
      }
      set order
    }]
  }
  first_stage_last {
    set new_orders [lmap order $new_orders {
      set firsts [lmap flop $order { expr {[dict exists $second_stage $flop] ? $flop : [continue]} }]
      concat [lmap flop $order { expr {$flop in $firsts ? [continue] : $flop} }] $firsts
    }]
  }
}
set fault $::env(FAULT)
if {![dict exists $faults $fault]} { error "unknown fault $fault, not one of [dict keys $faults]" }

set file [open $flow_dir/scan_reorder.tcl]
set script [read $file]
close $file
set at [string first "\n# rewiring\n" $script]
if {$at < 0} { error "scan_reorder.tcl has no rewiring step to put the fault before" }
set script "[string range $script 0 $at][dict get $faults $fault]\n[string range $script $at+1 end]"
puts "scan reorder test: fault $fault"
eval $script
