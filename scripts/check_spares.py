#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TIE_FANOUT = 16
SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
TIE = re.compile(r"^spare_tie_(\d+)_(\d+)$")
LINE = re.compile(r"^spare\s+(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)\s+cluster\s+(\d+)\s+near\s+(yes|no)$")
ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}


def read_pins(platform):
    pins = {}
    lef_dir = Path(platform) / "lef"
    for vt in ("R", "L", "SL"):
        name = pin = None
        for line in (lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef").read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                pins[name] = {}
            elif name and words[0] == "PIN":
                pin = words[1]
                pins[name][pin] = ["INPUT", "SIGNAL"]
            elif name and pin and words[0] == "DIRECTION":
                pins[name][pin][0] = words[1]
            elif name and pin and words[0] == "USE":
                pins[name][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return pins


def read_report(path):
    spares = {}
    header = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "spare":
            match = LINE.match(line.strip())
            if not match:
                raise SystemExit(f"check_spares: {path}:{number}: unparsed spare line: {line}")
            name, master, x, y, orient, cluster, near = match.groups()
            spares[name] = {"master": master, "x": float(x), "y": float(y), "orient": orient,
                            "cluster": int(cluster), "near": near == "yes"}
        elif words[0] in ("spare_gates", "ties"):
            header[words[0]] = int(words[1])
    for key in ("spare_gates", "ties"):
        if key not in header:
            raise SystemExit(f"check_spares: {path} has no {key} line")
    return spares, header


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_spares: no {section} section in the DEF")
    for statement in match.group(1).split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise SystemExit(f"check_spares: {path} has no units")
    components = {}
    for words in statements(text, "COMPONENTS"):
        name = words[1].replace("\\", "")
        place = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (word, int(words[i + 2]), int(words[i + 3]), words[i + 5])
        components[name] = {"master": words[2], "place": place}
    nets = {}
    pin_net = {}
    for words in statements(text, "NETS"):
        name = words[1].replace("\\", "")
        members = []
        i = 2
        while i + 3 < len(words) and words[i] == "(":
            members.append((words[i + 1].replace("\\", ""), words[i + 2]))
            i += 4
        nets[name] = members
        for member in members:
            pin_net[member] = name
    return int(units.group(1)), components, nets, pin_net


def main():
    parser = argparse.ArgumentParser(description="Holds the spare cells of the final layout to the placement report.")
    parser.add_argument("--report", required=True, help="spare report of the place stage")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    for path in (args.report, args.def_file):
        if not Path(path).is_file():
            print(f"check_spares: {path} is missing")
            return 1
    pins = read_pins(args.platform)
    spares, header = read_report(args.report)
    units, components, nets, pin_net = read_def(args.def_file)
    faults = []

    gates = [name for name in spares if SPARE.match(name)]
    ties = [name for name in spares if TIE.match(name)]
    if not gates or len(gates) != header["spare_gates"] or len(ties) != header["ties"]:
        faults.append(f"report lists {len(gates)} gates and {len(ties)} ties, its header "
                      f"{header['spare_gates']} and {header['ties']}")
    if len(gates) + len(ties) != len(spares):
        faults.append("report names spares outside spare_<cluster>_<index> and spare_tie_<cluster>_<index>")

    # Placement and master
    in_def = {name for name in components if SPARE.match(name) or TIE.match(name)}
    for name in sorted(in_def - set(spares)):
        faults.append(f"{name} is in the DEF but not in the report")
    for name, spare in sorted(spares.items()):
        component = components.get(name)
        if component is None:
            faults.append(f"{name} is missing from the DEF")
            continue
        if component["master"] != spare["master"]:
            faults.append(f"{name} is {component['master']}, was {spare['master']}")
        want = ("FIXED", round(spare["x"] * units), round(spare["y"] * units), ORIENT.get(spare["orient"], spare["orient"]))
        if component["place"] != want:
            faults.append(f"{name} is at {component['place']}, was {want}")

    # Connections
    by_cluster = defaultdict(set)
    for name, spare in spares.items():
        by_cluster[spare["cluster"]].add(name)
    tie_loads = defaultdict(int)
    for name, spare in sorted(spares.items()):
        master = components.get(name, {}).get("master", spare["master"])
        if master not in pins:
            faults.append(f"{name}: no LEF pins for {master}")
            continue
        for pin, (direction, use) in sorted(pins[master].items()):
            if use in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if direction == "OUTPUT" and name in gates:
                if net is not None:
                    faults.append(f"{name}/{pin} is on net {net}, outputs must be open")
                continue
            if direction == "OUTPUT":
                if net is None:
                    faults.append(f"{name}/{pin} drives no net")
                continue
            if net is None:
                faults.append(f"{name}/{pin} is on no net")
                continue
            drivers = [(inst, term) for inst, term in nets[net]
                       if inst in spares and TIE.match(inst) and pins.get(components.get(inst, {}).get("master"), {})
                       .get(term, ["INPUT"])[0] == "OUTPUT"]
            others = [member for member in nets[net] if member[0] not in by_cluster[spare["cluster"]]]
            if len(drivers) != 1 or others:
                faults.append(f"{name}/{pin} is on {net}, which is not a tie net of cluster {spare['cluster']}")
            else:
                tie_loads[drivers[0][0]] += 1
    for tie in ties:
        if tie_loads[tie] == 0:
            faults.append(f"{tie} drives no spare input")
        elif tie_loads[tie] > TIE_FANOUT:
            faults.append(f"{tie} drives {tie_loads[tie]} inputs, over {TIE_FANOUT}")

    near = sum(1 for name in gates if spares[name]["near"])
    print(f"spares {len(gates)} gates in {len(by_cluster)} clusters ({near} near the register block), {len(ties)} ties, "
          f"{sum(tie_loads.values())} tied inputs")
    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if len(faults) > 40:
        print(f"FAULT ... {len(faults) - 40} more")
    print(f"check_spares: {'failed' if faults else 'passed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
