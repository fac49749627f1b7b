#!/usr/bin/env python3
"""Trace and check the scan chains of a flat gate-level netlist of weaver_dmvr."""

import argparse
import re
import sys

CHAIN_COUNT = 8
CORE_CHAINS = 7
LENGTH_SPREAD = 0.05

SCAN_FLOP = re.compile(r"^SDF[HL]x")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
FIRST_STAGE = re.compile(r"u_stage1$")


class NetlistError(Exception):
    pass


# cell pin directions from the simulation models

def read_models(paths):
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read model {path}: {error}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.groups()
            pins = {}
            for decl in re.finditer(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b)", body):
                direction, _, msb, lsb, names = decl.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for pin in re.findall(r"[A-Za-z_]\w*", names):
                    if pin in ("reg", "wire", "logic"):
                        continue
                    pins[pin] = (direction, width, int(msb) if msb else None, int(lsb) if lsb else None)
            directions[name] = pins
    return directions


# netlist reader

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};:,.=#])")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unparsed text at line {line}: {text[position:position + 40]!r}")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path, models):
        self.models = models
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parent = {}
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read netlist {path}: {error}")
        self.tokens = tokenize(text)
        self.position = 0
        self.parse()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r} near token {self.position}")
        self.position += 1
        return token

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        modules = 0
        while self.peek() is not None:
            self.take("module")
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the netlist must be flat")
            self.top = self.name(self.take())
            self.take("(")
            while self.take() != ")":
                pass
            self.take(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")

    def statement(self):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire"):
            msb = lsb = None
            if self.peek() == "[":
                self.take("[")
                msb = int(self.take())
                self.take(":")
                lsb = int(self.take())
                self.take("]")
            while True:
                net = self.name(self.take())
                self.widths[net] = (msb, lsb)
                if keyword != "wire":
                    self.ports[net] = keyword
                if self.take() == ";":
                    break
        elif keyword == "assign":
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths near token {self.position}")
            for first, second in zip(left, right):
                self.join(first, second)
        elif re.match(r"[A-Za-z_]", keyword):
            cell = keyword
            if self.peek() == "#":
                raise NetlistError(f"parameterized instance of {cell} is not expected in a netlist")
            instance = self.name(self.take())
            if cell not in self.models:
                raise NetlistError(f"no model for cell {cell} (instance {instance})")
            pins = {}
            self.take("(")
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = self.expression() if self.peek() != ")" else []
                self.take(")")
                if pin not in self.models[cell]:
                    raise NetlistError(f"cell {cell} has no pin {pin} (instance {instance})")
                direction, width, _, _ = self.models[cell][pin]
                if bits and len(bits) != width:
                    raise NetlistError(f"pin {instance}/{pin} takes {width} bits, given {len(bits)}")
                # Bits are listed most significant first.
                for index, bit in enumerate(bits):
                    pins[pin if width == 1 else f"{pin}[{width - 1 - index}]"] = bit
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            self.instances[instance] = (cell, pins)
        else:
            raise NetlistError(f"unparsed statement starting with {keyword!r}")

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, 16 if base == "h" else 10))[2:]
            digits = digits.rjust(int(size), "0")
            return [f"1'b{digit.lower()}" for digit in digits]
        net = self.name(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{net}[{bit}]" for bit in range(msb, lsb + step, step)]
        msb, lsb = self.widths.get(net, (None, None))
        if msb is None:
            return [net]
        step = -1 if msb >= lsb else 1
        return [f"{net}[{bit}]" for bit in range(msb, lsb + step, step)]


class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        for instance, (cell, pins) in netlist.instances.items():
            model = netlist.models[cell]
            for pin, bit in pins.items():
                net = netlist.find(bit)
                base = pin.split("[")[0]
                self.pins[(instance, pin)] = net
                if model[base][0] == "output":
                    if net in self.drivers and not net.startswith("1'b"):
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.port_nets = {}
        for port, direction in netlist.ports.items():
            msb, lsb = netlist.widths[port]
            bits = [port] if msb is None else [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                net = netlist.find(bit)
                self.port_nets[bit] = net
                if direction == "input":
                    self.drivers[net] = ("port", bit)
        self.output_ports = {}
        for bit, net in self.port_nets.items():
            if netlist.ports[bit.split("[")[0]] == "output":
                self.output_ports.setdefault(net, []).append(bit)

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def output_pin(self, instance):
        model = self.netlist.models[self.cell(instance)]
        outputs = [pin for pin, info in model.items() if info[0] == "output"]
        if len(outputs) != 1:
            raise NetlistError(f"{instance} has {len(outputs)} outputs")
        return outputs[0]

    def input_pin(self, instance):
        model = self.netlist.models[self.cell(instance)]
        inputs = [pin for pin, info in model.items() if info[0] == "input"]
        if len(inputs) != 1:
            raise NetlistError(f"{instance} has {len(inputs)} inputs")
        return inputs[0]

    def source(self, net, through_gates=False):
        """Driver of a net, followed back through buffers and inverters (and clock gates)."""
        inversions = 0
        for _ in range(10000):
            driver = self.drivers.get(net)
            if driver is None:
                return None, inversions
            instance, pin = driver
            if instance == "port":
                return driver, inversions
            cell = self.cell(instance)
            if PASS_CELL.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.pins.get((instance, self.input_pin(instance)))
            elif through_gates and cell.startswith("ICG"):
                net = self.pins.get((instance, "CLK"))
            else:
                return driver, inversions
            if net is None:
                return None, inversions
        raise NetlistError(f"loop of buffers behind {net}")

    def scan_loads(self, net):
        """SI pins and output ports reached from a net through buffers and inverters."""
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                reached.append(("port", port, inversions))
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                if PASS_CELL.match(cell):
                    output = self.pins.get((instance, self.output_pin(instance)))
                    if output is not None:
                        pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
                elif pin == "SI" and SCAN_FLOP.match(cell):
                    reached.append(("flop", instance, inversions))
        return reached


def trace(graph, chain):
    flops = []
    inversions = 0
    net = graph.port_nets.get(f"scan_in[{chain}]")
    if net is None:
        raise NetlistError(f"no port scan_in[{chain}]")
    seen = set()
    while True:
        reached = graph.scan_loads(net)
        flop_loads = [entry for entry in reached if entry[0] == "flop"]
        port_loads = [entry for entry in reached if entry[0] == "port" and entry[1].startswith("scan_out")]
        where = flops[-1] if flops else f"scan_in[{chain}]"
        if len(flop_loads) > 1:
            raise NetlistError(f"chain {chain} forks after {where} into {len(flop_loads)} SI pins")
        if flop_loads and port_loads:
            raise NetlistError(f"chain {chain} feeds both an SI pin and {port_loads[0][1]} after {where}")
        if port_loads:
            if len(port_loads) > 1 or port_loads[0][1] != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} ends on {', '.join(p[1] for p in port_loads)}")
            return flops, inversions + port_loads[0][2]
        if not flop_loads:
            raise NetlistError(f"chain {chain} is broken after {where} ({len(flops)} flops traced)")
        _, instance, path_inversions = flop_loads[0]
        if instance in seen:
            raise NetlistError(f"chain {chain} loops at {instance}")
        seen.add(instance)
        flops.append(instance)
        output = graph.output_pin(instance)
        inversions += path_inversions + (1 if output == "QN" else 0)
        net = graph.pins.get((instance, output))
        if net is None:
            raise NetlistError(f"chain {chain} stops at {instance}, whose {output} is unconnected")


def clock_of(graph, instance):
    pin = "CLK"
    net = graph.pins.get((instance, pin))
    if net is None:
        raise NetlistError(f"{instance} has no clock")
    driver, inversions = graph.source(net, through_gates=True)
    if driver is None or driver[0] != "port":
        raise NetlistError(f"clock of {instance} does not come from a port")
    if inversions % 2:
        raise NetlistError(f"clock of {instance} is inverted")
    return driver[1]


def check(graph, exceptions):
    faults = []
    chains = []
    for chain in range(CHAIN_COUNT):
        try:
            flops, inversions = trace(graph, chain)
        except NetlistError as error:
            faults.append(str(error))
            chains.append(None)
            continue
        clocks = sorted({clock_of(graph, flop) for flop in flops})
        chains.append((flops, inversions, clocks))

    print(f"{'chain':>5}  {'length':>6}  {'polarity':<8}  {'clock':<16}  last flop")
    for chain, entry in enumerate(chains):
        if entry is None:
            print(f"{chain:>5}  {'broken':>6}")
            continue
        flops, inversions, clocks = entry
        polarity = "inverted" if inversions % 2 else "plain"
        last = flops[-1] if flops else "-"
        print(f"{chain:>5}  {len(flops):>6}  {polarity:<8}  {','.join(clocks):<16}  {last}")
        expected = "core_clk" if chain < CORE_CHAINS else "cfg_clk"
        if clocks != [expected]:
            faults.append(f"chain {chain} holds flops of {', '.join(clocks)}, expected only {expected}")
        if flops and FIRST_STAGE.search(flops[-1]):
            faults.append(f"chain {chain} ends on synchronizer first stage {flops[-1]}")
        for flop in flops:
            enable = graph.pins.get((flop, "SE"))
            driver, inversions_se = graph.source(enable) if enable else (None, 0)
            if driver != ("port", "scan_en") or inversions_se % 2:
                faults.append(f"SE of {flop} is not driven by scan_en")
                break

    core_lengths = [len(entry[0]) for entry in chains[:CORE_CHAINS] if entry]
    if len(core_lengths) == CORE_CHAINS:
        mean = sum(core_lengths) / len(core_lengths)
        spread = (max(core_lengths) - min(core_lengths)) / mean
        print(f"core chains: {min(core_lengths)} to {max(core_lengths)} flops, spread {100 * spread:.2f}% of the mean")
        if spread > LENGTH_SPREAD:
            faults.append(f"core chain lengths spread {100 * spread:.1f}%, over {100 * LENGTH_SPREAD:.0f}%")

    # every flop on exactly one chain
    owner = {}
    for chain, entry in enumerate(chains):
        for flop in entry[0] if entry else []:
            if flop in owner:
                faults.append(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
    sequential = [name for name, (cell, _) in graph.netlist.instances.items()
                  if SEQUENTIAL.match(cell) and not cell.startswith("ICG")]
    missing = [name for name in sequential if name not in owner]
    listed = [name for name in missing if name in exceptions]
    for name in listed:
        print(f"not on a chain: {name} ({exceptions[name]})")
    for name in missing:
        if name not in exceptions:
            faults.append(f"{name} ({graph.cell(name)}) is on no chain")
    first_stages = sum(1 for name in sequential if FIRST_STAGE.search(name))
    print(f"flops: {len(sequential)}, on chains: {len(owner)}, listed exceptions: {len(listed)}, "
          f"synchronizer first stages: {first_stages}")
    return chains, faults


def write_broken(path, output, chains, chain):
    """Copy the netlist with the SI pin of the middle flop of one chain left open."""
    flops = chains[chain][0]
    victim = flops[len(flops) // 2]
    text = open(path).read()
    escaped = "\\" + victim if not re.match(r"^[A-Za-z_]\w*$", victim) else victim
    start = text.find(escaped + " ")
    if start < 0:
        raise NetlistError(f"instance {victim} not found in the netlist text")
    end = text.find(";", start)
    statement, count = re.subn(r"\.SI\((?:[^()]|\([^()]*\))*\)", ".SI()", text[start:end], count=1)
    if count != 1:
        raise NetlistError(f"no SI connection on {victim}")
    open(output, "w").write(text[:start] + statement + text[end:])
    print(f"broken copy: SI of {victim} (flop {len(flops) // 2} of chain {chain}) left open in {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--args", help="write the chain lengths and polarities as simulator plusargs")
    parser.add_argument("--exceptions", help="file of 'instance reason' lines for flops left off the chains")
    parser.add_argument("--break-chain", type=int, help="write a copy with one SI pin of this chain open")
    parser.add_argument("--broken-netlist", help="where the broken copy goes")
    options = parser.parse_args()

    exceptions = {}
    if options.exceptions:
        for line in open(options.exceptions):
            line = line.strip()
            if line and not line.startswith("#"):
                name, _, reason = line.partition(" ")
                if not reason:
                    sys.exit(f"exception without a reason: {line}")
                exceptions[name] = reason.strip()

    try:
        graph = Graph(Netlist(options.netlist, read_models(options.models)))
        chains, faults = check(graph, exceptions)
        if options.break_chain is not None and chains[options.break_chain]:
            write_broken(options.netlist, options.broken_netlist, chains, options.break_chain)
    except NetlistError as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    if options.args and all(chains):
        with open(options.args, "w") as args:
            for chain, (flops, inversions, _) in enumerate(chains):
                args.write(f"+chain_length{chain}={len(flops)}\n+chain_invert{chain}={inversions % 2}\n")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"SCAN CHAINS {'FAIL' if faults else 'PASS'}: {options.netlist}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
