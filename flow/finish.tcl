# Fill, the final database and DEF, and the merged GDS

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
file mkdir $build/reports

read_db $build/eco.odb
set block [ord::get_db_block]

# Every row gap gets a filler, so the wells and rails run unbroken between taps. The fillers of
# all three flavours are offered, so that each gap can match the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $build/reports/final_placement.rpt

# Sign-off reads the DEF and the GDS. The DEF is written before any extraction, which would
# drop the router's patches.
write_db $build/final.odb
write_def $build/final.def

set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef]
set cell_gds [list \
  $platform/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]

# The register file macro ships no layout and stays a black box in the GDS.
exec klayout -zz -r $flow_dir/merge_gds.py \
  -rd platform=$platform \
  -rd def_file=$build/final.def \
  -rd gds_file=$build/final.gds \
  -rd lef_files=[join $lef_files] \
  -rd cell_gds=[join $cell_gds] \
  -rd black_boxes=fakeregfile_128x64 >@ stdout 2>@ stderr
