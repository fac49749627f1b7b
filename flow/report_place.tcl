# Placed reports: timing at the slow corner with ideal clocks, by unit, and size

set reports $build/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt

source [file dirname [info script]]/unit_table.tcl
write_unit_table $reports/place_units.rpt

set summary [open $reports/place_summary.rpt w]
puts $summary "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $summary "total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $summary "worst hold slack [format %.1f [sta::worst_slack -min]] ps (slow corner, ideal clocks)"
source [file dirname [info script]]/vt.tcl
puts $summary [vt_line place]
close $summary
report_design_area
