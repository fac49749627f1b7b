# Power with no CU in flight and the core clock running: the workload run after its last
# output, where the sequencer is idle and no register access, unit gate or macro port opens
# (runs/release_1_3.rst). At most 45 mW, an estimate on the SRAM abstract.
include = "signoff/weaver_dmvr.toml"
name = "weaver_dmvr-idle"

[power]
from_ns = 27300.0
to_ns = 28900.0

[[goal]]
figure = "power_mw"
max = 45.0
