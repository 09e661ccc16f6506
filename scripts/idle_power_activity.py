#!/usr/bin/env python3
"""usage: idle_power_activity.py SAIF FROM_NS TO_NS SCOPE=FILE [SCOPE=FILE ...]

Writes the nets directly inside each dotted SCOPE to its FILE: name, transitions a second, and the
fraction of the window at one.
"""

import re
import sys

NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)")
UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def fail(text):
    print(f"error: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) < 5:
        fail(__doc__.strip().splitlines()[0])
    path = sys.argv[1]
    length_ps = (float(sys.argv[3]) - float(sys.argv[2])) * 1e3
    if length_ps <= 0:
        fail(f"the window {sys.argv[2]} to {sys.argv[3]} ns is empty")
    outputs = dict(argument.split("=", 1) for argument in sys.argv[4:])
    files = {scope: open(name, "w") for scope, name in outputs.items()}
    written = dict.fromkeys(outputs, 0)

    step_ps = None
    duration_ps = None
    blocks = []
    instances = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                value = text.split()[1].rstrip(")")
                number = value.rstrip("munpfs")
                step_ps = float(number or 1) * UNITS[value[len(number):]]
            elif text.startswith("(DURATION"):
                duration_ps = float(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                blocks.append("instance")
                instances.append(text.split()[1].replace("\\", ""))
            elif text == "(NET":
                blocks.append("net")
            elif text == ")":
                if blocks and blocks.pop() == "instance":
                    instances.pop()
            elif blocks and blocks[-1] == "net":
                found = NET.match(text)
                scope = ".".join(instances)
                if found and scope in files:
                    name = found[1].replace("\\", "")
                    high_ps = float(found[3]) * step_ps
                    rate = float(found[4]) / length_ps * 1e12
                    duty = min(1.0, high_ps / length_ps)
                    files[scope].write(f"{name} {rate:.6g} {duty:.6g}\n")
                    written[scope] += 1

    if step_ps is None or duration_ps is None:
        fail(f"{path} has no TIMESCALE or DURATION")
    # Verilator's T0 also counts the time before the dump began, so the duty comes from T1 alone,
    # and the dump must end with the window
    to_ps = float(sys.argv[3]) * 1e3
    if abs(duration_ps * step_ps - to_ps) > 1.0:
        fail(f"{path} ends at {duration_ps * step_ps / 1e3:g} ns, not at the window's end, {to_ps / 1e3:g} ns")
    for scope, stream in files.items():
        stream.close()
        if written[scope] == 0:
            fail(f"{path} has no net inside {scope}")
        print(f"{scope}: {written[scope]} nets")


if __name__ == "__main__":
    main()
