#!/usr/bin/env python3
"""Via definitions that two levels share by name must be equal.

The GDS merge keeps one cell for each via name, so a partition's via and a
top via of the same name but other pads would take one geometry in both.
"""
import re
import sys


def read_vias(path):
    vias = {}
    text = open(path).read()
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section is None:
        return vias
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name, definition = entry[2:].split(" ", 1)
        vias[name] = definition
    return vias


def main(paths):
    levels = {}
    for path in paths:
        levels[path] = read_vias(path)
        print(f"{path}: {len(levels[path])} via definitions")
        if not levels[path]:
            print(f"VIA NAMES FAIL: no VIAS section in {path}")
            return 1

    faults = 0
    names = sorted(set().union(*levels.values()))
    for name in names:
        definitions = {path: vias[name] for path, vias in levels.items() if name in vias}
        if len(set(definitions.values())) > 1:
            faults += 1
            print(f"FAIL {name} differs between " + " and ".join(definitions))
    shared = sum(1 for name in names if sum(name in vias for vias in levels.values()) > 1)
    if faults:
        print(f"VIA NAMES FAIL: {faults} of {shared} shared names differ")
        return 1
    print(f"VIA NAMES PASS: {shared} shared names, all equal")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        print("VIA NAMES FAIL: give two DEF files or more")
        sys.exit(1)
    sys.exit(main(sys.argv[1:]))
