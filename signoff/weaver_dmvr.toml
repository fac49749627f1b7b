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
