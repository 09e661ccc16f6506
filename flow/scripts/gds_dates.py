#!/usr/bin/env python3
"""Zeroes the dates in a GDS's BGNLIB and BGNSTR records, in place.

The stream writer stamps the time of each run into the library and every
structure, so two builds of one database gave GDS files of different
checksums. Zero dates are what KLayout writes with its timestamps turned off.
"""
import struct
import sys


def main():
    for path in sys.argv[1:]:
        with open(path, "rb") as file:
            data = bytearray(file.read())
        offset = 0
        stamps = 0
        while offset + 4 <= len(data):
            length, kind = struct.unpack(">HH", data[offset:offset + 4])
            if length < 4:
                break
            if kind in (0x0102, 0x0502):
                data[offset + 4:offset + length] = bytes(length - 4)
                stamps += 1
            if kind == 0x0400:
                offset += length
                break
            offset += length
        if stamps == 0 or any(data[offset:]):
            sys.exit(f"gds dates: {path} does not read as a GDS library ({stamps} dated records, end at byte {offset} of {len(data)})")
        with open(path, "wb") as file:
            file.write(data)
        print(f"gds dates: {stamps} records zeroed in {path}")


if __name__ == "__main__":
    main()
