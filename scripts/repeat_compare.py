#!/usr/bin/env python3
"""Compares two builds of one level stage by stage.

usage: scripts/repeat_compare.py FLOW_A FLOW_B LEVEL [--work DIR]

FLOW_A and FLOW_B are flow folders (build/flow or another XTC_FLOW_DIR). Each
stage's database is written out as DEF by openroad and compared by cell
placement, net connectivity and routed wires; netlists, SPEF and GDS are
compared as files, with the SPEF's *DATE line left out. The first stage whose outputs differ is named at the end. Exit status: 0
when every stage present in both builds compares equal, 1 when one differs, 2
when a comparison could not be made.
"""
import argparse
import hashlib
import os
import re
import subprocess
import sys

DUMP_TCL = "read_db $::env(DUMP_ODB)\nwrite_def $::env(DUMP_DEF)\n"


def stage_order(name):
    match = re.match(r"(\d+)_(\d+)?", name)
    major = int(match.group(1)) if match else 99
    minor = int(match.group(2)) if match and match.group(2) else 99
    return (major, minor, name)


def digest(data):
    return hashlib.sha256(data).hexdigest()


def spef_digest(path):
    with open(path, "rb") as file:
        lines = file.read().split(b"\n")
    return digest(b"\n".join(line for line in lines if not line.startswith(b"*DATE")))


def file_digest(path):
    if path.endswith(".spef"):
        return spef_digest(path)
    with open(path, "rb") as file:
        return digest(file.read())


def def_sections(path):
    """components {name: text}, connectivity {net: pins}, wires {net: text}"""
    with open(path) as file:
        text = file.read()
    sections = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path}: no {name} section")
        entries = {}
        for entry in match.group(1).split(";\n"):
            entry = " ".join(entry.split())
            if entry.startswith("- "):
                entries[entry.split()[1]] = entry
        sections[name] = entries
    connectivity, wires = {}, {}
    for net, entry in sections["NETS"].items():
        head, _, route = entry.partition(" + ROUTED")
        pins = re.findall(r"\( (\S+ \S+) \)", head)
        connectivity[net] = " ".join(sorted(pins))
        wires[net] = route
    return {"cells": sections["COMPONENTS"], "connectivity": connectivity, "wires": wires,
            "supply wires": sections["SPECIALNETS"], "pins": sections["PINS"]}


def count_differences(first, second):
    names = set(first) | set(second)
    differing = sorted(name for name in names if first.get(name) != second.get(name))
    return differing


def dump_def(odb, out):
    if os.path.exists(out) and os.path.getmtime(out) >= os.path.getmtime(odb):
        return
    env = dict(os.environ, DUMP_ODB=odb, DUMP_DEF=out)
    script = out + ".tcl"
    with open(script, "w") as file:
        file.write(DUMP_TCL)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                            env=env, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not os.path.exists(out):
        raise RuntimeError(f"openroad could not write {out}: {result.stdout[-400:]} {result.stderr[-400:]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow_a")
    parser.add_argument("flow_b")
    parser.add_argument("level")
    parser.add_argument("--work", default="build/repeat")
    args = parser.parse_args()

    results = [os.path.join(flow, args.level, "results", "asap7", args.level, "base")
               for flow in (args.flow_a, args.flow_b)]
    for folder in results:
        if not os.path.isdir(folder):
            print(f"FAIL  repeat compare: no results folder {folder}")
            return 2
    suffixes = (".odb", ".v", ".spef", ".gds", ".sdc")
    names = sorted((set(os.listdir(results[0])) & set(os.listdir(results[1]))),
                   key=stage_order)
    names = [name for name in names if name.endswith(suffixes)]
    if not names:
        print("FAIL  repeat compare: no stage outputs in both builds")
        return 2
    only = sorted(set(os.listdir(results[0])) ^ set(os.listdir(results[1])))
    os.makedirs(args.work, exist_ok=True)

    first_difference = None
    for name in names:
        paths = [os.path.join(folder, name) for folder in results]
        try:
            same = file_digest(paths[0]) == file_digest(paths[1])
        except (OSError, ValueError) as error:
            print(f"FAIL  {name}: {error}")
            return 2
        if same:
            print(f"same     {name}")
            continue
        detail = ""
        if name.endswith(".odb"):
            defs = [os.path.join(args.work, f"{args.level}.{side}.{name}.def") for side in "ab"]
            try:
                for odb, out in zip(paths, defs):
                    dump_def(odb, out)
                sections = [def_sections(path) for path in defs]
            except (RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
                print(f"FAIL  {name}: {error}")
                return 2
            counts = []
            for key in sections[0]:
                differing = count_differences(sections[0][key], sections[1][key])
                counts.append(f"{key} {len(differing)}/{len(set(sections[0][key]) | set(sections[1][key]))}")
                if differing and key == "cells":
                    example = differing[0]
                    counts.append(f"(first: {sections[0][key].get(example, '-')} | {sections[1][key].get(example, '-')})")
            detail = ", ".join(counts)
            if file_digest(defs[0]) == file_digest(defs[1]):
                print(f"same     {name} (database bytes differ, DEF identical)")
                continue
            if all(f" 0/" in part for part in counts if "/" in part):
                print(f"same     {name} (database and DEF bytes differ, DEF sections equal)")
                continue
        print(f"DIFFER   {name} {detail}")
        if first_difference is None:
            first_difference = name
    if only:
        print(f"note: present in one build only: {' '.join(only)}")
    if first_difference:
        print(f"first differing output: {first_difference}")
        return 1
    print("every stage output compares equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
