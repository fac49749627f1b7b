# Synthesis of weaver_dmvr at the slow corner, read by gatesyn.
# Words: output folder, LANES, then the RTL files.

lassign $argv out_dir lanes
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(THREADS)

# libraries, RVT first for the units, the SRAM last
foreach vt {RVT LVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
               $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/fakeregfile_128x64.lef]

# the flow's dont-use list, and no scan flops, which come in at the floorplan
source [file dirname [info script]]/../flow/dont_use.tcl
set_dont_use [concat $dont_use_cells {SDF*}]

# registers stay as written, for the equivalence and netlist checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# keep unit borders for counting, optimize across them
set_keep_hierarchy -all -across

read_rtl -top weaver_dmvr -parameter LANES=$lanes -ignore_assertions $rtl_files
read_sdc -read_dir /opt/signoff $::env(SDC)

# instantiated clock gates stay, also one that is always enabled
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# The ID revision's tie cells and their nets to the read mux stay, one per bit, so that a metal
# fix can change the revision. Without this the constants fold into the mux.
set revision_ties [get_cells u_cfg_regs/u_revision/*]
if {[llength $revision_ties] != 16} { error "expected 16 revision tie cells, found [llength $revision_ties]" }
set_dont_touch $revision_ties
set_dont_touch [get_nets -of_objects $revision_ties]

# the reset bypass cells stay as written, so that the pin cannot reach the reset tree past the
# synchronizer in functional mode
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ AO22x1* || ref_name =~ INVx1*}]

synthesize -effort max -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist -flat -paths $out_dir/synth.v
