# Saved stage with both modes at the slow and the fast corner, for the stages after placement

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
file mkdir $build/reports

read_db $stage_input

# SLVT masters
# Timing repair may use SLVT from the clock tree on, and the placed database holds only the
# RVT and LVT masters.
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# Liberty by corner
# A stage times SS and FF. The hand-off views load one corner at a time, since a view written
# with both loaded takes the slow clock-to-output at the fast corner.
if {![info exists timing_corners]} { set timing_corners {SS FF} }
set lib_dir $platform/lib/NLDM
set macro_lib $lib_dir/fakeregfile_128x64.lib
set corner_libs {}
foreach corner $timing_corners {
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach file $files { read_liberty $file }
  dict set corner_libs $corner [concat $files [list $macro_lib]]
}

# The macro's Liberty is in ns and the cells' in ps. It is read last so that the session keeps
# ps, the unit of the constraints.
read_liberty $macro_lib

# modes and scenes
# Both modes are timed together, so hold in scan shift is repaired beside the functional paths.
if {![info exists timing_modes]} {
  set timing_modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
}
foreach {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
}
foreach {mode sdc} $timing_modes {
  foreach corner $timing_corners {
    define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [dict get $corner_libs $corner]
  }
}

# cells that repair may not use
source [file dirname [info script]]/dont_use.tcl
set_dont_use $dont_use_cells
source [file dirname [info script]]/vt.tcl

# wire values
# M8 and M9 carry only power and have no resistance in the kit's table, which stops drop
# analysis, so they get the extraction values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set rcx_rules $platform/rcx_patterns.rules

# With several scenes loaded, the extracted wires reach every scene only by way of a SPEF file.
# Read straight from extraction, the timer priced the wires of no scene at all.
proc extract_stage {spef_file} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef_file
  read_spef $spef_file
  reread_constraints
}

proc propagate_clocks {} {
  foreach {mode sdc} $::timing_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::timing_modes 0]
}

# Port budgets count from the mean register arrival once a tree exists, so the constraints are
# read again after every change of the tree.
proc reread_constraints {} {
  set ::clock_tree_built 1
  foreach {mode sdc} $::timing_modes {
    read_sdc -mode $mode $sdc
  }
  propagate_clocks
}

proc report_stage {name} {
  set file $::build/reports/$name.rpt
  set out [open $file w]
  foreach scene [get_scenes] {
    set scene_name [$scene name]
    set line [format "%s %-10s setup %10.2f ps  hold %10.2f ps" $name $scene_name \
      [sta::worst_slack -max -scene $scene_name] [sta::worst_slack -min -scene $scene_name]]
    puts $out $line
    puts $line
  }
  set line [vt_line $name]
  puts $out $line
  puts $line
  close $out
  report_tns -max >> $file
  report_tns -min >> $file
  report_clock_skew >> $file
  report_clock_skew -hold >> $file
  report_clock_latency >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $file
  report_checks -path_delay min -group_path_count 5 >> $file
}
