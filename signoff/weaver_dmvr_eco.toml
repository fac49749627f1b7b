# Sign-off of release 1.4, the freeze ECO on the release 1.3 layout; the limits are the
# specification's. The release 1.3 configuration is not included, because its structure
# allowances list cfg_wdata[2] as unread, and the ECO reads it.
include = "signoff/weaver_dmvr.limits.toml"
design = "eco/design.json"
name = "weaver_dmvr-eco"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/weaver_dmvr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/weaver_dmvr_shift.sdc"]

# Power and IR drop on the 16x16 workload, the highest of the shape workloads in release 1.3.
[vars]
power_run = "test=workload"

[power]
mode = "func"
workload = "$power_run"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous and pass a two-stage synchronizer in their own domain"

# The specification budgets the scan ports only in shift. In func they carry
# no traffic (scan_en is held low), and we hold them to the north edge's
# 400 ps against their chain's clock so that they are not left unconstrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan; the RTL only reserves the ports"

# register port: the request level and the acknowledge cross by two-flop
# synchronizers, and the fields they qualify are held stable meanwhile
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request", "u_cfg_bridge.core_ack"]
reason = "four-phase handshake levels, each into a sync_2ff of the other domain"

# hold_wdata now has bit 2 as well, loaded with the other fields at a launch
[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.hold_we", "u_cfg_bridge.hold_addr", "u_cfg_bridge.hold_wdata"]
reason = "request fields, captured on cfg_clk before the request level is raised and held until the acknowledge falls; the core uses them only on the access pulse that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.core_rdata"]
reason = "read data, loaded on core_clk before the core acknowledge rises and held until the request falls; cfg_clk captures it on the synchronized acknowledge"

# structure
[[allow]]
what = "constant_output"
names = ["pred_data[60]", "pred_data[61]", "pred_data[62]", "pred_data[63]"]
reason = "reserved bits of the prediction beat, zero by the interface"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the writable registers use bits 0 to 2 only; the other write data bits are ignored by the interface"

[[allow]]
what = "unread_input"
names = ["cmd_data[89]", "cmd_data[90]", "cmd_data[91]", "cmd_data[92]", "cmd_data[93]", "cmd_data[94]", "cmd_data[95]"]
reason = "reserved bits of the CU command, zero by the interface"

# The ECO starts from a copy of the release 1.3 final DEF, kept apart from the
# ECO's own outputs. The two new flops join the clock tree and the placement,
# and the cells of the old cones that the ECO takes out leave the placement.
[frozen]
start = "build/eco/start.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
# the removed cone cells are added here from build/eco/removed_cells.txt of the ECO build
except = ["u_cfg_regs.freeze$_DFFE_PP_", "u_cfg_bridge.hold_wdata[2]$_DFFE_PP_"]
reason = "the freeze bit and write data bit 2 are new flops on the core and register port trees, and the cells of the replaced cones are removed"

# ECO size: no start cell moves, and at most twice the 601 cells of the
# changed registers' cones in the patched synthesis are added
# (scripts/eco_cone_count.py on build/eco/synth.v)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1202

[[goal]]
figure = "power_mw"
max = 90.0

# throughput as recorded for release 1.3
[[goal]]
figure = "bench_cycles_per_subblock"
min = 310
max = 310

[[goal]]
figure = "bench_cycles_per_subblock_16x8"
min = 198.8
max = 198.8

[[goal]]
figure = "bench_cycles_per_subblock_8x16"
min = 170
max = 170

[[goal]]
figure = "bench_cycles_per_cu_8x8"
min = 81
max = 81
