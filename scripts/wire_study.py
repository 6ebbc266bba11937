#!/usr/bin/env python3
"""Pairs the flow's wire estimates with its extraction (make wire-study).

Reads the tables that scripts/wire_study.tcl wrote for one level:
tree.*, route.* and extracted.* from the route stage's database, and
signoff_ss.*, signoff_ff.* from the final layout on a sign-off run's
parasitics. Prints, by clock and tree level, the mean clock arrival of each
source at SS and FF and each estimate's error against the extraction (mean
and worst); the launch-to-capture clock difference on the crossings between
clk and aclk; wire resistance and capacitance by net class and layer; and
the worst slack by class. With --bar it fails where an estimate misses the
bars of the wire figures: clk and aclk arrivals at the sinks within 3 ps of
the extraction at SS and FF (mean and worst at each tree level), and the
launch-to-capture difference on the crossings within 2 ps (worst).
A missing or unparsed table stops it.
"""
import argparse
import collections
import hashlib
import math
import os
import re
import sys

SINK_BAR = 3.0
CROSSING_BAR = 2.0
ESTIMATES = ("tree", "route")
SOURCES = ("tree", "route", "extracted")


def fail(message):
    print("wire_study: " + message, file=sys.stderr)
    sys.exit(1)


def read_tsv(path):
    if not os.path.exists(path):
        fail(path + " is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        fail(path + " is empty")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(header)))
        rows.append(dict(zip(header, fields)))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail("%s: '%s' is no number" % (where, text))


def read_pins(path):
    pins = {}
    for row in read_tsv(path):
        entry = dict(row)
        entry["level"] = int(row["level"])
        for corner in ("ss", "ff"):
            entry[corner] = number(row[corner], path) if row[corner] != "" else None
        # The database escapes brackets in names, the timer does not
        pins[row["pin"].replace("\\", "")] = entry
    if not any(p["clock"] == "clk" for p in pins.values()) or \
       not any(p["clock"] == "aclk" for p in pins.values()):
        fail(path + " lacks the clk or the aclk tree")
    return pins


def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:8]


# SPEF: total capacitance (fF) and summed resistance (ohm) of each net
def read_spef(path):
    if not os.path.exists(path):
        fail(path + " is missing")
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"FF": 1.0, "PF": 1000.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET") \
                    and re.match(r"^\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                current = [float(fields[2]) * cap_scale, 0.0]
                nets[name.replace("\\", "")] = current
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                section = None
                current = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    current[1] += float(fields[3]) * res_scale
    if cap_scale is None or res_scale is None or not nets:
        fail(path + ": no units or no nets")
    return nets


# DEF: routed length by layer and vias by cut layer of each net
def read_def(path):
    if not os.path.exists(path):
        fail(path + " is missing")
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    via_cut = {}
    vias = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if vias:
        for block in vias.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", block)
            cut = re.search(r"\+ LAYERS \S+ (\S+) \S+", block) or re.search(r"\+ RECT (V\d)", block)
            if name and cut:
                via_cut[name.group(1)] = cut.group(1)
    nets_text = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets_text:
        fail(path + " has no NETS section")
    nets = {}
    for block in re.split(r"\n\s*- ", nets_text.group(1))[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        lengths = collections.Counter()
        cuts = collections.Counter()
        for segment in re.split(r"\+ ROUTED|\n\s+NEW", block)[1:]:
            tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    prev = points[-1] if points else None
                    x = prev[0] if x == "*" else int(x)
                    y = prev[1] if y == "*" else int(y)
                    points.append((x, y))
                    index += 3
                    while index < len(tokens) and tokens[index] != ")":
                        index += 1
                    index += 1
                elif token in ("+", ";", "RECT", "VIRTUAL", "MASK", "SHAPE", "TAPER", "TAPERRULE", "STYLE"):
                    if token == "RECT":
                        break
                    index += 1
                elif re.match(r"^[A-Za-z]", token):
                    cut = via_cut.get(token)
                    if cut is None:
                        match = re.search(r"(\d)(\d)", token)
                        cut = "V%d" % min(int(match.group(1)), int(match.group(2))) if match else "V?"
                    cuts[cut] += 1
                    index += 1
                else:
                    index += 1
            for a, b in zip(points, points[1:]):
                lengths[layer] += (abs(a[0] - b[0]) + abs(a[1] - b[1])) / units
        nets[name] = (lengths, cuts)
    return nets


def stats(values):
    if not values:
        return None
    mean = sum(values) / len(values)
    worst = max(values, key=abs)
    return mean, worst, len(values)


def least_squares(rows, columns):
    """Fits y = sum(x_l * a_l) by the normal equations; rows are (dict, y)."""
    size = len(columns)
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for features, y in rows:
        x = [features.get(c, 0.0) for c in columns]
        for i in range(size):
            vector[i] += x[i] * y
            for j in range(size):
                matrix[i][j] += x[i] * x[j]
    # Gaussian elimination with a small ridge for unused layers
    for i in range(size):
        matrix[i][i] += 1e-9
    for i in range(size):
        pivot = max(range(i, size), key=lambda r: abs(matrix[r][i]))
        matrix[i], matrix[pivot] = matrix[pivot], matrix[i]
        vector[i], vector[pivot] = vector[pivot], vector[i]
        for r in range(i + 1, size):
            factor = matrix[r][i] / matrix[i][i]
            for c in range(i, size):
                matrix[r][c] -= factor * matrix[i][c]
            vector[r] -= factor * vector[i]
    result = [0.0] * size
    for i in reversed(range(size)):
        result[i] = (vector[i] - sum(matrix[i][c] * result[c] for c in range(i + 1, size))) / matrix[i][i]
    return dict(zip(columns, result))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--route-db", required=True)
    parser.add_argument("--route-def", required=True)
    parser.add_argument("--final-db", required=True)
    parser.add_argument("--extracted-spef", help="the extraction's SPEF (default: beside the route database)")
    parser.add_argument("--bar", action="store_true", help="fail where an estimate misses the bars")
    parser.add_argument("--no-wires", action="store_true", help="skip the R and C tables")
    args = parser.parse_args()

    pins = {source: read_pins(os.path.join(args.dir, source + ".pins.tsv")) for source in SOURCES}
    signoff = {}
    for corner in ("ss", "ff"):
        signoff[corner] = read_pins(os.path.join(args.dir, "signoff_%s.pins.tsv" % corner))
    extracted = pins["extracted"]

    print("wire study of %s" % args.level)
    print("pairs: tree, route and extracted read %s (sha256 %s); the extraction is the ECO stage's first one "
          "of it; sign-off columns read %s (sha256 %s) on a sign-off run's parasitics"
          % (args.route_db, sha(args.route_db), args.final_db, sha(args.final_db)))
    for source in SOURCES:
        missing = set(extracted) ^ set(pins[source])
        if missing:
            fail("%s and extracted list different clock pins: %s" % (source, sorted(missing)[:5]))

    failures = []
    # ARRIVALS BY TREE LEVEL
    print()
    print("clock arrival by tree level (ps): extracted mean; estimate minus extracted, mean/worst; "
          "sign-off of the final layout minus extracted, mean (pins in both)")
    header = "%-5s %-4s %-5s %5s %-3s %9s %15s %15s %9s" % (
        "clock", "kind", "level", "pins", "cor", "extracted", "tree", "route", "final")
    print(header)
    groups = collections.defaultdict(list)
    for pin, entry in extracted.items():
        groups[(entry["clock"], entry["kind"], entry["level"])].append(pin)
    for key in sorted(groups, key=lambda k: (k[0] != "clk", k[1] != "cell", k[2])):
        clock, kind, level = key
        group = groups[key]
        for corner in ("ss", "ff"):
            base = [extracted[p][corner] for p in group]
            line = "%-5s %-4s %5d %5d %-3s %9.1f" % (clock, kind, level, len(group), corner, sum(base) / len(base))
            for source in ESTIMATES:
                errors = [pins[source][p][corner] - extracted[p][corner] for p in group]
                mean, worst, _ = stats(errors)
                line += " %7.1f/%6.1f" % (mean, worst)
                if kind == "sink" and (abs(mean) > SINK_BAR or abs(worst) > SINK_BAR):
                    failures.append("%s %s sinks at level %d, %s: %s estimate off by mean %.1f, worst %.1f ps"
                                    % (clock, args.level, level, corner, source, mean, worst))
            common = [p for p in group if p in signoff[corner] and signoff[corner][p][corner] is not None]
            if common:
                final = stats([signoff[corner][p][corner] - extracted[p][corner] for p in common])
                line += " %9.1f" % final[0]
            else:
                line += " %9s" % "-"
            print(line)
    # All sinks of a clock together
    print()
    print("sinks of each clock (ps): estimate minus extracted, mean/worst")
    for clock in ("clk", "aclk"):
        sinks = [p for p, e in extracted.items() if e["clock"] == clock and e["kind"] == "sink"]
        for corner in ("ss", "ff"):
            line = "%-5s %-3s %5d sinks" % (clock, corner, len(sinks))
            for source in ESTIMATES:
                mean, worst, _ = stats([pins[source][p][corner] - extracted[p][corner] for p in sinks])
                line += "  %s %6.1f/%6.1f" % (source, mean, worst)
            print(line)
    # Mean flop arrival of clk minus aclk, as the tree and ECO stages balance them
    print()
    print("clk minus aclk, mean over the register sinks (ps)")
    for corner in ("ss", "ff"):
        line = "%-3s" % corner
        for source in SOURCES:
            means = {}
            for clock in ("clk", "aclk"):
                values = [e[corner] for e in pins[source].values() if e["clock"] == clock and e["kind"] == "sink"]
                means[clock] = sum(values) / len(values)
            line += "  %s %6.1f" % (source, means["clk"] - means["aclk"])
        values = {}
        for clock in ("clk", "aclk"):
            v = [e[corner] for e in signoff[corner].values() if e["clock"] == clock and e["kind"] == "sink"]
            values[clock] = sum(v) / len(v)
        line += "  final %6.1f" % (values["clk"] - values["aclk"])
        print(line)

    # CROSSINGS
    pairs = read_tsv(os.path.join(args.dir, "extracted.pairs.tsv"))
    for row in pairs:
        row["launch"] = row["launch"].replace("\\", "")
        row["capture"] = row["capture"].replace("\\", "")
    print()
    print("crossings: launch minus capture clock arrival, estimate minus extracted (ps), mean/worst; "
          "pairs from the extracted session")
    for direction in (("aclk", "clk"), ("clk", "aclk")):
        chosen = [r for r in pairs if (r["from"], r["to"]) == direction]
        if not chosen:
            print("%s to %s: no register-to-register path" % direction)
            continue
        for corner in ("ss", "ff"):
            line = "%-4s to %-4s %-3s %5d pairs" % (direction[0], direction[1], corner, len(chosen))
            base = [extracted[r["launch"]][corner] - extracted[r["capture"]][corner] for r in chosen
                    if r["launch"] in extracted and r["capture"] in extracted]
            if len(base) != len(chosen):
                fail("a crossing's clock pin is not in the clock tree table")
            line += "  extracted %6.1f" % (sum(base) / len(base))
            for source in ESTIMATES:
                errors = [(pins[source][r["launch"]][corner] - pins[source][r["capture"]][corner])
                          - (extracted[r["launch"]][corner] - extracted[r["capture"]][corner]) for r in chosen]
                mean, worst, _ = stats(errors)
                line += "  %s %6.1f/%6.1f" % (source, mean, worst)
                if abs(mean) > CROSSING_BAR or abs(worst) > CROSSING_BAR:
                    failures.append("%s crossings %s to %s, %s: %s estimate off by mean %.1f, worst %.1f ps"
                                    % (args.level, direction[0], direction[1], corner, source, mean, worst))
            print(line)

    # SLACK BY CLASS
    print()
    print("worst slack by class (ps): setup at SS, hold at FF")
    slack = {}
    for source in list(SOURCES) + ["signoff_ss", "signoff_ff"]:
        for row in read_tsv(os.path.join(args.dir, source + ".slack.tsv")):
            slack[(source.replace("signoff_ss", "final").replace("signoff_ff", "final"), row["class"])] = row
    print("%-14s %10s %10s %10s %10s  %s" % ("class", "tree", "route", "extracted", "final", "worst endpoint (final)"))
    for cls in ("setup", "hold_scan_hop", "hold_crossing", "hold_memory", "hold_other"):
        cells = []
        for source in list(SOURCES) + ["final"]:
            row = slack.get((source, cls))
            cells.append(row["slack"] if row else "-")
        final = slack.get(("final", cls))
        print("%-14s %10s %10s %10s %10s  %s" % (cls, *cells, final["endpoint"] if final else "-"))

    # WIRES
    if not args.no_wires:
        clock_nets = {}
        for entry in extracted.values():
            kind = "leaf" if entry["kind"] == "sink" else "trunk"
            if clock_nets.get(entry["net"]) != "leaf":
                clock_nets[entry["net"]] = kind
        routed = read_def(args.route_def)
        spefs = {"tree": os.path.join(args.dir, "tree_ss.spef"),
                 "route": os.path.join(args.dir, "route_ss.spef"),
                 "extracted": args.extracted_spef or os.path.join(os.path.dirname(os.path.dirname(args.route_db)),
                                                                    "eco", "before.spef")}
        parasitics = {source: read_spef(path) for source, path in spefs.items()}
        classes = collections.defaultdict(list)
        for name, (lengths, cuts) in routed.items():
            if not lengths:
                continue
            cls = "clock " + clock_nets[name] if name in clock_nets else "signal"
            classes[cls].append(name)
        print()
        print("wires by class: routed length by layer (um, detailed route of the route database) and summed R "
              "and C (kohm, pF) of each source")
        layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
        for cls in ("clock trunk", "clock leaf", "signal"):
            names = [n for n in classes[cls] if all(n in parasitics[s] for s in parasitics)]
            total = collections.Counter()
            vias = collections.Counter()
            for n in names:
                total.update(routed[n][0])
                vias.update(routed[n][1])
            print("%-12s %6d nets  length %s  vias %s" % (
                cls, len(names), " ".join("%s %.0f" % (l, total[l]) for l in layers if total[l]),
                " ".join("%s %d" % (v, vias[v]) for v in sorted(vias))))
            line = "%-12s" % ""
            for source in SOURCES:
                r = sum(parasitics[source][n][1] for n in names) / 1000.0
                c = sum(parasitics[source][n][0] for n in names) / 1000.0
                line += "  %s R %.1f C %.2f" % (source, r, c)
            print(line)
        # Per-layer figures of the extraction, fitted on the routed lengths
        print()
        print("extraction per layer (fit of each net's summed R, less its vias at the cut resistances, and C "
              "on its routed lengths): ohm/um and fF/um")
        cut_ohm = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2}
        for cls in ("clock trunk", "clock leaf", "signal"):
            names = [n for n in classes[cls] if n in parasitics["extracted"]]
            rows_r = []
            rows_c = []
            for n in names:
                lengths, cuts = routed[n]
                via_r = sum(cut_ohm.get(v, 0.0) * k for v, k in cuts.items())
                rows_r.append((lengths, parasitics["extracted"][n][1] - via_r))
                rows_c.append((lengths, parasitics["extracted"][n][0]))
            used = [l for l in layers if sum(r[0].get(l, 0.0) for r in rows_r) > 50.0]
            fit_r = least_squares(rows_r, used)
            fit_c = least_squares(rows_c, used)
            print("%-12s %s" % (cls, "  ".join("%s %.1f/%.3f" % (l, fit_r[l], fit_c[l]) for l in used)))

    if args.bar:
        print()
        if failures:
            for line in failures:
                print("MISS " + line)
            print("wire study: %d misses of the bars" % len(failures))
            sys.exit(1)
        print("wire study: every estimate within the bars")


if __name__ == "__main__":
    main()
