# Sign-off of the one hardened level; the limits are the specification's
include = "signoff/weaver_dmvr.limits.toml"
design = "design.json"

[files]
synth = "build/weaver_dmvr/synth.v"
def = "build/weaver_dmvr/final.def"
gds = "build/weaver_dmvr/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/weaver_dmvr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/weaver_dmvr_shift.sdc"]

# The power and IR drop are signed off on the shape workload with the highest power, chosen by
# running each with -D power_run=... (make power-runs). Each workload must stay within 90 mW,
# an estimate on the SRAM abstract.
[vars]
power_run = "test=workload"

[power]
mode = "func"
workload = "$power_run"

[[goal]]
figure = "power_mw"
max = 90.0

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
