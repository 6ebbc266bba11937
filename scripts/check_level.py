#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# MEMORIES
# The design file names one master of each family, as the flow takes them.
# The wide kernel store (RMSC_KERNEL_WIDE) holds a lane's words in one macro.
ROLES = (("kernel store", "fakeram*"), ("line buffer", "fakeregfile*"))
WIDE_DEFINE = "RMSC_KERNEL_WIDE"
KERNEL_STORE_PATHS = {"wide": ["u_sram.u_mem"], "narrow": ["u_sram_a.u_mem", "u_sram_b.u_mem"]}
LANE_PREFIXES = {0: "u_ks0.", 1: "g_lane1.u_ks1."}
LINE_BUFFER_PATHS = [f"u_lb.g_buffer[{index}].u_mem.u_mem" for index in range(4)]
SECOND_LANE = "g_lane1"
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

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


def memory_roles(design, design_path):
    masters = [macro["name"] for macro in design.get("macros", [])]
    roles = {}
    for role, family in ROLES:
        found = fnmatch.filter(masters, family)
        if len(found) != 1:
            raise SystemExit(f"check_level: {design_path} names {len(found)} memories of the family {family} "
                             f"({', '.join(masters) or 'none'}), the block has one")
        roles[role] = found[0]
    unknown = sorted(set(masters) - set(roles.values()))
    if unknown:
        raise SystemExit(f"check_level: {design_path} names the memories {', '.join(unknown)} of no known family")
    return roles


def kernel_width(design):
    names = [define.partition("=")[0] for define in design.get("defines", [])]
    return "wide" if WIDE_DEFINE in names else "narrow"


def main():
    parser = argparse.ArgumentParser(description="Checks the macros of a level's netlist against its design file.")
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
    roles = memory_roles(design, args.design)
    width = kernel_width(design)
    store_paths = [LANE_PREFIXES[lane] + path for lane in range(lanes) for path in KERNEL_STORE_PATHS[width]]
    expected = {roles["kernel store"]: len(store_paths), roles["line buffer"]: len(LINE_BUFFER_PATHS)}
    expected_paths = {path: roles["kernel store"] for path in store_paths}
    expected_paths.update({path: roles["line buffer"] for path in LINE_BUFFER_PATHS})

    # NETLIST
    top = design.get("top", "rmsc")
    modules = read_modules(args.netlist.read_text())
    if top not in modules:
        print(f"check_level: no module {top} in {args.netlist}")
        return 1
    leaves = leaf_instances(modules, top, expected)
    macros = [(master, path) for master, path in leaves if not CELL.search(master)]
    found = Counter(master for master, _ in macros)
    master_at = {path: master for master, path in macros}
    second_lane = [path for _, path in leaves if path.split(".")[0] == SECOND_LANE]

    # RESULTS
    failures = []
    print(f"level check of {args.netlist}: lane count {lanes} from {source}, {width} kernel store, "
          f"{len(leaves)} cells")
    print(f"{'master':<20} {'role':<13} {'expected':>8} {'found':>6}")
    role_of = {master: role for role, master in roles.items()}
    for master in sorted(set(expected) | set(found)):
        print(f"{master:<20} {role_of.get(master, 'not listed'):<13} {expected.get(master, 0):>8} "
              f"{found[master]:>6}")
        if found[master] != expected.get(master, 0):
            failures.append(f"{found[master]} {master}, expected {expected.get(master, 0)}")
    for path, master in expected_paths.items():
        if master_at.get(path) != master:
            failures.append(f"no {master} at {path}" + (f" ({master_at[path]})" if path in master_at else ""))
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
