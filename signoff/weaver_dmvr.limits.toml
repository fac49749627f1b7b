# weaver_dmvr: the specification's limits for the one hardened level

kind = "block"
kit = "asap7"

# planned size is about 48,000 placed cells; this is a ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM macro counted at 4 mW, an estimate
[power.macro_mw]
fakeregfile_128x64 = 4.0

# clocks: functional periods, then scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# north edge: reference cache
[[timing.port]]
name = ["cmd_*", "win0_*", "win1_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# south edge: reconstruction and chroma MC
[[timing.port]]
name = ["pred_*", "mv_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# west edge: register port on cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput: one 16x16 subblock every 512 core cycles or fewer
[[goal]]
figure = "bench_cycles_per_subblock"
max = 512

# outline of release 1.5: 4:1, long edges north and south, at most 90% of the
# release 1.4 die (302.4 x 75.6 um, 22,861 um2)
[[goal]]
figure = "die_area_um2"
max = 20575.0

[[goal]]
figure = "die_width_um"
min = 280.0
max = 287.0

[[goal]]
figure = "die_height_um"
min = 70.0
max = 71.8
