#!/usr/bin/env python3

import pathlib
import re
import sys

rtl = pathlib.Path(sys.argv[1])
top = sys.argv[2]
blackboxes = set(sys.argv[3:])

sources = {path.stem: path for path in rtl.glob("*.sv")}
texts = {name: re.sub(r"//.*", "", path.read_text()) for name, path in sources.items()}

found = []
pending = [top]
while pending:
    name = pending.pop()
    if name in found or name in blackboxes or name not in sources:
        continue
    found.append(name)
    for other in sources:
        if other != name and re.search(rf"^\s*{other}\b\s*(#|\w)", texts[name], re.M):
            pending.append(other)

print(" ".join(str(sources[name]) for name in sorted(found)))
