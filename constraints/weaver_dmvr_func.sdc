# weaver_dmvr, functional mode (ps, fF)

# clocks
set core_period 833
set cfg_period 5000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros ship a typical view only, so they take a wider derate than the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Functional mode holds the scan shift enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# north edge, reference cache
set north_in [get_ports {cmd_valid cmd_data[*] win0_valid win0_data[*] win1_valid win1_data[*]}]
set north_out [get_ports {cmd_ready win0_ready win1_ready}]
set_input_delay {*}$core_edge -max 400 $north_in
set_input_delay {*}$core_edge -min 0 $north_in
set_output_delay {*}$core_edge -max 400 $north_out
set_output_delay {*}$core_edge -min 0 $north_out

# south edge, reconstruction and chroma MC
set south_in [get_ports {pred_ready mv_ready}]
set south_out [get_ports {pred_valid pred_data[*] mv_valid mv_data[*]}]
set_input_delay {*}$core_edge -max 450 $south_in
set_input_delay {*}$core_edge -min 0 $south_in
set_output_delay {*}$core_edge -max 450 $south_out
set_output_delay {*}$core_edge -min 0 $south_out

# west edge, register port on cfg_clk
set cfg_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 2500 $cfg_in
set_input_delay {*}$cfg_edge -min 0 $cfg_in
set_output_delay {*}$cfg_edge -max 2500 $cfg_out
set_output_delay {*}$cfg_edge -min 0 $cfg_out

# west edge, scan chains idle in this mode (chains 0 to 6 on core_clk, chain 7 on cfg_clk)
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 400 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 400 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$cfg_edge -max 400 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_edge -max 400 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[7]}]

# asynchronous resets
# The reset pins are asynchronous and each meets a two-flop synchronizer in its own domain, so only
# a bound of one core period on the wire to the first stage is kept, and hold has no meaning there.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# register port crossing
# The request level enters core_clk through a two-flop synchronizer, and the address and write data
# are held stable while the synchronized request qualifies them. Bounding every cfg_clk to core_clk
# path to one core period keeps the held data ahead of the request by more than a core cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# The acknowledge returns through a second synchronizer and the read data are held while it is high,
# so the core_clk to cfg_clk paths get the same one core period bound and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
