#!/usr/bin/env python3
"""Prints the release notes' checksum table from a hand-off's checksums.txt."""
import argparse
import os
import sys

LARGE = (".gds", ".v", ".spef")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", nargs="?", default="build/handoff")
    args = parser.parse_args()
    path = os.path.join(args.handoff, "checksums.txt")
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  release checksums: {error}")
    rows = []
    for line in lines:
        parts = line.split()
        if len(parts) != 2 or len(parts[0]) != 64:
            sys.exit(f"FAIL  release checksums: cannot parse '{line}' in {path}")
        digest, name = parts
        if name.endswith(LARGE):
            size = os.path.getsize(os.path.join(args.handoff, name))
            rows.append((name, size, digest))
    if not rows:
        sys.exit(f"FAIL  release checksums: no GDS, netlist or SPEF in {path}")
    width = max(len(name) for name, _, _ in rows)
    rule = f"{'=' * width}  {'=' * 12}  {'=' * 64}"
    print(rule)
    print(f"{'file':<{width}}  {'bytes':>12}  sha256")
    print(rule)
    for name, size, digest in sorted(rows):
        print(f"{name:<{width}}  {size:>12}  {digest}")
    print(rule)


if __name__ == "__main__":
    main()
