#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KERNEL_MACRO = "fakeram_256x128"
LINE_BUFFER_MACRO = "fakeregfile_128x64"
KERNEL_MACROS_PER_LANE = 2
LINE_BUFFERS = 4
KERNEL_STORE_MACROS = {
    0: ["u_ks0.u_sram_a.u_mem", "u_ks0.u_sram_b.u_mem"],
    1: ["g_lane1.u_ks1.u_sram_a.u_mem", "g_lane1.u_ks1.u_sram_b.u_mem"],
}
SECOND_LANE = "g_lane1"

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam", "defparam", "specify", "endspecify", "initial", "always", "tri"}
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;#]", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def lane_count(design, design_path):
    for define in design.get("defines", []):
        name, _, value = define.partition("=")
        if name == "RMSC_LANES":
            return int(value), f"RMSC_LANES={value} in {design_path}"

    # Without the define the RTL's own default holds
    for source in design.get("files", []):
        path = ROOT / source
        if not path.is_file():
            raise SystemExit(f"check_level: {source} of {design_path} is missing")
        match = re.search(r"^\s*`define\s+RMSC_LANES\s+(\d+)", path.read_text(), re.M)
        if match:
            return int(match.group(1)), f"the default RMSC_LANES {match.group(1)} of {source}"
    raise SystemExit(f"check_level: {design_path} gives no RMSC_LANES and no RTL file defines its default")


def read_modules(text):
    modules = {}
    starts = [(match.start(), match.group(1).lstrip("\\")) for match in MODULE.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        body = body[body.find(";") + 1:]
        modules[name] = [(master, instance.lstrip("\\").replace("/", "."))
                         for master, instance in INSTANCE.findall(body) if master not in KEYWORDS]
    return modules


def leaf_instances(modules, top, macros):
    leaves = []
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for master, instance in modules[module]:
            path = f"{prefix}{instance}"
            if master in modules and master not in macros:
                pending.append((master, f"{path}."))
            else:
                leaves.append((master, path))
    return leaves


def main():
    parser = argparse.ArgumentParser(description="Checks the macros of a level's netlist against its lane count.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--design", type=Path, required=True, help="the level's design file")
    args = parser.parse_args()

    for needed in (args.netlist, args.design):
        if not needed.is_file():
            print(f"check_level: {needed} is missing")
            return 1
    design = json.loads(args.design.read_text())
    lanes, source = lane_count(design, args.design)
    if lanes not in (1, 2):
        print(f"check_level: {lanes} lanes from {source}, the block has one or two")
        return 1

    # EXPECTED MACROS
    expected = {KERNEL_MACRO: KERNEL_MACROS_PER_LANE * lanes, LINE_BUFFER_MACRO: LINE_BUFFERS}
    macros = [macro["name"] for macro in design.get("macros", [])]
    unknown = sorted(set(macros) - set(expected))
    if not macros or unknown:
        print(f"check_level: {args.design} lists the macros {', '.join(macros) or 'none'}, "
              f"and the check knows {', '.join(sorted(expected))}")
        return 1
    stores = [name for lane in range(lanes) for name in KERNEL_STORE_MACROS[lane]]

    # NETLIST
    top = design.get("top", "rmsc")
    modules = read_modules(args.netlist.read_text())
    if top not in modules:
        print(f"check_level: no module {top} in {args.netlist}")
        return 1
    leaves = leaf_instances(modules, top, expected)
    found = Counter(master for master, _ in leaves if master in expected)
    paths = {path for master, path in leaves if master == KERNEL_MACRO}
    second_lane = [path for _, path in leaves if path.split(".")[0] == SECOND_LANE]

    # RESULTS
    failures = []
    print(f"level check of {args.netlist}: lane count {lanes} from {source}, {len(leaves)} cells")
    print(f"{'master':<20} {'expected':>8} {'found':>6}")
    for master in sorted(expected):
        print(f"{master:<20} {expected[master]:>8} {found[master]:>6}")
        if found[master] != expected[master]:
            failures.append(f"{found[master]} {master}, expected {expected[master]}")
    for name in stores:
        if name not in paths:
            failures.append(f"no kernel store macro {name}")
    print(f"{SECOND_LANE} instances: {len(second_lane)}")
    if lanes == 1 and second_lane:
        failures.append(f"{len(second_lane)} {SECOND_LANE} instances in a one-lane netlist, first {second_lane[0]}")
    if lanes == 2 and not second_lane:
        failures.append(f"no {SECOND_LANE} instance in a two-lane netlist")

    for failure in failures:
        print(f"LEVEL CHECK FAIL {failure}")
    if failures:
        return 1
    print(f"LEVEL CHECK PASS {sum(found.values())} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
