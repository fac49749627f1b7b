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
