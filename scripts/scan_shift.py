#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
SRAM_MODEL = REPOSITORY / "rtl/models/fakeregfile_128x64.sv"
PATTERN_BITS = 128
SHIFT_PERIOD_NS = 10

CHAIN_CLOCKS = {
    "xtc_lane": ["core_clk", "core_clk", "core_clk", "fwd_clk"],
    "xtc_top": ["core_clk", "core_clk", "core_clk", "fwd_clk0", "fwd_clk1", "fwd_clk2", "fwd_clk3", "pclk"],
}

RESET_PORTS = {"lane_rst_n", "rst_n", "presetn"}
SCAN_CONTROLS = {"scan_en", "scan_mode"}

SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|DHL|DLL|SDF)")
RESET_SYNC_FLOP = re.compile(r"^DFFASRHQN")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

# the kit's models exist for RVT only, and the other thresholds share their function
THRESHOLD_VOLTAGE = re.compile(r"\b(\w+_ASAP7_75t_)(?:SL|L)\b")

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class ParseError(Exception):
    pass


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else f"{int(digit, 16):04b}" for digit in digits)
    else:
        bits = f"{int(digits, 8 if base == 'o' else 10):b}"
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"'{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ParseError(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        name = token
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def modules(self):
        found = []
        while self.peek() is not None:
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                declared_range = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if declared_range is not None:
                        module.ranges[name] = declared_range
                    if token in ("input", "output", "inout"):
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, token)

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.M):
                names.update(name.strip() for name in re.sub(r"\[[^\]]*\]", "", declaration).split(","))
            outputs[match.group(1)] = names
    return outputs


class Netlist:
    """one module with its connectivity resolved to nets"""

    def __init__(self, module, modules, outputs):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            block = modules.get(instance.cell)
            pin_bits = {}
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                if block is not None:
                    names = block.bits(pin)
                    if len(names) != len(bits):
                        raise ParseError(f"{instance.name}.{pin}: {len(bits)} bits against {len(names)}")
                    pin_bits.update(zip(names, bits))
                elif len(bits) == 1:
                    pin_bits[pin] = bits[0]
            instance.pin_nets = {pin: self.find(bit) for pin, bit in pin_bits.items()}
            for pin, net in instance.pin_nets.items():
                base = pin.split("[")[0]
                if block_output(instance.cell, base, modules, outputs):
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.ports = {}
        for name in module.port_order:
            for bit in module.bits(name):
                self.ports.setdefault(self.find(bit), []).append((bit, module.direction.get(name)))
        self.root_cache = {}

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            if left.startswith("'"):
                left, right = right, left
            self.parent[left] = right

    def clock_root(self, net):
        if net in self.root_cache:
            return self.root_cache[net]
        self.root_cache[net] = None
        root = None
        inputs = [bit for bit, direction in self.ports.get(net, []) if direction == "input"]
        drivers = self.drivers.get(net, [])
        if inputs:
            root = inputs[0]
        elif len(drivers) == 1:
            instance = drivers[0][0]
            if BUFFER.match(instance.cell):
                root = self.clock_root(instance.pin_nets.get("A"))
            elif CLOCK_GATE.match(instance.cell):
                root = self.clock_root(instance.pin_nets.get("CLK"))
        self.root_cache[net] = root
        return root


def block_output(cell, pin, modules, outputs):
    if cell in modules:
        return modules[cell].direction.get(pin) == "output"
    return pin in outputs.get(re.sub(THRESHOLD_VOLTAGE, r"\1R", cell), ())


class Chain:
    def __init__(self, index, clock):
        self.index = index
        self.clock = clock
        self.flops = 0
        self.inverted = False
        self.clocks = set()
        self.errors = []
        self.end = None


def scan_sinks(netlist, net, inverted, blocks, lockup=None):
    found = []
    for instance, pin in netlist.loads.get(net, []):
        if SCAN_FLOP.match(instance.cell) and pin == "SI":
            found.append(("flop", instance, pin, inverted))
        elif lockup is not None and lockup.match(instance.cell) and pin == "D":
            found.append(("lockup", instance, pin, inverted))
        elif BUFFER.match(instance.cell) and pin == "A":
            output = instance.pin_nets.get("Y")
            if output is not None:
                found += scan_sinks(netlist, output, inverted ^ bool(INVERTER.match(instance.cell)), blocks, lockup)
        elif instance.cell in blocks and pin.startswith("scan_in["):
            found.append(("block", instance, pin, inverted))
    for bit, direction in netlist.ports.get(net, []):
        if direction == "output" and bit.startswith("scan_out["):
            found.append(("port", None, bit, inverted))
    return found


def trace_chain(netlist, chain, blocks, visited):
    """follows scan_in[i] through SI pins, buffers and block chains to a scan_out port"""
    start = f"scan_in[{chain.index}]"
    net = netlist.find(start)
    inverted = False
    last = start
    while True:
        drivers = [f"{instance.name}/{pin}" for instance, pin in netlist.drivers.get(net, [])]
        drivers += [bit for bit, direction in netlist.ports.get(net, []) if direction == "input"]
        if len(drivers) > 1:
            chain.errors.append(f"short after {last}: {' and '.join(drivers)} drive one net")
            return
        sinks = scan_sinks(netlist, net, inverted, blocks)
        if not sinks:
            chain.errors.append(f"cut after {last}")
            return
        if len(sinks) > 1:
            chain.errors.append(f"forks after {last} into {len(sinks)} scan inputs")
            return
        kind, instance, pin, inverted = sinks[0]
        if kind == "port":
            chain.end = pin
            chain.inverted = inverted
            if pin != f"scan_out[{chain.index}]":
                chain.errors.append(f"ends at {pin}")
            return
        if kind == "flop":
            if instance.name in visited:
                chain.errors.append(f"loops at {instance.name}")
                return
            visited[instance.name] = chain.index
            chain.flops += 1
            chain.clocks.add(netlist.clock_root(instance.pin_nets.get("CLK")))
            inverted = not inverted
            last = instance.name
            net = instance.pin_nets.get("QN")
            if net is None:
                chain.errors.append(f"{last} has no QN net")
                return
            continue
        index = int(pin[len("scan_in["):-1])
        key = f"{instance.name}/{pin}"
        if key in visited:
            chain.errors.append(f"loops at {key}")
            return
        visited[key] = chain.index
        block_chain = blocks[instance.cell][index]
        if block_chain.errors:
            chain.errors.append(f"{instance.name} chain {index}: {block_chain.errors[0]}")
            return
        chain.flops += block_chain.flops
        for clock in block_chain.clocks:
            chain.clocks.add(netlist.clock_root(instance.pin_nets.get(clock)))
        inverted = inverted ^ block_chain.inverted
        last = f"{instance.name}/{block_chain.end}"
        net = instance.pin_nets.get(block_chain.end)
        if net is None:
            chain.errors.append(f"{last} is unconnected")
            return


def check_level(netlist, blocks):
    name = netlist.module.name
    chains = [Chain(index, clock) for index, clock in enumerate(CHAIN_CLOCKS[name])]
    visited = {}
    for chain in chains:
        trace_chain(netlist, chain, blocks, visited)
        if not chain.errors and chain.clocks != {chain.clock}:
            found = ", ".join(sorted(str(clock) for clock in chain.clocks))
            chain.errors.append(f"flops on {found}")

    problems = []
    unchained = [instance.name for instance in netlist.module.instances
                 if SCAN_FLOP.match(instance.cell) and instance.name not in visited]
    for instance in netlist.module.instances:
        for index, block_chain in enumerate(blocks.get(instance.cell, [])):
            if f"{instance.name}/scan_in[{index}]" not in visited:
                unchained += [f"{instance.name}/chain {index}"] * block_chain.flops
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    unscanned = [instance for instance in netlist.module.instances
                 if FLOP.match(instance.cell) and not SCAN_FLOP.match(instance.cell)]
    stray = [instance.name for instance in unscanned if not RESET_SYNC_FLOP.match(instance.cell)]
    if stray:
        problems.append(f"{len(stray)} flops without scan, first {stray[0]}")
    return chains, problems, len(unscanned) - len(stray)


def normalized_netlist(source, target):
    text = Path(source).read_text()
    text = re.sub(THRESHOLD_VOLTAGE, r"\1R", text)
    Path(target).write_text(text)


def bench_text(module, chains, phases):
    lines = ["// generated by scripts/scan_shift.py", "`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    connections = []
    for name in module.port_order:
        direction = module.direction[name]
        width = ""
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            width = f"[{msb}:{lsb}] "
        if direction == "output":
            lines.append(f"  wire {width}{name};")
        else:
            value = "'1" if name in RESET_PORTS or name in SCAN_CONTROLS else "'0"
            lines.append(f"  reg {width}{name} = {value};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {module.name} dut (", ",\n".join(connections), "  );", ""]

    for clock, phase in phases.items():
        lines.append(f"  initial begin #{phase}; forever begin {clock} = 1'b1; #{SHIFT_PERIOD_NS / 2}; {clock} = 1'b0; #{SHIFT_PERIOD_NS / 2}; end end")
    lines.append("")

    checked = [chain for chain in chains if not chain.errors]
    lines.append(f"  reg [{len(chains) - 1}:0] done = '0;")
    for chain in chains:
        if chain not in checked:
            lines.append(f"  initial done[{chain.index}] = 1'b1;")
    for chain in checked:
        generator = random.Random(chain.index)
        pattern = "".join(generator.choice("01") for _ in range(PATTERN_BITS))
        length = chain.flops
        inversion = int(chain.inverted)
        lines += [
            "",
            f"  initial begin : chain_{chain.index}",
            "    integer n;",
            "    integer errors;",
            "    integer early;",
            f"    reg [{PATTERN_BITS - 1}:0] pattern;",
            f"    pattern = {PATTERN_BITS}'b{pattern[::-1]};",
            "    errors = 0;",
            "    early = 0;",
            f"    scan_in[{chain.index}] = pattern[0];",
            f"    for (n = 1; n < {length + PATTERN_BITS}; n = n + 1) begin",
            f"      @(negedge {chain.clock});",
            f"      if (n == {length - 1} && scan_out[{chain.index}] !== 1'bx)",
            "        early = early + 1;",
            f"      if (n >= {length} && scan_out[{chain.index}] !== (pattern[n - {length}] ^ 1'b{inversion}))",
            "        errors = errors + 1;",
            f"      scan_in[{chain.index}] = n < {PATTERN_BITS} ? pattern[n] : 1'b0;",
            "    end",
            f"    $display(\"chain {chain.index} errors %0d early %0d\", errors, early);",
            f"    done[{chain.index}] = 1'b1;",
            "  end",
        ]
    longest = max([chain.flops for chain in checked] + [0]) + PATTERN_BITS + 4
    lines += [
        "",
        "  initial begin",
        "    wait (&done);",
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        f"    #{longest * SHIFT_PERIOD_NS};",
        "    $display(\"timeout\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of the xtc_lane or xtc_top netlist")
    parser.add_argument("lane", help="xtc_lane netlist")
    parser.add_argument("top", nargs="?", help="xtc_top netlist; the lanes are linked from the lane netlist")
    parser.add_argument("--work", default=str(REPOSITORY / "build/scan_shift"), help="folder for the bench and logs")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    models_folder = Path(arguments.platform) / "verilog/stdcell"
    models = sorted(models_folder.glob("asap7sc7p5t_*_RVT_*.v")) + [models_folder / "empty.v"]
    outputs = cell_outputs(models)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # structure
    netlists = [arguments.lane] + ([arguments.top] if arguments.top else [])
    modules = {}
    for path in netlists:
        for module in Parser(Path(path).read_text()).modules():
            modules[module.name] = module
    lane = Netlist(modules["xtc_lane"], modules, outputs)
    lane_chains, lane_problems, lane_synchronizers = check_level(lane, {})
    blocks = {"xtc_lane": lane_chains}
    if arguments.top:
        top = Netlist(modules["xtc_top"], modules, outputs)
        chains, problems, synchronizers = check_level(top, blocks)
        problems = [f"xtc_lane: {problem}" for problem in lane_problems] + problems
        synchronizers += lane_synchronizers * sum(instance.cell == "xtc_lane" for instance in top.module.instances)
    else:
        top = lane
        chains, problems, synchronizers = lane_chains, lane_problems, lane_synchronizers
    print(f"traced {top.module.name} in {time.time() - start:.1f} s; "
          f"{synchronizers} reset synchronizer flops are off the chains by design")

    # shift simulation
    sources = []
    # both levels' netlists are final.v: the index keeps them apart
    for index, path in enumerate(netlists):
        target = work / f"{index}_{Path(path).stem}_rvt.v"
        normalized_netlist(path, target)
        sources.append(str(target))
    if arguments.top:
        sources.append(str(SRAM_MODEL))
    # Flops and latches get 10 ps from clock to output. With none, a flop on a
    # deeper branch of the clock tree (top-14: behind the register file's and
    # delay line's clock gates) took its neighbour's new value in the same
    # time step, and two chains of the top shifted short.
    simulated_models = []
    for model in models:
        if "_SEQ_" in model.name:
            delayed = work / model.name
            delayed.write_text(re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", model.read_text()))
            simulated_models.append(delayed)
        else:
            simulated_models.append(model)
    clocks = sorted(set(CHAIN_CLOCKS[top.module.name]))
    phases = {clock: 1 + round(index * 1.3, 1) for index, clock in enumerate(clocks)}
    bench = work / "scan_shift_tb.v"
    bench.write_text(bench_text(top.module, chains, phases))
    simulation = work / "scan_shift.vvp"
    compile_start = time.time()
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(simulation), str(bench)]
                              + sources + [str(model) for model in simulated_models], capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        print("FAIL: the bench does not compile")
        return 1
    run_start = time.time()
    run = subprocess.run(["vvp", "-n", str(simulation)], capture_output=True, text=True)
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    print(f"compiled in {run_start - compile_start:.0f} s, simulated in {time.time() - run_start:.0f} s")

    results = {int(match.group(1)): (int(match.group(2)), int(match.group(3)))
               for match in re.finditer(r"^chain (\d+) errors (\d+) early (\d+)", run.stdout, re.M)}
    failed = bool(problems) or "timeout" in run.stdout
    print(f"{'chain':<6} {'clock':<9} {'flops':>6}  result")
    for chain in chains:
        if chain.errors:
            result = f"FAIL, {chain.errors[0]}"
        elif chain.index not in results:
            result = "FAIL, no result from the simulation"
        elif results[chain.index] != (0, 0):
            errors, early = results[chain.index]
            result = f"FAIL, {errors} of {PATTERN_BITS} bits wrong"
            if early:
                result += f", data arrives before {chain.flops} shifts"
        else:
            result = "pass"
        failed |= result != "pass"
        print(f"{chain.index:<6} {chain.clock:<9} {chain.flops:>6}  {result}")
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"scan shift {top.module.name}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
