#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# INTERFACE
# Edge of every port, from the pin table of the Rysy-RMSC specification (Pins).
PIN_EDGES = [
    ("in_*", "W"), ("out_*", "E"),
    ("s_axi_*", "N"), ("aclk", "N"), ("aresetn", "N"), ("irq", "N"),
    ("clk", "S"), ("rst_n", "S"), ("scan_*", "S"),
]
SETTING_EDGES = {"pins_west": "W", "pins_east": "E", "pins_north": "N", "pins_south": "S"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}
TOLERANCE = 0.0005                   # um, half a database unit


def glob_regex(pattern):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + r"\Z")


def expected_edge(port):
    edges = {edge for pattern, edge in PIN_EDGES if glob_regex(pattern).match(port)}
    return edges.pop() if len(edges) == 1 else None


# LEF
# Only the macro's outline and pins are read. A pin shape other than a
# rectangle is kept as unread, so that the check cannot pass over it.
def read_lef(path, design):
    macro = None
    pin = None
    layer = None
    inside = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ;").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            inside = words[1] == design
            if inside:
                macro = {"class": None, "origin": (0.0, 0.0), "size": None, "pins": {}, "unread": []}
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == design:
            inside = False
        elif pin is None:
            if words[0] == "CLASS":
                macro["class"] = words[1]
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                name = words[1]
                layer = None
            elif words[0] == "OBS":
                pin = "OBS"
        elif pin == "OBS":
            if words[0] == "END":
                pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            pin = None
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = [float(value) for value in words[1:5]]
            pin["shapes"].append((layer, min(box[0], box[2]), min(box[1], box[3]),
                                  max(box[0], box[2]), max(box[1], box[3])))
        elif words[0] in ("POLYGON", "VIA", "PATH"):
            macro["unread"].append(f"line {number}: {words[0]} in pin {name}")
    return macro


# DEF AND NETLIST
def read_die(path):
    units = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) != 2:
                    sys.exit(f"check_lef: DIEAREA of {path} is not a rectangle in known units")
                (x0, y0), (x1, y1) = points
                return (x0 / units, y0 / units, x1 / units, y1 / units)
            elif line.startswith("COMPONENTS"):
                break
    sys.exit(f"check_lef: no DIEAREA in {path}")


def read_ports(path, design):
    text = Path(path).read_text()
    match = re.search(rf"\bmodule\s+{re.escape(design)}\s*\((.*?)\);(.*?)(^\s*wire\b|^\s*endmodule\b)", text, re.S | re.M)
    if not match:
        sys.exit(f"check_lef: no module {design} in {path}")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                                 match.group(2), re.M):
        if high:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    return ports


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# CHECKS
def check_outline(checker, macro, die):
    width, height = die[2] - die[0], die[3] - die[1]
    checker.check("class BLOCK", macro["class"] == "BLOCK", str(macro["class"]))
    size = macro["size"]
    checker.check("size is the die", size is not None and abs(size[0] - width) <= TOLERANCE
                  and abs(size[1] - height) <= TOLERANCE,
                  f"SIZE {size}, DIEAREA {width:.3f} x {height:.3f} um")
    origin = macro["origin"]
    checker.check("origin at the die's corner", abs(origin[0] + die[0]) <= TOLERANCE and
                  abs(origin[1] + die[1]) <= TOLERANCE, f"ORIGIN {origin}")


def touches(shape, edge, width, height):
    _, x0, y0, x1, y1 = shape
    return {"W": abs(x0) <= TOLERANCE, "E": abs(x1 - width) <= TOLERANCE,
            "S": abs(y0) <= TOLERANCE, "N": abs(y1 - height) <= TOLERANCE}[edge]


def check_signal_pins(checker, macro, ports, settings):
    width, height = macro["size"] or (0.0, 0.0)
    pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    checker.check("every port of the netlist is a pin", not missing,
                  f"{len(ports)} ports" if not missing else f"{len(missing)} missing: {' '.join(missing[:8])}")
    checker.check("every signal pin is a port of the netlist", not extra,
                  f"{len(extra)} extra: {' '.join(extra[:8])}" if extra else "")
    wrong_direction = [f"{name} {pin['direction']} for {ports[name]}" for name, pin in pins.items()
                       if name in ports and pin["direction"] != ports[name]]
    checker.check("pin directions as in the netlist", not wrong_direction, "; ".join(wrong_direction[:5]))
    checker.check("every pin shape read", not macro["unread"], "; ".join(macro["unread"][:5]))

    layers = {"W": settings.get("pin_layer_horizontal"), "E": settings.get("pin_layer_horizontal"),
              "N": settings.get("pin_layer_vertical"), "S": settings.get("pin_layer_vertical")}
    unknown = []
    off_edge = []
    off_layer = []
    counts = {"W": 0, "E": 0, "N": 0, "S": 0}
    for name, pin in sorted(pins.items()):
        edge = expected_edge(name)
        if edge is None:
            unknown.append(name)
            continue
        counts[edge] += 1
        if not pin["shapes"]:
            off_edge.append(f"{name} has no shape")
        for shape in pin["shapes"]:
            if not touches(shape, edge, width, height):
                off_edge.append(f"{name} {shape[0]} ({shape[1]:.3f} {shape[2]:.3f} {shape[3]:.3f} {shape[4]:.3f}) "
                                f"not on the {edge} edge")
            if shape[0] != layers[edge]:
                off_layer.append(f"{name} on {shape[0]}, {edge} pins on {layers[edge]}")
    checker.check("every pin has an edge in the interface", not unknown, " ".join(unknown[:8]))
    checker.check("pins on the interface's edges", not off_edge,
                  f"W {counts['W']}, E {counts['E']}, N {counts['N']}, S {counts['S']}"
                  + ("; " + "; ".join(off_edge[:5]) if off_edge else ""))
    checker.check("pin layers of the settings", not off_layer and None not in layers.values(),
                  "; ".join(off_layer[:5]) or f"W and E on {layers['W']}, N and S on {layers['N']}")

    # The settings place pins by these lists; they must agree with the interface.
    disagree = []
    for setting, edge in SETTING_EDGES.items():
        patterns = settings.get(setting, "").split()
        if not patterns:
            disagree.append(f"{setting} is not set")
        for pattern in patterns:
            matched = [name for name in ports if glob_regex(pattern).match(name)]
            if not matched:
                disagree.append(f"{setting} pattern {pattern} matches no port")
            disagree += [f"{name} in {setting}, interface edge {expected_edge(name)}" for name in matched
                         if expected_edge(name) != edge]
    checker.check("pin lists of the settings agree with the interface", not disagree, "; ".join(disagree[:5]))


def check_supply_pins(checker, macro):
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    checker.check("supply pins VDD and VSS", {n: p["use"] for n, p in supplies.items()} == SUPPLIES,
                  " ".join(f"{n} {p['use']}" for n, p in sorted(supplies.items())))
    for name in sorted(supplies):
        layers = {shape[0] for shape in supplies[name]["shapes"]}
        checker.check(f"{name} on M8 and M9 only", layers == SUPPLY_LAYERS,
                      f"{len(supplies[name]['shapes'])} shapes on {' '.join(sorted(layers))}")


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off abstract to the layout and the interface.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--netlist", required=True, help="the hand-off netlist")
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--design", default="rmsc")
    args = parser.parse_args()

    macro = read_lef(args.lef, args.design)
    if macro is None:
        print(f"FAIL macro {args.design} in {args.lef}")
        return 1
    die = read_die(args.def_file)
    ports = read_ports(args.netlist, args.design)
    if not ports:
        print(f"FAIL ports of {args.design} in {args.netlist}")
        return 1
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))

    checker = Checker()
    check_outline(checker, macro, die)
    check_signal_pins(checker, macro, ports, settings)
    check_supply_pins(checker, macro)
    print(f"check_lef: {checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
