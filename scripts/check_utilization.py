#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# LIMITS
START_TARGET = 0.56
START_TOLERANCE = 0.01               # absolute, cells with scan flops and macros over the core
FINAL_LIMIT = 0.65                   # function cells, taps and macros over the core
FILLER = re.compile(r"^FILLER")
DECAP = re.compile(r"^DECAP")
TAP = re.compile(r"^TAPCELL")
SPARE = re.compile(r"^spare_(tie_)?\d+_\d+$")


# The level's memories come as LEF files of their own (--lef).
def read_sizes(platform, memory_lefs):
    sizes = {}
    blocks = set()
    lef_dir = Path(platform) / "lef"
    files = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    files += [Path(path) for path in memory_lefs]
    for path in files:
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and words[-1] != ";":
                name = words[1]
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(name)
            elif name and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, blocks


# Outline, rows and components only; the nets are not read.
def read_def(path):
    units = None
    die = None
    rows = []
    components = []
    in_components = False
    statement = ""
    with open(path) as channel:
        for line in channel:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("ROW "):
                words = line.split()
                count_x, count_y = int(words[7]), int(words[9])
                step_x = float(words[11])
                rows.append((float(words[3]), float(words[4]), count_x * step_x, count_y))
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if ";" in line:
                    words = statement.split()
                    if words and words[0] == "-":
                        components.append((words[1].replace("\\", ""), words[2]))
                    statement = ""
    if units is None or die is None or not rows:
        raise ValueError(f"{path} has no units, outline or rows")
    return {"units": units, "die": tuple(v / units for v in die), "rows": rows, "components": components}


# The core sits the same margin inside the die on every side, and the rows
# start at its south-west corner. Rows may stop short of its other edges
# where a macro stands flush with them (the one-lane derivative's kernel
# pair on the east edge), so those edges come from the die.
def core_of(design):
    units = design["units"]
    heights = sorted({y for _, y, _, _ in design["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    x0 = min(x for x, _, _, _ in design["rows"])
    y0 = min(y for _, y, _, _ in design["rows"])
    x1 = max(x + width for x, _, width, _ in design["rows"])
    y1 = max(y + row_height * count for _, y, _, count in design["rows"])
    die = [v * units for v in design["die"]]
    core = (x0, y0, die[2] - (x0 - die[0]), die[3] - (y0 - die[1]))
    if x1 > core[2] + 0.5 or y1 > core[3] + 0.5:
        raise ValueError(f"rows reach past the core ({x1 / units:.3f}, {y1 / units:.3f} um)")
    return tuple(round(v / units, 4) for v in core)


# Spare gates and their ties are told by name, decap and fillers by master.
def areas(design, sizes, blocks):
    found = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "spares": 0.0, "decap": 0.0}
    unknown = set()
    for name, master in design["components"]:
        if master not in sizes:
            unknown.add(master)
        elif master in blocks:
            found["macros"] += sizes[master]
        elif TAP.match(master):
            found["taps"] += sizes[master]
        elif DECAP.match(master):
            found["decap"] += sizes[master]
        elif FILLER.match(master):
            continue
        elif SPARE.match(name):
            found["spares"] += sizes[master]
        else:
            found["cells"] += sizes[master]
    return found, unknown


def main():
    parser = argparse.ArgumentParser(description="Starting and final utilization against the outline.")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--final", help="final DEF; without it the start alone is checked")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of one of the level's memories")
    args = parser.parse_args()

    try:
        sizes, blocks = read_sizes(args.platform, args.lef)
        floorplan = read_def(args.floorplan)
        final = read_def(args.final) if args.final else None
    except (OSError, ValueError) as error:
        print(f"check_utilization: {error}")
        print("check_utilization: failed")
        return 1
    faults = []

    core = core_of(floorplan)
    if final and (core != core_of(final) or floorplan["die"] != final["die"]):
        faults.append(f"outline changed: core {core} to {core_of(final)}, die {floorplan['die']} to {final['die']}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    start_areas, unknown = areas(floorplan, sizes, blocks)
    cells, macros = start_areas["cells"], start_areas["macros"]
    start = (cells + macros) / core_area
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2")
    print(f"starting: cells {cells:.1f} um2, macros {macros:.1f} um2, utilization {100 * start:.2f}%")
    if abs(start - START_TARGET) > START_TOLERANCE:
        faults.append(f"starting utilization {100 * start:.2f}% is not {100 * START_TARGET:.0f}% "
                      f"+- {100 * START_TOLERANCE:.0f}")

    if final:
        final_areas, final_unknown = areas(final, sizes, blocks)
        unknown |= final_unknown
        final_cells = final_areas["cells"]
        end = (final_cells + final_areas["taps"] + final_areas["macros"]) / core_area
        total = end + (final_areas["spares"] + final_areas["decap"]) / core_area
        print(f"final: cells {final_cells:.1f} um2, taps {final_areas['taps']:.1f} um2, "
              f"macros {final_areas['macros']:.1f} um2, utilization {100 * end:.2f}% (at most {100 * FINAL_LIMIT:.0f}%)")
        print(f"final with spares {final_areas['spares']:.1f} um2 and decap {final_areas['decap']:.1f} um2: "
              f"utilization {100 * total:.2f}%")
        print(f"cell area grew {100 * (final_cells / cells - 1):.1f}% from the floorplan")
        if end > FINAL_LIMIT:
            faults.append(f"final utilization {100 * end:.2f}% is over {100 * FINAL_LIMIT:.0f}%")
    if unknown:
        faults.append(f"masters without a LEF size: {' '.join(sorted(unknown)[:5])}")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"check_utilization: {'failed' if faults else 'passed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
