# Power of the release 1.4 ECO with no CU in flight and the core clock running, over the same
# window of the 16x16 workload run as release 1.3 (signoff/weaver_dmvr_idle.toml). At most
# 45 mW, an estimate on the SRAM abstract.
include = "signoff/weaver_dmvr_eco.toml"

[power]
from_ns = 27300.0
to_ns = 28900.0

[[goal]]
figure = "power_mw"
max = 45.0
