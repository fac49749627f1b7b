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

[power]
mode = "func"
workload = "test=workload"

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

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins bypass their synchronizers and are driven by the tester"
