#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

VIA_NAME = re.compile(r"VIA45")
SUPPLIES = ("VDD", "VSS")


class Unreadable(Exception):
    pass


# MACRO SIZES
def block_sizes(lef_paths):
    sizes = {}
    blocks = set()
    for path in lef_paths:
        name = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO" and not words[-1] == ";":
                    name = words[1]
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1] == name:
                    name = None
    sizes = {name: size for name, size in sizes.items() if name in blocks}
    if not sizes:
        raise Unreadable("no BLOCK macro in the LEF files")
    return sizes


# MACROS AND SUPPLY VIAS OF THE DEF
# A via of a special net is a point followed by the via's name.
def read_def(path, sizes):
    text = open(path).read()
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units_match or "SPECIALNETS" not in text or "END SPECIALNETS" not in text:
        raise Unreadable(f"{path} has no units or no special nets")
    units = float(units_match.group(1))
    macros = {}
    component = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    for match in component.finditer(text):
        name, master = match.group(1), match.group(2)
        if master not in sizes:
            continue
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        macros[name.replace("\\", "")] = (master, (x, y, x + width, y + height))
    if not macros:
        raise Unreadable(f"{path} places no macro")
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    vias = {net: [] for net in SUPPLIES}
    net = None
    for line in special.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        if net not in vias:
            continue
        for point in re.finditer(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) (\S+)", line):
            if VIA_NAME.search(point.group(3)):
                vias[net].append((int(point.group(1)) / units, int(point.group(2)) / units))
    return macros, vias


def main():
    parser = argparse.ArgumentParser(description="M4 to M5 supply vias on each macro of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        sizes = block_sizes(args.lef)
        macros, vias = read_def(args.def_file, sizes)
    except (OSError, ValueError, Unreadable) as error:
        print(f"check_macro_vias: {error}")
        print("check_macro_vias: failed")
        return 1

    lines = [f"{'macro':44s} {'master':20s} {'VDD':>5s} {'VSS':>5s}"]
    faults = []

    # A macro whose LEF is missing would go unseen, so every LEF given must
    # be placed.
    placed = {master for master, _ in macros.values()}
    for master in sorted(set(sizes) - placed):
        faults.append(f"no instance of {master}, whose LEF was given")
    for name, (master, (x0, y0, x1, y1)) in sorted(macros.items()):
        counts = Counter()
        for net in SUPPLIES:
            counts[net] = sum(1 for x, y in vias[net] if x0 <= x <= x1 and y0 <= y <= y1)
            if counts[net] == 0:
                faults.append(f"{name} has no M4 to M5 via on {net}")
        lines.append(f"{name:44s} {master:20s} {counts['VDD']:5d} {counts['VSS']:5d}")
    if args.report:
        with open(args.report, "w") as channel:
            channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"check_macro_vias: {len(macros)} macros, {'failed' if faults else 'passed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
