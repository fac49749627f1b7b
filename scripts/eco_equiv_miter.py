# Sequential miter of two weaver_dmvr netlists for the release 1.4 comparison, written as AIGER.
# Run with yosys -Q -y; the environment gives PLATFORM_DIR, ECO_EQUIV_GOLDEN, ECO_EQUIV_CANDIDATE,
# ECO_EQUIV_ADDRESS_BIT and ECO_EQUIV_OUT (a folder).

import os
import sys
from pyosys import libyosys as ys

design = ys.Design()
here = os.path.dirname(os.path.abspath(__file__))
golden = os.environ["ECO_EQUIV_GOLDEN"]
candidate = os.environ["ECO_EQUIV_CANDIDATE"]
address_bit = int(os.environ["ECO_EQUIV_ADDRESS_BIT"])
reset_cycles = int(os.environ.get("ECO_EQUIV_RESET_CYCLES", "12"))
out = os.environ["ECO_EQUIV_OUT"]
lib_dir = os.environ["PLATFORM_DIR"] + "/lib/NLDM"
summary = []


def run(command):
    ys.run_pass(command, design)


def ident(name):
    return ys.IdString(name)


def fail(message):
    sys.stderr.write("eco_equiv_miter: " + message + "\n")
    sys.exit(1)


serial = [0]


def fresh(module, width=1):
    serial[0] += 1
    return module.addWire(ident("$eco_equiv$%d" % serial[0]), width)


def sig(wire):
    return ys.SigSpec(wire)


# cell functions
for vt in ("RVT", "LVT"):
    for family, date in (("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120")):
        run("read_liberty -ignore_miss_func %s/asap7sc7p5t_%s_%s_SS_nldm_%s.lib.gz" % (lib_dir, family, vt, date))
    run("read_liberty -ignore_miss_func %s/asap7sc7p5t_SEQ_%s_SS_nldm_220123.lib" % (lib_dir, vt))
run("read_verilog %s/eco_equiv_icg.v" % here)
run("proc")
run("read_liberty -lib %s/fakeregfile_128x64.lib" % lib_dir)

# The reader builds the unused complement of each flop as a second register, which opt_clean
# drops. The register or latch left, named state, takes its instance's path when flattened,
# which pairs the two netlists' registers.
run("opt_clean -purge")
for module in design.modules_.values():
    held = [cell for cell in module.cells_.values() if cell.is_builtin_ff()]
    if len(held) == 1:
        module.rename(held[0], ident("\\state"))

# netlists
for path, name in ((golden, "gold"), (candidate, "gate")):
    run("read_verilog " + path)
    run("rename weaver_dmvr " + name)
    run("delete %s/t:TAPCELL_ASAP7_75t_R" % name)
run("hierarchy -check")

# The lemma below reads register port flops by their modelled state, which in the scan flop
# cells is the complement of the flop's value.
for side_name in ("gold", "gate"):
    for cell in design.module(ident("\\" + side_name)).cells_.values():
        name = cell.name.str()
        if (name.startswith("\\u_cfg_bridge.") or name.startswith("\\u_cfg_regs.control_write")) \
                and "DFF" in cell.type.str() and not cell.type.str().startswith("\\SDFH"):
            fail("register port flop %s is a %s, not a scan flop" % (name, cell.type.str()))
run("flatten gold gate")
run("opt_clean -purge gold gate")

sides = [design.module(ident("\\gold")), design.module(ident("\\gate"))]
golden_keys = set()
following = {}
macro_type = ident("\\fakeregfile_128x64")
macro_module = design.module(macro_type)

for module in sides:
    # scan_out leaves the comparison on both sides
    scan_out = module.wire(ident("\\scan_out"))
    if scan_out is None or not scan_out.port_output:
        fail("no output scan_out in " + module.name.str())
    scan_out.port_output = False

    # SRAM macros become cut points: their outputs are shared free inputs and their inputs
    # compared outputs, named by instance and pin.
    macros = [cell for cell in module.cells_.values() if cell.type == macro_type]
    for cell in macros:
        instance = cell.name.str().lstrip("\\")
        for port, signal in cell.connections_.items():
            pin = macro_module.wire(port)
            wire = module.addWire(ident("\\sram.%s.%s" % (instance, port.str().lstrip("\\"))), signal.size())
            if pin.port_output:
                wire.port_input = True
                module.connect(signal, sig(wire))
            else:
                wire.port_output = True
                module.connect(sig(wire), signal)
        module.remove(cell)
    summary.append("%s: %d SRAM macros cut" % (module.name.str(), len(macros)))

    # Give every register output a wire of its own, so that its sample register can be found
    # after clk2fflogic. While the reset is held, each register of the candidate that the
    # golden netlist also holds shows the golden value (see below).
    golden_side = module == sides[0]
    released = module.addWire(ident("\\released"), 1)
    released.port_input = True
    for cell in list(module.cells_.values()):
        if not cell.is_builtin_ff():
            continue
        name = cell.name.str()
        if not name.endswith(".state"):
            fail("register %s is not inside a cell" % name)
        key = name[1:-len(".state")]
        q_port = ident("\\Q")
        state = module.addWire(ident("\\" + key + ".state_q"), 1)
        module.connect(cell.getPort(q_port), sig(state))
        if golden_side:
            golden_keys.add(key)
            cell.setPort(q_port, sig(state))
            exposed = module.addWire(ident("\\state." + key), 1)
            exposed.port_output = True
            module.connect(sig(exposed), sig(state))
        elif key in golden_keys:
            own = module.addWire(ident("\\" + key + ".own_q"), 1)
            cell.setPort(q_port, sig(own))
            golden_state = module.addWire(ident("\\state." + key), 1)
            golden_state.port_input = True
            serial[0] += 1
            module.addMux(ident("$eco_equiv$follow%d" % serial[0]), sig(golden_state), sig(own), sig(released), sig(state))
            following[key] = state
        else:
            cell.setPort(q_port, sig(state))
            exposed = module.addWire(ident("\\own." + key), 1)
            exposed.port_output = True
            module.connect(sig(exposed), sig(state))
    module.fixup_ports()

run("clk2fflogic -nopeepopt gold gate")

# Power-up: every register and latch starts from an input named after its instance, so the
# two netlists share the value of each register they both hold. The clock and enable samples
# start inactive, so that the first step holds no clock edge and the data samples are not
# read. A sample cannot start from its own signal instead, because a gated clock's edge would
# then feed back through the flops behind its gate.
# Reset: the reset leaves registers without a reset, and logic that synthesis built for
# reachable states only, at different values in the two netlists. Each register of the
# candidate that the golden netlist also holds follows the golden one until the reset is
# over and runs on its own from then on. That shares the value of every register without a
# reset at that point, and leaves the others alone, since they are equal after the reset.
for module in sides:
    first = module.addWire(ident("\\first"), 1)
    first.port_input = True
    release = module.addWire(ident("\\release"), 1)
    release.port_input = True
    # no clock edge in the step that ends the reset either
    quiet = module.Or(ident("$eco_equiv$quiet"), sig(first), sig(release))
    edge_start = {}
    for cell in module.cells_.values():
        if cell.type.str() == "$eqx":
            pattern = cell.getPort(ident("\\B")).as_const().as_string()
            sampled = cell.getPort(ident("\\A")).extract(1, 1)
            edge_start[sampled.as_string()] = "0" if pattern[0] == "1" else "1"
    paired = 0
    controls = 0
    for cell in list(module.cells_.values()):
        if cell.type.str() not in ("$ff", "$_FF_"):
            continue
        data = cell.getPort(ident("\\D"))
        q = cell.getPort(ident("\\Q"))
        name = cell.name.str()
        key = None
        wire_name = data.as_wire().name.str() if data.is_wire() else ""
        if wire_name.endswith(".state_q") or wire_name.endswith(".own_q"):
            key = wire_name[1:wire_name.rindex(".")]
            if wire_name.endswith(".own_q"):
                cell.setPort(ident("\\D"), sig(following[key]))
            start = module.addWire(ident("\\init." + key), 1)
            start.port_input = True
            source = sig(start)
            paired += 1
        elif "sample_control_edge" in name:
            if q.as_string() not in edge_start:
                fail("no edge detector reads " + name)
            source = ys.SigSpec(ys.Const(int(edge_start[q.as_string()]), 1))
            controls += 1
        elif "sample_control" in name:
            source = ys.SigSpec(ys.Const(0, 1))
            controls += 1
        else:
            continue
        raw = fresh(module, q.size())
        cell.setPort(ident("\\Q"), sig(raw))
        select = quiet if key is None else sig(first)
        module.addMux(ident("$eco_equiv$mux%d" % serial[0]), sig(raw), source, select, q)
    module.fixup_ports()
    summary.append("%s: %d registers and latches, %d clock and enable samples" % (module.name.str(), paired, controls))

# miter
run("read_verilog %s/eco_equiv_harness.v" % here)
run("chparam -set RESET_CYCLES %d -set ADDRESS_BIT %d eco_equiv_harness" % (reset_cycles, address_bit))
run("proc eco_equiv_harness")
miter = design.addModule(ident("\\miter"))
harness = miter.addCell(ident("\\harness"), ident("\\eco_equiv_harness"))
harness_module = design.module(ident("\\eco_equiv_harness"))


def harness_port(name):
    wire = harness_module.wire(ident("\\" + name))
    if wire.port_input:
        signal = miter.wire(ident("\\" + name))
        if signal is None:
            signal = miter.addWire(ident("\\" + name), wire.width)
            signal.port_input = True
    else:
        signal = miter.addWire(ident("\\harness." + name), wire.width)
    harness.setPort(ident("\\" + name), sig(signal))
    return sig(signal)


held = {}
for name in ("core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "cfg_addr", "cfg_wdata"):
    harness_port(name + "_free")
    held[name] = harness_port(name)
for name in ("scan_en", "test_mode", "first", "release", "released"):
    held[name] = harness_port(name)
compare = harness_port("compare")

instances = {}
for module in sides:
    instances[module] = miter.addCell(ident("\\" + module.name.str()[1:] + "_side"), module.name)

inputs = {}
outputs = {}
golden_states = {}
own_states = {}
for module in sides:
    for port_id in module.ports:
        wire = module.wire(port_id)
        name = port_id.str()[1:]
        if name.startswith("own."):
            own_states[name[4:]] = sig(miter.addWire(ident("\\gate." + name), 1))
            instances[module].setPort(port_id, own_states[name[4:]])
            continue
        if name.startswith("state."):
            if module == sides[0]:
                golden_states[name] = sig(miter.addWire(ident("\\gold." + name), 1))
                instances[module].setPort(port_id, golden_states[name])
            continue
        if wire.port_input:
            if name in held:
                signal = held[name]
            elif name in inputs:
                signal = inputs[name]
            else:
                shared = miter.wire(ident("\\" + name))
                if shared is None:
                    shared = miter.addWire(ident("\\" + name), wire.width)
                    shared.port_input = True
                signal = sig(shared)
                inputs[name] = signal
            if signal.size() != wire.width:
                fail("input %s has width %d and %d" % (name, signal.size(), wire.width))
            instances[module].setPort(port_id, signal)
        else:
            signal = sig(miter.addWire(ident("\\%s.%s" % (module.name.str()[1:], name)), wire.width))
            instances[module].setPort(port_id, signal)
            outputs.setdefault(name, []).append(signal)

for port_id in sides[1].ports:
    name = port_id.str()[1:]
    if name.startswith("state."):
        if name not in golden_states:
            fail("no golden register for " + name)
        instances[sides[1]].setPort(port_id, golden_states[name])
released = sum(1 for port_id in sides[1].ports if port_id.str().startswith("\\state."))

unpaired_inputs = [name for name in inputs if name.startswith("init.")
                   and not all(module.wire(ident("\\" + name)) for module in sides)]
differences = []
for name, pair in sorted(outputs.items()):
    if len(pair) != 2:
        fail("output %s is in one netlist only" % name)
    differences.append(miter.Ne(ys.IdString("$eco_equiv$ne.%s" % name), pair[0], pair[1]))
all_differences = ys.SigSpec()
for difference in differences:
    all_differences.append(difference)
any_difference = miter.ReduceOr(ident("$eco_equiv$any"), all_differences)
difference = miter.addWire(ident("\\difference"), 1)
difference.port_output = True
miter.connect(sig(difference), miter.And(ident("$eco_equiv$and"), any_difference, compare))

# Lemma on the register port, proved on its own and then used as a constraint. The request
# fields have no reset and load only at a launch, so after the reset either the port is idle
# or the fields hold the address bit at 1 and write data bit 2 at 0. Induction cannot find
# this relation between the fields and the handshake by itself. The modelled state of a scan
# flop is the complement of its value, and the second synchronizer stage takes the first
# stage's inverted output, so its state is the level itself.
def flop_value(key, own=False):
    table, name = (own_states, key) if own else (golden_states, "state." + key)
    if name not in table:
        fail("no register %s for the lemma" % key)
    serial[0] += 1
    return miter.Not(ident("$eco_equiv$value%d" % serial[0]), table[name])


bridge = "u_cfg_bridge."
loaded = miter.And(ident("$eco_equiv$loaded"),
                   flop_value(bridge + "hold_addr[%d]$_DFFE_PP_" % address_bit),
                   miter.Not(ident("$eco_equiv$wdata2"), flop_value(bridge + "hold_wdata[2]$_DFFE_PP_", own=True)))
busy = ys.SigSpec()
for key in ("cfg_state[0]$_DFFE_PP_", "cfg_state[1]$_DFFE_PP_", "request$_DFFE_PP_", "cfg_ack$_DFFE_PP_",
            "u_request_sync.u_stage1", "served$_DFFE_PP_", "acc_valid$_DFF_P_", "capture$_DFF_P_",
            "captured$_DFF_P_", "core_ack$_DFFE_PP_", "u_ack_sync.u_stage1"):
    busy.append(flop_value(bridge + key))
busy.append(flop_value("u_cfg_regs.control_write$_DFF_P_"))
for key in ("u_request_sync.u_stage2", "u_ack_sync.u_stage2"):
    busy.append(golden_states["state." + bridge + key])
idle = miter.Not(ident("$eco_equiv$idle"), miter.ReduceOr(ident("$eco_equiv$busy"), busy))
lemma = miter.Or(ident("$eco_equiv$lemma"), loaded, idle)
lemma_broken = miter.addWire(ident("\\lemma_broken"), 1)
lemma_broken.port_output = True
miter.connect(sig(lemma_broken), miter.And(ident("$eco_equiv$broken"), compare,
                                            miter.Not(ident("$eco_equiv$not_lemma"), lemma)))
miter.fixup_ports()
summary.append("miter: %d compared outputs (%d bits), %d shared inputs, %d power-up inputs of one netlist only"
               % (len(outputs), sum(pair[0].size() for pair in outputs.values()), len(inputs), len(unpaired_inputs)))
summary.append("reset: %d candidate registers follow the golden ones" % released)
summary.append("lemma: register port idle, or address bit %d at 1 and write data bit 2 at 0" % address_bit)
summary.extend("unpaired power-up input: " + name for name in sorted(unpaired_inputs))

# Every sample register left without an initial value is masked in the first step, so 0 serves.
run("hierarchy -top miter")
run("flatten miter")
run("hierarchy -top miter")
run("check -assert")
run("setundef -undriven -expose")
run("setundef -init -zero")
run("opt -fast")
run("techmap")
run("aigmap")
run("opt_clean -purge")
run("stat")
run("write_aiger -map %s/miter.aim %s/miter.aig" % (out, out))

with open(out + "/miter_summary.txt", "w") as report:
    report.write("\n".join(summary) + "\n")
print("\n".join(summary))
