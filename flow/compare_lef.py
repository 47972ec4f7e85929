#!/usr/bin/env python3
"""Compare the footprint and pins of two abstracts of one macro.

    compare_lef.py REFERENCE.lef NEW.lef

Prints the outline of each and every pin whose direction, layer or shapes
differ, and exits 1 if any does, or if a file holds no macro or no pin.
"""
import re
import sys


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_lef: {error}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"compare_lef: {path} has no macro size")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = sorted(re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                   body))
        pins[match.group(1)] = (direction.group(1) if direction else "", tuple(shapes))
    if not pins:
        sys.exit(f"compare_lef: {path} has no pin")
    return size.groups(), pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py REFERENCE.lef NEW.lef")
    (old_size, old_pins), (new_size, new_pins) = read(sys.argv[1]), read(sys.argv[2])
    faults = 0
    print(f"outline {old_size[0]} x {old_size[1]} um, new {new_size[0]} x {new_size[1]} um")
    if old_size != new_size:
        faults += 1
    for name in sorted(set(old_pins) | set(new_pins)):
        if old_pins.get(name) != new_pins.get(name):
            faults += 1
            print(f"pin {name}: {old_pins.get(name, 'missing')} -> {new_pins.get(name, 'missing')}")
    print(f"{len(old_pins)} pins, new {len(new_pins)}; {faults} differences")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
