#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift as shift  # noqa: E402

LATCH = re.compile(r"^(DHL|DLL)")


class Segment:
    def __init__(self, index, clock):
        self.index = index
        self.clock = clock
        self.elements = []
        self.errors = []
        self.end = None
        self.inverted = False

    def length(self):
        return sum(1 for element in self.elements if element[0] == "flop")

    def lockups(self):
        return [element for element in self.elements if element[0] == "lockup"]

    def clocks(self):
        return {element[2] for element in self.elements}


def trace(netlist, segment, blocks, visited):
    net = netlist.find(f"scan_in[{segment.index}]")
    inverted = False
    last = f"scan_in[{segment.index}]"
    while True:
        sinks = shift.scan_sinks(netlist, net, inverted, blocks, LATCH)
        if len(sinks) != 1:
            segment.errors.append(f"{len(sinks)} scan inputs after {last}")
            return
        kind, instance, pin, inverted = sinks[0]
        if kind == "port":
            segment.end = pin
            segment.inverted = inverted
            return
        name = instance.name if kind != "block" else f"{instance.name}/{pin}"
        if name in visited:
            segment.errors.append(f"loops at {name}")
            return
        visited.add(name)

        if kind == "block":
            inner = blocks[instance.cell][int(pin[len("scan_in["):-1])]
            if inner.errors:
                segment.errors.append(f"{instance.name}: {inner.errors[0]}")
                return
            for element_kind, element, clock in inner.elements:
                root = netlist.clock_root(instance.pin_nets.get(clock))
                segment.elements.append((element_kind, f"{instance.name}/{element}", root))
            inverted ^= inner.inverted
            last = f"{instance.name}/{inner.end}"
            net = instance.pin_nets.get(inner.end)
        else:
            segment.elements.append((kind, instance.name, netlist.clock_root(instance.pin_nets.get("CLK"))))
            output = "QN" if kind == "flop" else "Q"
            inverted ^= output == "QN"
            last = instance.name
            net = instance.pin_nets.get(output)
        if net is None:
            segment.errors.append(f"{last} drives nothing")
            return


def source_port(netlist, net, depth=0):
    """the input port behind a net through buffers, with its polarity"""
    ports = [bit for bit, direction in netlist.ports.get(net, []) if direction == "input"]
    if ports:
        return ports[0], False
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1 or depth > 64:
        return None, False
    instance = drivers[0][0]
    if not shift.BUFFER.match(instance.cell):
        return None, False
    port, inverted = source_port(netlist, instance.pin_nets.get("A"), depth + 1)
    return port, inverted ^ bool(shift.INVERTER.match(instance.cell))


def clock_gates(netlist, lane_gates):
    gates = [instance for instance in netlist.module.instances if shift.CLOCK_GATE.match(instance.cell)]
    from_scan_en = 0
    others = []
    for gate in gates:
        port, inverted = source_port(netlist, gate.pin_nets.get("SE"))
        if port == "scan_en" and not inverted:
            from_scan_en += 1
        else:
            others.append(gate.name)
    count = len(gates)
    for instance in netlist.module.instances:
        if instance.cell == "xtc_lane":
            total, good, _ = lane_gates
            count += total
            port, inverted = source_port(netlist, instance.pin_nets.get("scan_en"))
            if port == "scan_en" and not inverted:
                from_scan_en += good
            else:
                others.append(f"{instance.name} ({total} gates)")
    return count, from_scan_en, others


def write_listing(path, level, segments, gates, synchronizers):
    count, from_scan_en, others = gates
    lines = [f"scan chains of {level}", ""]
    lines.append(f"{'chain':<6} {'clock':<9} {'length':>7}  {'scan_in':<12} {'scan_out':<12} {'lockups':>7}  polarity")
    for segment in segments:
        polarity = "inverted" if segment.inverted else "true"
        lines.append(f"{segment.index:<6} {segment.clock:<9} {segment.length():>7}  {f'scan_in[{segment.index}]':<12} "
                     f"{str(segment.end):<12} {len(segment.lockups()):>7}  {polarity}")
    lines += ["", f"flops on the chains: {sum(segment.length() for segment in segments)}; reset synchronizer "
              f"flops off the chains: {synchronizers}",
              f"clock gates: {count}, test enable from scan_en: {from_scan_en}"]
    lines += [f"  test enable not from scan_en: {name}" for name in others]
    for segment in segments:
        lines += ["", f"chain {segment.index} on {segment.clock}, from scan_in[{segment.index}] to {segment.end}"]
        position = 0
        for kind, name, clock in segment.elements:
            position += kind == "flop"
            label = f"{position:>6}" if kind == "flop" else "lockup"
            lines.append(f"{label}  {name.replace(chr(92), '')}  {clock}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan chain listing of the final xtc_lane and xtc_top netlists")
    parser.add_argument("lane", help="xtc_lane netlist")
    parser.add_argument("top", help="xtc_top netlist")
    parser.add_argument("--out", default="build/handoff", help="folder that takes LEVEL/LEVEL.scan_chains.txt")
    parser.add_argument("--platform", default=str(Path(shift.os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                                  / "platforms/asap7"))
    arguments = parser.parse_args()

    for path in (arguments.lane, arguments.top):
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            print(f"FAIL  scan chains: cannot read {path}")
            return 1
    models_folder = Path(arguments.platform) / "verilog/stdcell"
    models = sorted(models_folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not models:
        print(f"FAIL  scan chains: no cell models in {models_folder}")
        return 1
    outputs = shift.cell_outputs(models)

    modules = {}
    for path in (arguments.lane, arguments.top):
        for module in shift.Parser(Path(path).read_text()).modules():
            modules[module.name] = module
    for name in ("xtc_lane", "xtc_top"):
        if name not in modules:
            print(f"FAIL  scan chains: no module {name}")
            return 1

    failed = False
    blocks = {}
    checked = {}
    lane_gates = (0, 0, [])
    lane_synchronizers = 0
    for level in ("xtc_lane", "xtc_top"):
        netlist = shift.Netlist(modules[level], modules, outputs)
        segments = [Segment(index, clock) for index, clock in enumerate(shift.CHAIN_CLOCKS[level])]
        visited = set()
        for segment in segments:
            trace(netlist, segment, blocks, visited)
            if not segment.errors and segment.clocks() != {segment.clock}:
                segment.errors.append(f"flops on {', '.join(sorted(map(str, segment.clocks())))}")
            if not segment.errors and segment.end != f"scan_out[{segment.index}]":
                segment.errors.append(f"ends at {segment.end}")

        # unchained and unscanned flops, as the shift simulation counts them
        chains, problems, synchronizers = shift.check_level(netlist, checked)
        if level == "xtc_top":
            lanes = sum(instance.cell == "xtc_lane" for instance in netlist.module.instances)
            synchronizers += lanes * lane_synchronizers
        gates = clock_gates(netlist, lane_gates)
        folder = Path(arguments.out) / level
        folder.mkdir(parents=True, exist_ok=True)
        write_listing(folder / f"{level}.scan_chains.txt", level, segments, gates, synchronizers)

        print(f"{level}: {len(segments)} chains, {sum(segment.length() for segment in segments)} flops, "
              f"{synchronizers} reset synchronizer flops off the chains, "
              f"{gates[1]} of {gates[0]} clock gates tested by scan_en")
        print(f"  {'chain':<6} {'clock':<9} {'length':>7} {'lockups':>8}  result")
        for segment in segments:
            result = f"FAIL, {segment.errors[0]}" if segment.errors else "listed"
            failed |= bool(segment.errors)
            print(f"  {segment.index:<6} {segment.clock:<9} {segment.length():>7} {len(segment.lockups()):>8}  {result}")
        for problem in problems:
            print(f"  FAIL: {problem}")
        for name in gates[2]:
            print(f"  FAIL: clock gate {name} takes its test enable from elsewhere than scan_en")
        failed |= bool(problems) or bool(gates[2])

        if level == "xtc_lane":
            blocks["xtc_lane"] = segments
            checked["xtc_lane"] = chains
            lane_gates = gates
            lane_synchronizers = synchronizers

    print(f"{'FAIL' if failed else 'PASS'}  scan chains: listings in {arguments.out}/LEVEL/LEVEL.scan_chains.txt")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
